# Timer expiry engine top level: sign-off configuration shared by the full, idle and partial load runs

include = ["signoff/tmr_top.limits.toml", "signoff/tmr_top.bumps.toml"]
design = "designs/tmr_top.json"

[vars]
slice_views = "build/tmr_slice/views"

[files]
synth = "build/tmr_top/1_synth.v"
def = "build/tmr_top/final.def"
gds = "build/tmr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tmr_top/bist.sdc"]

# The four slices, hardened and placed 2 by 2
[[macro]]
name = "tmr_slice"
lef = "$slice_views/tmr_slice.lef"
gds = "build/tmr_slice/final.gds"
lib = { slow = "$slice_views/tmr_slice_ss.lib", typical = "$slice_views/tmr_slice_tt.lib", fast = "$slice_views/tmr_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# Scan flops replace plain flops after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "time_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

