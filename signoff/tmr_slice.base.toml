# Timer expiry engine slice: sign-off configuration shared by the full, idle and partial load runs

include = "signoff/tmr_slice.limits.toml"
design = "designs/tmr_slice.json"
# Every tool's time-out times 5: the timing audit of the slice's func mode at SS took 80 minutes
# beside other runs, over the 60 that the default allows
patience = 5

[files]
synth = "build/tmr_slice/1_synth.v"
def = "build/tmr_slice/final.def"
gds = "build/tmr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmr_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmr_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tmr_slice/bist.sdc"]

# Port budgets of the slice: the top's side keeps 54% of the period at every port
[[timing.port]]
name = "*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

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
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through the slice's two-flop synchronizer"

