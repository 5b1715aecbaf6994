# Final stage: fill the rows, join every supply pin, write the hand-off files

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 9_route

# Fill every empty site of the rows; fill cells carry only the rails
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 10_final
write_def $build/final.def
write_verilog $build/final.v
