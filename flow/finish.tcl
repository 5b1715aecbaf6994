# Final stage: fill the rows, join every supply pin, write the hand-off files

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 9_eco

# Fill every empty site of the rows; fill cells carry only the rails
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 10_final
write_def $build/final.def
write_verilog $build/final.v

# Extract the wires for timing outside the flow (one RC set serves every corner of the kit)
# Extraction comes after the database and the DEF are written, since it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
