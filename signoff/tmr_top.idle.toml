# tmr_top at idle load (no armed timers and no traffic while NIC time runs): the same configuration, with the
# power check on the bench's idle run over the window that it prints.
# Run with --only power; scripts/power_ratios.py holds the result against full load.

include = "signoff/tmr_top.base.toml"
name = "tmr_top-idle"

[power]
workload = "test=idle,sram_quiet_after_ns=10000"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
