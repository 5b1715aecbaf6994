# Timer expiry engine top level: sign-off configuration at full load

include = "signoff/tmr_top.base.toml"

# Power and static IR drop over the sustained full-load window of the bench's workload run
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
