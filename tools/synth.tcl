# Synthesis script

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir [file dirname $out]

set_thread_count $env(THREADS)

# Read cells, then macros
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_CELL_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)

# Keep registers by name and polarity for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register banks with the kit's integrated clock gate
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

# Keep the modules that constraints or checks look into as units
foreach module $env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

# Read the design; hardened blocks stay instances
set options {}
foreach box $env(SYNTH_BLACKBOX) {
  lappend options -blackbox $box
}
read_rtl -top $top -unit_per_file -no_translate_off -ignore_assertions {*}$options {*}$env(SYNTH_FILES)
link_design $top

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff -read_dir [pwd] $env(SYNTH_SDC)

# The inner stages guide the equivalence check of the layout's netlist; they do not change the netlist
synthesize -effort medium -stages [file dirname $out]/stages
write_netlist -flat $out

# Report what was built
set reports [file dirname $out]/synth_reports
file mkdir $reports
report_results
report_design_area
report_cell_usage -flat
report_worst_slack -max
report_tns -max
report_checks -path_count 5
