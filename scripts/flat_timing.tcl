# Flat timing across the hierarchy: the top's and the four slices' final netlists with their
# extracted wires, in one mode and corner a session
#
# Environment: FLAT_MODE (func, shift, bist), FLAT_CORNER (SS, TT, FF), FLAT_OUT (report folder).
# Prints "flat: MODE CORNER setup_ps hold_ps", then "slew: MODE CORNER worst_ps pin pins top worst_ps pin", the
# worst slew at any pin of the clock trees from the three clock ports and at the top's own pins, and writes the
# worst paths to the report folder.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# The corner's cells, low threshold first, and the memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$name.lef
}
foreach flavour {LVT RVT} {
  foreach lib [list \
      $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib
  }
}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}

# Both levels' netlists, linked flat, and each copy of the slice with the slice's wires
read_verilog $build/tmr_slice/final.v
read_verilog $build/tmr_top/final.v
link_design -hier tmr_top
read_spef $build/tmr_top/final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $build/tmr_slice/final.spef
}

# The top's constraints of the mode, with the built trees
read_sdc constraints/tmr_top/$mode.sdc
set_propagated_clock [all_clocks]

# Inside each slice, the BIST select register that the slice's own constraints hold by mode
# The top's constraints stop at the slice's pins, so the slice's mode constant is repeated on each copy.
switch $mode {
  func {
    set_case_analysis 1 [get_pins u_slice*/u_ctrl.bist_select*/QN]
  }
  bist {
    set_case_analysis 0 [get_pins u_slice*/u_ctrl.bist_select*/QN]
  }
}

# The port budgets count from the mean register arrival of the level that owns the ports, which the slices'
# deeper trees would move here; sign-off judges them at each level. This run judges the paths inside the
# hierarchy: from register to register across the slices' pins, and the resets from their ports.
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk time_clk tck rst_n time_rst_n trst_n}} {
    lappend data_ports $port
  }
}
set_false_path -from $data_ports
set_false_path -to [all_outputs]

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out/${mode}_${corner}.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out/${mode}_${corner}.hold.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $out/${mode}_${corner}.setup.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $out/${mode}_${corner}.hold.rpt
puts [format "flat: %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]

# Worst slew at any pin of the clock trees, buffers, gates and clock pins of both levels, and of the top alone
set worst {all 0.0 top 0.0}
set worst_pin {all none top none}
set tree_pins 0
foreach port {clk time_clk tck} {
  foreach pin [get_fanout -from [get_ports $port] -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    incr tree_pins
    set name [get_full_name $pin]
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {$slew eq ""} {
        continue
      }
      foreach level [expr {[string match u_slice* $name] ? "all" : "all top"}] {
        if {$slew > [dict get $worst $level]} {
          dict set worst $level $slew
          dict set worst_pin $level $name
        }
      }
    }
  }
}
puts [format "slew: %s %s %.1f %s %d top %.1f %s" $mode $corner [dict get $worst all] [dict get $worst_pin all] $tree_pins \
  [dict get $worst top] [dict get $worst_pin top]]
