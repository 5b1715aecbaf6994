# Timer expiry engine top level: sign-off configuration shared by the full, idle and partial load runs

include = ["signoff/tmr_top.limits.toml", "signoff/tmr_top.bumps.toml"]
design = "designs/tmr_top.json"
# Every tool's time-out times 5: the timing audit of the slice's func mode at SS took 80 minutes
# beside other runs, over the 60 that the default allows
patience = 5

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

# Bits 36:24 of each command word are unused
[[allow]]
what = "unread_input"
names = ["cmd0_data[24]", "cmd0_data[25]", "cmd0_data[26]", "cmd0_data[27]", "cmd0_data[28]", "cmd0_data[29]", "cmd0_data[30]", "cmd0_data[31]", "cmd0_data[32]", "cmd0_data[33]", "cmd0_data[34]", "cmd0_data[35]", "cmd0_data[36]", "cmd1_data[24]", "cmd1_data[25]", "cmd1_data[26]", "cmd1_data[27]", "cmd1_data[28]", "cmd1_data[29]", "cmd1_data[30]", "cmd1_data[31]", "cmd1_data[32]", "cmd1_data[33]", "cmd1_data[34]", "cmd1_data[35]", "cmd1_data[36]"]
reason = "bits 36:24 of the command word are unused and must be 0 (doc/interface.rst, Commands); the engine ignores them"

# The slices synchronize the core reset themselves; their own sign-off checks that crossing
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func", "bist"]
reason = "each slice releases the core reset through its own two-flop synchronizer, which the slice's sign-off checks; at the top its reset pin is a black box's input"

# trst_n clears the TAP through its synchronizer's clear, so the test logic is reset with no tck edge
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state*", "u_tap.ir*", "u_tap.bist_en", "u_tap.bist_run", "u_tap.tdo"]
modes = ["func", "bist"]
reason = "IEEE 1149.1 resets the TAP on TRST* asynchronously: the synchronized trst_n clears the TAP's controller, instruction, BIST controls and tdo flop as soon as trst_n falls, through its synchronizer's clear, and releases them only through the two-flop synchronizer, whose chain the reset entry below checks; the bench's resets run powers up with tck idle and with its first edge after rst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n", "time_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done", "bist_fail", "u_tap.bist_en", "u_tap.bist_run", "u_time.gray_capture"]
reason = "the slices' BIST status into tck and the TAP's BIST select and start toggle into clk, each through tmr_sync; NIC time, Gray coded on time_clk so one bit changes a count, into clk through tmr_sync"

[[crossing]]
scheme = "reset"
from = ["u_time.u_time_reset_sync.rst_hold_n"]
reason = "the time reset, released on time_clk by its synchronizer, is released again into clk through a second synchronizer before it holds the tick count"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "scan data: outside shift the chains' setup paths are cut and scan_en holds every scan flop on its functional input, so the slices' chain inputs carry nothing that a register takes"

