# Timer expiry engine slice: sign-off configuration at full load

include = "signoff/tmr_slice.base.toml"

# Power and static IR drop over the sustained full-load window of the bench's workload run
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The slice's own ports: candidate fields held while exp_valid is low, wake after reset,
# virtual time labels and the floor past 2^31, which the top's bench can neither see nor reach,
# labels while expiry credits come back slowly and the grant stage picks from aged slots, and
# a timer just past the window after a list that ends at the last bucket of a leaf word, and
# each turn's first label while grants wait in the grant register for a free engine, the
# expiry rate of 24 tenants with one timer each due at one tick, and the fair order of the
# labels while stride writes and floor raises drop entries from the scheduler's passes
[[extra_bench]]
top = "tmr_slice_tb"
files = ["tb/tmr_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ports", "+test=paced", "+test=word_ends", "+test=holds +hold_pct=77 +seed=127 +buckets=24 +tmask=0111 +per_bucket=2", "+test=burst", "+test=fair_lead"]
