# tmr_top at partial load (slice 0's tenants at a quarter of that slice's full rate): the same configuration, with the
# power check on the bench's partial run over the window that it prints.
# Run with --only power; scripts/power_ratios.py holds the result against full load.

include = "signoff/tmr_top.base.toml"
name = "tmr_top-partial"

[power]
workload = "test=partial,seed=2"
from_ns = "partial_start_ns"
to_ns = "partial_end_ns"
