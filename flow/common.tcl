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
    foreach lib $::macro_libs {
      read_liberty $lib
    }
    return
  }
  # Several corners; the memories have one view, which serves each
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::macro_libs {
      read_liberty -corner $corner $lib
    }
  }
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

proc repair_design_free {args} {
  global case_lift
  set lifted {}
  if {[info exists case_lift] && $case_lift eq "electrical"} {
    set lifted [lift_case_analysis]
  }
  repair_design {*}$args
  foreach pins $lifted {
    set_case_analysis 1 $pins
  }
}
