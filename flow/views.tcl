# Abstract and timing view of the routed block, one corner a session

source flow/common.tcl
source flow/$design/setup.tcl

# Read the constraints without the port drivers
# The timing model would otherwise count the driving cell into every arc from a port.
set ::port_drivers 0
open_stage 10_final

# Time with the built tree and the extracted wires, so that the view carries the insertion delay
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Cut the reset pin's test-mode bypass by hand
# The timing model ignores case analysis, so without this it would charge the bypass into the reset pin's setup.
# Outside scan test test_mode is 0 and cuts the bypass; the model is for the functional and BIST modes.
set block [ord::get_db_block]
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] ne "RESETN"} {
      set_disable_timing [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set views $build/views
file mkdir $views
set suffix [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib

# The mean insertion delay from the clock pin to the registers at this corner, which the top's tree balances to
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
if {$count == 0} {
  error "views: no register clock pins timed"
}
set latency_file [open $views/${design}_latency_$suffix.txt w]
puts $latency_file [format %.2f [expr {$sum / $count}]]
close $latency_file
puts "views: mean insertion delay of $count registers [format %.2f [expr {$sum / $count}]] ps"
