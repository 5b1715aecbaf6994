# Flow library

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)

# Cells of one corner (SS unless FLOW_CORNER names TT or FF), low threshold first
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
proc corner_libs {corner} {
  global platform
  set libs {}
  foreach flavour {LVT RVT} {
    lappend libs \
      $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}
set cell_libs [corner_libs $corner]

# Stages that repair hold set flow_corners to {SS FF} before sourcing this file, so that
# hold is repaired where it is shortest; the others time the slow corner alone
if {![info exists flow_corners]} {
  set flow_corners [list $corner]
}

# Test ports that the functional constraints hold by case analysis
set case_ports {scan_en test_mode}

# Read the technology, the cells and the block's macros
proc read_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $::flow_corners] == 1} {
    foreach lib $::cell_libs {
      read_liberty $lib
    }
    foreach lib [corner_macro_libs $::corner] {
      read_liberty $lib
    }
    return
  }
  # Several corners, each with its own views of the macros
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [corner_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A corner's macro views: macro_libs_CORNER where a block sets it, else macro_libs (the memories have one view,
# which serves each corner; the hardened slice has one a corner, and its slow view must not stand in at the fast one)
proc corner_macro_libs {corner} {
  if {[info exists ::macro_libs_$corner]} {
    return [set ::macro_libs_$corner]
  }
  return $::macro_libs
}

# Keep repair to the cells that synthesis may use, and free the hold buffers
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
  unset_dont_use {HB*_ASAP7*}
}

# Set the wire values that placement estimates with
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Open the result of an earlier stage with its constraints
proc open_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  read_flow_sdc
  set_wire_values
  set_cell_choice
}

# Write the database and a DEF of a stage
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Round a macro's corner down onto the 48 nm grid that the macro placer snaps to, so no edge leaves the core
proc snap_down {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}

# Count the standard cells and their area, taps and fill aside
proc cell_figures {} {
  set count 0
  set area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    incr count
    set area [expr {$area + $size}]
  }
  list $count $area $macro_area
}

# Area that the scan swap will add: SDFH is one 0.27 um column wider than DFFHQN
proc scan_area_increase {} {
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFFHQNx[123]_} [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  expr {$flops * 0.27 * 0.27}
}

# Report timing and size of a stage and append them to the block's figures
proc report_stage {stage} {
  global build
  lassign [cell_figures] count area macro_area
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set utilization [expr {100.0 * ($area + $macro_area) / $core_area}]
  set setup [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $build/$stage.hold.rpt
  report_tns >> $build/$stage.setup.rpt
  set line [format "%s\t%.1f\t%.1f\t%.1f\t%d\t%.1f\t%.1f" $stage $setup $tns $hold $count $area $utilization]
  puts "figures: stage wns_ps tns_ps hold_ps cells cell_area_um2 utilization_pct"
  puts "figures: $line"
  set file [open $build/figures.tsv a]
  puts $file $line
  close $file
}

# Read the functional constraints for the flow, with the BIST select free where the block asks for it
# The functional mode holds the BIST select register by case analysis, which turns off the BIST side of every
# memory wrapper's multiplexer and the BIST engine's paths; the bist mode runs them at the same clock. A block
# whose setup sets case_lift to "timing" has the flow lift that case analysis at every read, so that setup,
# hold and electrical repair see the union of both modes' paths (sign-off times each mode on its own); with
# "electrical" only repair_design sees them (repair_design_free). The block's setup lists the pins.
proc lift_case_analysis {} {
  global case_pins
  set lifted {}
  if {[info exists case_pins]} {
    foreach pattern $case_pins {
      set pins [get_pins -quiet $pattern]
      if {[llength $pins]} {
        unset_case_analysis $pins
        lappend lifted $pins
      }
    }
  }
  return $lifted
}

proc read_flow_sdc {} {
  global case_lift sdc_func
  read_sdc $sdc_func
  if {[info exists case_lift] && $case_lift eq "timing"} {
    puts "constraints: $sdc_func, case analysis lifted on [llength [lift_case_analysis]] pin groups"
  }
}

# Repair slew, load and fanout with the scan and test ports free, and the BIST select too where the block asks
# The functional constraints hold scan_en and test_mode by case analysis, and repair leaves the nets of such ports
# alone, so the scan enable tree would keep the slew of the placement stage; they are held again right after.
proc repair_design_free {args} {
  global case_lift case_ports
  set lifted {}
  if {[info exists case_lift] && $case_lift eq "electrical"} {
    set lifted [lift_case_analysis]
  }
  set ports [get_ports -quiet $case_ports]
  if {[llength $ports]} {
    unset_case_analysis $ports
  }
  repair_design {*}$args
  if {[llength $ports]} {
    set_case_analysis 0 $ports
  }
  foreach pins $lifted {
    set_case_analysis 1 $pins
  }
}

# Put a buffer at each switching input port that the port buffering left straight on logic
# Port buffering passed over trst_n, and timing repair later took its buffer away again (run 38).
proc buffer_bare_inputs {cell} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] in $clocks} {
      continue
    }
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    if {[llength $loads] == 0} {
      continue
    }
    puts "ports: buffering [get_full_name $port] ([llength $loads] loads)"
    insert_buffer -net [get_full_name $port] -buffer_cell $cell -buffer_name port_buffer
  }
}

# Take the memories' clock pins off the clock net while the tree is built
# The tree builder would put them on a macro tree of their own, clocked well ahead of the registers.
proc detach_memory_clocks {masters} {
  set memory_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend memory_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  return $memory_clocks
}

# Walk up through the tree's buffers, the tree builder's and the flow's own, to the net that the tree was built from
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([string match clkbuf* [$driver getName]] || [string match BUF* [[$driver getMaster] getName]])} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock each memory from a buffer of its own beside its clock pin, fed from the net above the nearest register
# leaf of the memory's own tree. A memory clock pin is 25 fF, fifty times a flop's: hung on a leaf, two or three of
# them took its slew to 120 ps (run 37). A buffer on the leaf's input net sits at the leaf buffer's level, so the
# memory is clocked about when that leaf's registers are.
proc attach_memory_clocks {memory_clocks cell} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
      if {[[$load getInst] isBlock] == 0 && [string match *CLK [[$load getMTerm] getName]] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        lappend leaves [$inst getLocation] [[$inst findITerm A] getNet] [[tree_root $net] getName]
        break
      }
    }
  }
  set count 0
  foreach {iterm original} $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach {location net root} $leaves {
      if {$root ne [$original getName]} {
        continue
      }
      lassign $location lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $original
    }
    $iterm connect $best
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    insert_buffer -load_pins $pin -buffer_cell $cell -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name memory_clock -net_name memory_clock
    incr count
  }
  puts "clock tree: $count memory clock pins on buffers of their own"
}
