# Power grid stage

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 2_floorplan

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$design/power_grid.tcl
pdngen
global_connect

save_stage 3_power_grid
