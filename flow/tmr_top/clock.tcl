# Top clock tree: a trunk from the south pin up the lower channel to the die center, a root there with an H to the
# four slice clock pins and a tap for the band, below which the tree builder builds the band's tree through its
# clock gates. The band's tap then gets delay until the top's slice-interface registers are clocked when the slices'
# own registers are: at the slice clock pin plus the slice's mean insertion delay, which its timing view's session
# measured. The slice pins stay off the clock net while the tool builds: given them behind the H, it balanced them
# against the registers and spread the band's registers over 440 ps; given the band's nets alone (-clk_nets), it
# left the gated branches unbalanced (137 ps).

set memory_clocks [detach_memory_clocks {fakeram_256x64 fakeregfile_128x64}]
set block [ord::get_db_block]
set tree_cell BUFx12f_ASAP7_75t_R
set delay_cell BUFx4_ASAP7_75t_R

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Put a buffer of the tree ahead of the given load pins, at a place in microns, and return its name
proc tree_buffer {loads x y name} {
  set pins [lmap load $loads { get_pins [escaped $load] }]
  set inst [insert_buffer -load_pins $pins -buffer_cell $::tree_cell -location [list $x $y] \
    -buffer_name $name -net_name $name -load_pins_on_diff_nets]
  return [get_full_name $inst]
}

# Take the slices' clock pins off the clock net; the rest are the band's registers and clock gates
set clock_net [$block findNet clk]
set band_pins {}
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[$iterm getInst] isBlock]} {
    lappend slice_pins $name [$iterm getAvgXY] $iterm
  } else {
    lappend band_pins $name
  }
}
if {[llength $slice_pins] != 12} {
  error "clock tree: expected four slice clock pins, found [expr {[llength $slice_pins] / 3}]"
}
foreach {name place iterm} $slice_pins {
  $iterm disconnect
}

# The die center is the middle of the four slice clock pins, which face it across the channels and the band
set xs {}
set ys {}
foreach {name place iterm} $slice_pins {
  lassign $place found x y
  lappend xs [expr {$x / 1000.0}]
  lappend ys [expr {$y / 1000.0}]
}
set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# The band's tap and the root beside it at the center
set band_tap [tree_buffer $band_pins $center_x [expr {$center_y + $leaf_offset}] clk_band]
set root [tree_buffer [list $band_tap/A] $center_x $center_y clk_root]

# Trunk from the pin to the root: a buffer beside the pin and one at most every trunk_step
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]
set steps [expr {int(ceil(($center_y - $port_y) / $trunk_step))}]
set load $root/A
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set y [expr {$step == 0 ? $port_y + $leaf_offset : $port_y + $step * ($center_y - $port_y) / $steps}]
  set load [tree_buffer [list $load] $port_x $y clk_trunk]/A
}

# Buffer the time and test clocks beside their pins
# Driven straight from its pin, the time clock's root buffer 91 um away saw 68.7 ps of slew at the slow corner (run 44).
foreach port {time_clk tck} {
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2000.0}]
  set y [expr {$y > $center_y ? $y - $leaf_offset : $y + $leaf_offset}]
  set loads {}
  foreach iterm [[$block findNet $port] getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  tree_buffer $loads $x $y clk_port_$port
}

# Legalize the trunk, the root, the tap and the port buffers, and fix them in place
# Left movable, the tree builder took the trunk's buffers to the root and built a trunk of its own up the channel.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|root|band|port)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The band's tree below its tap, through its clock gates, and the trees of the other clocks
# As in the slice, the tree's cells stay at most 60 um apart: with the builder's own spans a band clock gate's
# pin saw 70.4 ps of slew at the slow corner (run 51).
clock_tree_synthesis -root_buf $tree_cell -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -distance_between_buffers 60

# The H: the slice pins back on the root's net, a leaf buffer a slice inside the band just off its pin, and an arm
# buffer a side at the center's height
set root_net [[[$block findInst $root] findITerm Y] getNet]
set arms {}
foreach {name place iterm} $slice_pins {
  $iterm connect $root_net
  lassign $place found x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  set y [expr {$y > $center_y ? $y - $leaf_offset : $y + $leaf_offset}]
  set side [expr {$x < $center_x ? "west" : "east"}]
  dict lappend arms $side [tree_buffer [list $name] $x $y clk_leaf]/A
  dict set arm_x $side $x
}
set arm_inputs {}
foreach side {west east} {
  lappend arm_inputs [tree_buffer [dict get $arms $side] [dict get $arm_x $side] $center_y clk_arm]/A
}
puts "clock tree: trunk of $steps buffers from ([format %.1f $port_x], [format %.1f $port_y]) to the root at\
  ([format %.1f $center_x], [format %.1f $center_y]), H to [expr {[llength $slice_pins] / 3}] slice pins, band tap to\
  [llength $band_pins] pins"
attach_memory_clocks $memory_clocks BUFx8_ASAP7_75t_R

# The top's slice-interface registers: those that launch into a slice input or capture from a slice output
set interface {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins [escaped "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {[$iterm isInputSignal]} {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_full_name $cell] ne "" && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        dict set interface [get_full_name $cell] 1
      }
    }
  }
}
set interface_clocks {}
foreach cell [dict keys $interface] {
  set pin [get_pins [escaped $cell/CLK]]
  if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend interface_clocks $pin
  }
}
if {[llength $interface_clocks] == 0} {
  error "clock tree: no slice-interface registers found"
}

# The slices' mean insertion delay at the slow corner, as their timing view's session measured it
set latency_file [open $slice_views/tmr_slice_latency_ss.txt]
set slice_latency [string trim [read $latency_file]]
close $latency_file

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Time with the tree; then delay the band's tap (or, were the band the later side, both arms) a buffer at a time,
# in one direction only, while the gap exceeds half the last step (the tolerance before the first)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
set slice_clocks [lmap {name place iterm} $slice_pins { get_pins [escaped $name] }]
proc balance_gap {} {
  set slice_side [expr {[mean_arrival $::slice_clocks] + $::slice_latency}]
  set band_side [mean_arrival $::interface_clocks]
  puts "clock tree: slice pins plus insertion [format %.1f $slice_side] ps, [llength $::interface_clocks]\
    slice-interface registers [format %.1f $band_side] ps, gap [format %.1f [expr {$slice_side - $band_side}]] ps"
  expr {$slice_side - $band_side}
}
set gap [balance_gap]
set direction [expr {$gap > 0 ? 1 : -1}]
set half_step $balance_tolerance
set added 0
while {$direction * $gap > $half_step && $added < $balance_rounds} {
  if {$direction > 0} {
    insert_buffer -load_pins [get_pins $band_tap/A] -buffer_cell $delay_cell -location [list $center_x $center_y] \
      -buffer_name clk_band_delay -net_name clk_band_delay
  } else {
    insert_buffer -load_pins [lmap pin $arm_inputs { get_pins $pin }] -buffer_cell $delay_cell \
      -location [list $center_x $center_y] -buffer_name clk_arm_delay -net_name clk_arm_delay -load_pins_on_diff_nets
  }
  incr added
  estimate_parasitics -placement
  set last $gap
  set gap [balance_gap]
  set half_step [expr {abs($last - $gap) / 2}]
}
puts "clock tree: $added delay buffers, slice-interface registers [format %.1f $gap] ps from the slices' registers"
if {abs($gap) > 3 * $balance_tolerance} {
  error "clock tree: the band's tap could not be balanced to the slices ([format %.1f $gap] ps left)"
}
