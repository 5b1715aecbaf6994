# Routed ECO stage

set flow_corners {SS FF}
source flow/common.tcl
source flow/$design/setup.tcl
file delete -force $build/9_eco.drc.rpt
open_stage 9_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Judge the limits on the extracted wires, as sign-off does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Note every cell's master, so that new and resized cells can be told apart
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco: before"
report_check_types -max_slew -max_capacitance -violators

# Upsize the drivers that break the slew or load limit at the slow corner, with a margin on slew
# Hold repair at routing puts its buffers at the driver's end, and a weak one on a long net can break the
# slew limit (run 60: three buffers into an expiry FIFO's write data). Resizing alone is used, because
# repair_design also buffers nets for crosstalk, which put four buffers on the slice's reset input.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc next_size {cell} {
  set families {
    {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx4 BUFx8 BUFx12f}
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx12f BUFx16f BUFx24}
  }
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([RL])$} $cell -> base flavour]} {
    return ""
  }
  foreach sizes $families {
    set step [lsearch -exact $sizes $base]
    if {$step >= 0 && $step < [llength $sizes] - 1} {
      return [lindex $sizes [expr {$step + 1}]]_ASAP7_75t_$flavour
    }
  }
  return ""
}
set_max_transition [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
for {set round 1} {$round <= 6} {incr round} {
  set pins [limit_violators]
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set cell [get_property [get_cells $inst] ref_name]
    set bigger [next_size $cell]
    if {$bigger eq ""} {
      puts "eco: $pin ($cell) over its limit, no larger size"
      continue
    }
    puts "eco: round $round, $pin over its limit, $cell to $bigger"
    replace_cell $inst $bigger
  }
}
set_max_transition 320.0 [current_design]

# Upsize the clock buffers whose loads see more slew than the tree's target at the slow corner
# The band's leaves drive clock gates spread over 50 um, and the tree builder sizes them for delay alone.
proc tree_slews {target} {
  set drivers [dict create]
  foreach port [get_ports -quiet {clk time_clk tck}] {
    foreach pin [get_fanout -from $port -flat] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set slew 0.0
      foreach edge {slew_max_rise slew_max_fall} {
        set value [get_property $pin $edge]
        if {$value ne "" && $value > $slew} {
          set slew $value
        }
      }
      if {$slew <= $target} {
        continue
      }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
          dict set drivers $inst $slew
        }
      }
    }
  }
  return $drivers
}
if {[info exists eco_clock_slew]} {
  set sizes {4 8 12f 16f 24}
  for {set round 1} {$round <= 4} {incr round} {
    set drivers [tree_slews $eco_clock_slew]
    if {![dict size $drivers]} {
      break
    }
    dict for {inst slew} $drivers {
      set cell [get_property [get_cells $inst] ref_name]
      set step -1
      if {[regexp {^BUFx([0-9]+f?)_ASAP7_75t_([RL])$} $cell -> size flavour]} {
        set step [lsearch -exact $sizes $size]
      }
      if {$step < 0 || $step == [llength $sizes] - 1} {
        puts [format "eco: round %d, clock driver %s (%s) at %.1f ps, no larger size" $round $inst $cell $slew]
        continue
      }
      set bigger BUFx[lindex $sizes [expr {$step + 1}]]_ASAP7_75t_$flavour
      puts [format "eco: round %d, clock driver %s at %.1f ps, %s to %s" $round $inst $slew $cell $bigger]
      replace_cell $inst $bigger
    }
  }
}

# Split the loads of a clock driver that stays over the target at its largest size
# Such a branch net joins two groups of leaves that lie far apart (run 66: 13 BUFx12f loads over 63 um,
# 67 ps at a BUFx24). A copy of the driver on the same input net takes the far group, so every load keeps
# its number of buffers from the root. The loads are cut at the widest gap along the net's longer side.
proc split_clock_driver {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $loads] < 2} {
    return ""
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lrange $loads 0 [expr {$cut - 1}]]
  set high [lrange $loads $cut end]

  # Move the group whose centre lies further from the driver
  lassign [$inst getLocation] dx dy
  set groups {}
  foreach group [list $low $high] {
    set sx 0
    set sy 0
    foreach load $group {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    lappend groups [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $cx $cy $group]
  }
  lassign [lindex [lsort -integer -decreasing -index 0 $groups] 0] distance cx cy far

  set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $copy_net setNonDefaultRule $rule
  }
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  puts [format "eco: clock driver %s split, %d of %d loads to %s at (%.1f, %.1f) um" $name [llength $far] \
    [llength $loads] ${name}_split [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  return $copy
}
set split {}
if {[info exists eco_clock_slew]} {
  dict for {inst slew} [tree_slews $eco_clock_slew] {
    if {![string match BUFx24_* [get_property [get_cells $inst] ref_name]]} {
      continue
    }
    set copy [split_clock_driver $inst]
    if {$copy ne ""} {
      lappend split [[ord::get_db_block] findInst $inst] $copy
    }
  }
  if {[llength $split]} {
    global_connect
  }
}

# Pad hold to the ECO's margin on the router's estimates, where setup keeps its own margin
# The time inputs' hold reads several ps worse at sign-off than on the estimates, so their clock gets more
# hold uncertainty for this repair alone; the constraints are read again after it.
if {[info exists eco_hold_margin]} {
  estimate_parasitics -global_routing
  foreach {clock extra} $eco_hold_extra {
    set_clock_uncertainty -hold [expr {10.0 + $extra}] [get_clocks $clock]
  }
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
  read_flow_sdc
}

# Win back setup that the hold buffers took, with hold kept
# Hold repair puts its buffers at the driver's end, so one for a short path's endpoint can sit ahead of a long
# path's fan-out as well (run 68: three buffers on exp0_ready's net before the expiry word's enables, -17 ps).
# Setup repair removes or resizes such buffers where hold allows. The nets of removed buffers are noted for
# rerouting, since their surviving net gains the loads.
set removed_nets {}
if {[info exists eco_setup_margin]} {
  estimate_parasitics -global_routing
  set buffer_nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 4} {
      continue
    }
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
    dict set buffer_nets [$inst getName] $names
  }
  puts "eco: setup before its repair [format %.1f [expr {[worst_slack -max]}]] ps"
  repair_timing -setup -setup_margin $eco_setup_margin
  puts "eco: setup after its repair [format %.1f [expr {[worst_slack -max]}]] ps"
  dict for {name names} $buffer_nets {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name $names {
        if {[$block findNet $net_name] ne "NULL"} {
          lappend removed_nets $net_name
        }
      }
    }
  }
  puts "eco: [llength [lsort -unique $removed_nets]] nets of removed buffers"
}

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
# A split driver keeps its master, but its net lost loads
foreach inst $split {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
# Copies keep their source's date, so date them now or make would redo the stage at every call
if {![llength $changed]} {
  foreach suffix {odb def} {
    file copy -force $build/9_route.$suffix $build/9_eco.$suffix
    file mtime $build/9_eco.$suffix [clock seconds]
  }
  puts "eco: nothing to change, the routed database is passed on"
  exit
}
puts "eco: after"
report_check_types -max_slew -max_capacitance -violators
foreach inst $changed {
  report_checks -through [get_pins [$inst getName]/*] -path_delay min_max -format end
}

# Legalize the changed cells alone, and reroute the nets on their pins
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $nets] nets"
global_route -end_incremental
detailed_route -output_drc $build/9_eco.drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer

estimate_parasitics -global_routing
report_stage 9_eco
save_stage 9_eco
