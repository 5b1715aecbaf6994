# Read-back of the hand-off views: the top's port paths at SS

set handoff $::env(HANDOFF_DIR)
set reports $::env(HANDOFF_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set top $handoff/tmr_top
set slice $handoff/tmr_slice
set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "check: pass  $what"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}

# Technology, cells and memories at SS, the slices by their hand-off views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$name.lef
}
read_lef $slice/tmr_slice.lef
foreach flavour {LVT RVT} {
  foreach lib [list \
      $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $lib
  }
}
foreach name {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_liberty $slice/tmr_slice_ss.lib

# The top's netlist, its wires at SS and its functional constraints
read_verilog $top/tmr_top.v
link_design tmr_top
read_spef $top/tmr_top_ss.spef
set sdc $top/tmr_top_func.sdc
set missing {}
foreach {-> pin} [regexp -all -inline {get_pins \{([^\}]+)\}} [read [open $sdc]]] {
  if {![llength [get_pins -quiet $pin]]} {
    lappend missing $pin
  }
}
judge [expr {![llength $missing]}] "every reference pin of $sdc is in the netlist ([llength $missing] missing[expr {[llength $missing] ? ": [lrange $missing 0 2]" : ""}])"
read_sdc $sdc
set_propagated_clock [all_clocks]

# The worst path from each input and to each output, setup and hold
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk time_clk tck}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
file mkdir $reports
set report [open $reports/port_paths_ss.rpt w]
foreach {check delay} {setup max hold min} {
  foreach {direction option ports} [list input -from $inputs output -to $outputs] {
    set ranked {}
    set untimed 0
    foreach port $ports {
      set path [lindex [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq "" || [get_property $path slack] eq "INF"} {
        incr untimed
        continue
      }
      lappend ranked [list [get_property $path slack] [get_full_name $port] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    set ranked [lsort -real -index 0 $ranked]
    set negative 0
    foreach row $ranked {
      if {[lindex $row 0] < 0} {
        incr negative
      }
    }
    puts $report "$check, $direction ports: [llength $ranked] timed, $untimed without a path, $negative negative"
    foreach row [lrange $ranked 0 9] {
      lassign $row slack port endpoint startpoint
      puts $report [format "  %8.1f ps  %-20s %s -> %s" $slack $port $startpoint $endpoint]
    }
    if {[llength $ranked]} {
      lassign [lindex $ranked 0] slack port endpoint startpoint
      judge [expr {$negative == 0}] [format "%s of %d %s ports, worst %.1f ps (%s -> %s), %d negative" \
        $check [llength $ranked] $direction $slack $startpoint $endpoint $negative]
      with_output_to_variable text {
        report_checks $option [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 1
      }
      puts $report $text
    } else {
      judge 0 "$check of $direction ports: no port path timed"
    }
  }
}
close $report

# The top's own views: its Liberty at each corner and its abstract against the netlist's ports
set port_names [lsort [lmap port [get_ports *] { get_full_name $port }]]
foreach corner {ss tt ff} {
  read_liberty $top/tmr_top_$corner.lib
  set pins [lsort [lmap pin [get_lib_pins tmr_top_$corner/tmr_top/*] { get_name $pin }]]
  set pins [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]
  judge [expr {$pins eq $port_names}] "tmr_top_$corner.lib has the netlist's [llength $port_names] ports ([llength $pins] pins)"
}
read_lef $top/tmr_top.lef
set master [[ord::get_db] findMaster tmr_top]
set terms {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr shapes
        }
      }
    }
    lappend supplies "[$mterm getName] $shapes"
  } else {
    lappend terms [$mterm getName]
  }
}
judge [expr {[lsort $terms] eq $port_names}] "tmr_top.lef has the netlist's [llength $port_names] signal ports ([llength $terms] pins)"
judge [expr {[lsort $supplies] eq {{VDD 81} {VSS 81}}}] "tmr_top.lef has the supply pins on M9 at the 81 bumps of each net ($supplies)"

if {$failures} {
  puts "check: FAIL, $failures check(s) failed on the hand-off views"
  exit 1
}
puts "check: PASS, hand-off views of tmr_top"
