# Floorplan and scan check

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set stage 7_detail_place
if {[info exists ::env(FLOW_CHECK_STAGE)]} {
  set stage $::env(FLOW_CHECK_STAGE)
}
set database $build/$stage.odb
if {![file exists $database]} {
  puts "check: FAIL, no database $database"
  exit 1
}

# Read the flow's settings and the specification's layer limits
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/setup.tcl
if {[info exists utilization]} {
  set utilization_target $utilization
}
set limits [read [open signoff/$design.limits.toml]]
if {![regexp {top_layer = "(M[0-9])"} $limits -> top_layer] ||
    ![regexp {top_supply_layer = "(M[0-9])"} $limits -> top_supply_layer]} {
  puts "check: FAIL, no routing layers in signoff/$design.limits.toml"
  exit 1
}

read_db $database
set block [ord::get_db_block]
puts "check: $design at $stage"

set failures 0
proc judge {ok what} {
  if {$ok} {
    puts "check: pass  $what"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}

# A miss that signoff/pending lists under its key is reported and not counted
proc judge_listed {ok what key} {
  if {$ok} {
    puts "check: pass  $what"
    return
  }
  set pending [read [open signoff/pending]]
  if {[regexp -line "^$key " $pending]} {
    puts "check: miss  $what, listed in signoff/pending as $key"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / 1000.0}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx0 cy0 cx1 cy1
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] dx0 dy0 dx1 dy1

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $cell_area $macro_area $utilization]

# Routing layers of the flow against the specification's
judge [expr {$max_layer eq $top_layer}] "signal routing ends at $max_layer, the specification's top layer $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# Ports: edge and layer of every pin shape
proc pin_edge {bterm} {
  global dx0 dy0 dx1 dy1
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend edges [list [expr {[um [$box xMin]] <= $dx0 + 0.001 ? "west" :
                                 [um [$box xMax]] >= $dx1 - 0.001 ? "east" :
                                 [um [$box yMin]] <= $dy0 + 0.001 ? "south" :
                                 [um [$box yMax]] >= $dy1 - 0.001 ? "north" : "inside"}] \
                          [$layer getName] [$layer getRoutingLevel] \
                          [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] \
                          [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
    }
  }
  return $edges
}

proc ports_where {patterns edge from to axis} {
  global block
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set shapes [pin_edge $bterm]
    if {![llength $shapes]} {
      lappend misplaced "$name (no pin)"
      continue
    }
    foreach shape $shapes {
      lassign $shape side layer level x y
      set along [expr {$axis eq "x" ? $x : $y}]
      if {$side ne $edge || $along < $from || $along > $to} {
        lappend misplaced "$name ($side [format %.2f $x] [format %.2f $y])"
      }
    }
  }
  list $count $misplaced
}

proc judge_ports {patterns edge from to axis what} {
  lassign [ports_where $patterns $edge $from $to $axis] count misplaced
  judge [expr {$count > 0 && ![llength $misplaced]}] \
    "$what: $count ports on the $edge edge within [format %.2f $from] to [format %.2f $to] um[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}

set high {}
set supply_off {}
foreach bterm [$block getBTerms] {
  foreach shape [pin_edge $bterm] {
    lassign $shape side layer level
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$design eq "tmr_slice" && $layer ne $top_supply_layer} {
        lappend supply_off "[$bterm getName] on $layer"
      }
    } elseif {$level > $top_level} {
      lappend high "[$bterm getName] on $layer"
    }
  }
}
judge [expr {![llength $high]}] "signal pins at or below $top_layer[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"
if {$design eq "tmr_slice"} {
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supply_pins [llength [pin_edge $bterm]]
    }
  }
  judge [expr {$supply_pins > 0 && ![llength $supply_off]}] "$supply_pins supply pin shapes, all on $top_supply_layer"
}

# Keep-outs: no cell inside a macro's halo
set halo [expr {$design eq "tmr_slice" ? $macro_halo : min($macro_halo, $slice_halo)}]
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
      lappend intruders "[$inst getName] at [format %.2f $x0] [format %.2f $y0]"
      break
    }
  }
}
judge [expr {![llength $intruders]}] "no cell within [format %.2f $halo] um of a macro[expr {[llength $intruders] ? ": [llength $intruders], such as [lrange $intruders 0 2]" : ""}]"

# Macros inside the core and apart
set overlaps 0
set outside {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  if {$x0 < $cx0 - 0.001 || $y0 < $cy0 - 0.001 || $x1 > $cx1 + 0.001 || $y1 > $cy1 + 0.001} {
    lappend outside [$macro getName]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$x1 > $ox0 && $x0 < $ox1 && $y1 > $oy0 && $y0 < $oy1} {
      incr overlaps
    }
  }
}
judge [expr {![llength $outside] && !$overlaps}] "[llength $macros] macros inside the core, none overlapping[expr {[llength $outside] ? ", outside: $outside" : ""}]"

proc macros_of {master_name} {
  set found {}
  foreach macro $::macros {
    if {[[$macro getMaster] getName] eq $master_name} {
      lappend found [list [$macro getName] $macro]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

if {$design eq "tmr_slice"} {

  # Starting utilization, on the netlist before repair and placement
  if {$stage in {2_floorplan 3_power_grid 4_scan}} {
    judge_listed [expr {abs($utilization - 100.0 * $utilization_target) <= 1.0}] \
      [format "starting utilization %.2f%% within 1 point of %.0f%%" $utilization [expr {100.0 * $utilization_target}]] \
      starting_utilization_tmr_slice
  } else {
    judge [expr {$utilization <= 100.0 * $utilization_target + 6.0}] \
      [format "placed utilization %.2f%% at most 6 points over the start" $utilization]
  }

  # Pool and leaf macros on the west side, pins east
  set pool [macros_of fakeram_256x64]
  set leaf [macros_of fakeregfile_128x64]
  set heads [macros_of fakeram_256x128]
  set wrong {}
  foreach macro $pool {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[$macro getOrient] ne "MY" || abs($x0 - $cx0) > 0.5} {
      lappend wrong "[$macro getName] [$macro getOrient] at x [format %.2f $x0]"
    }
  }
  judge [expr {[llength $pool] == 4 && ![llength $wrong]}] "4 pool macros on the west edge, pins east[expr {[llength $wrong] ? ": $wrong" : ""}]"

  set wrong {}
  foreach macro $leaf {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[$macro getOrient] ne "MY" || $x0 > $cx0 + 16.72 + 3 * $min_macro_channel || $y1 < $cy1 - 2 * 33.6 - 1.0} {
      lappend wrong "[$macro getName] [$macro getOrient] at [format %.2f $x0] [format %.2f $y0]"
    }
  }
  judge [expr {[llength $leaf] == 2 && ![llength $wrong]}] "2 leaf macros beside the pool column, pins east[expr {[llength $wrong] ? ": $wrong" : ""}]"

  # Bucket heads back to back along the north edge, pins out, with channels between the pairs
  set wrong {}
  set columns {}
  foreach macro $heads {
    lassign [box_of $macro] x0 y0 x1 y1
    lappend columns [list $x0 $x1 [$macro getOrient] [$macro getName]]
    if {$cy1 - $y1 > 0.5} {
      lappend wrong "[$macro getName] [format %.2f [expr {$cy1 - $y1}]] um below the north edge"
    }
  }
  set columns [lsort -real -index 0 $columns]
  set gaps {}
  for {set i 0} {$i < [llength $columns]} {incr i 2} {
    lassign [lindex $columns $i] west_x0 west_x1 west_orient west_name
    lassign [lindex $columns [expr {$i + 1}]] east_x0 east_x1 east_orient east_name
    if {$west_orient ne "R0" || $east_orient ne "MY" || abs($east_x0 - $west_x1) > 0.05} {
      lappend wrong "pair $west_name $west_orient, $east_name $east_orient"
    }
    if {$i > 0} {
      lappend gaps [expr {$west_x0 - [lindex $columns [expr {$i - 1}] 1]}]
    }
  }
  judge [expr {[llength $heads] == 8 && ![llength $wrong]}] "8 bucket-head macros in back-to-back pairs (R0, MY) on the north edge[expr {[llength $wrong] ? ": $wrong" : ""}]"
  set narrow [lmap gap $gaps { expr {$gap < $min_macro_channel ? [format %.2f $gap] : [continue]} }]
  judge [expr {[llength $gaps] == 3 && ![llength $narrow]}] "channels between pairs at least $min_macro_channel um: [lmap gap $gaps { format %.2f $gap }]"

  # Every port on the band edge, the clock at the south-east corner
  judge_ports {*} south $cx0 $cx1 x "slice ports"
  lassign [ports_where clk south [expr {$cx1 - 5.0}] $dx1 x] count misplaced
  judge [expr {$count == 1 && ![llength $misplaced]}] "clk within 5 um of the south-east corner"

} else {

  # Near-square die
  set width [expr {$dx1 - $dx0}]
  set height [expr {$dy1 - $dy0}]
  judge [expr {abs($width - $height) <= 0.05 * max($width, $height)}] [format "die %.2f x %.2f um is near square" $width $height]

  # Slices 2 by 2: R0 upper left, MY upper right, MX lower left, R180 lower right
  set slices [macros_of tmr_slice]
  set places {}
  foreach slice $slices {
    lassign [box_of $slice] x0 y0 x1 y1
    dict set places [$slice getOrient] [list $x0 $y0 $x1 $y1 [$slice getName]]
  }
  set wanted [dict create R0 {west north} MY {east north} MX {west south} R180 {east south}]
  set wrong {}
  dict for {orient sides} $wanted {
    if {![dict exists $places $orient]} {
      lappend wrong "no slice placed $orient"
      continue
    }
    lassign [dict get $places $orient] x0 y0 x1 y1 name
    set side_x [expr {$x0 < ($dx0 + $dx1) / 2 ? "west" : "east"}]
    set side_y [expr {$y0 < ($dy0 + $dy1) / 2 ? "south" : "north"}]
    if {[list $side_x $side_y] ne $sides} {
      lappend wrong "$name $orient in the $side_y $side_x"
    }
  }
  judge [expr {[llength $slices] == 4 && ![llength $wrong]}] "4 slices placed R0, MY, MX, R180 from upper left[expr {[llength $wrong] ? ": $wrong" : ""}]"

  # Plain channels between the slice columns, the band between the rows
  if {![llength $wrong]} {
    lassign [dict get $places R0] ul_x0 ul_y0 ul_x1 ul_y1
    lassign [dict get $places MY] ur_x0 ur_y0 ur_x1 ur_y1
    lassign [dict get $places MX] ll_x0 ll_y0 ll_x1 ll_y1
    lassign [dict get $places R180] lr_x0 lr_y0 lr_x1 lr_y1
    set upper [expr {$ur_x0 - $ul_x1}]
    set lower [expr {$lr_x0 - $ll_x1}]
    set band [expr {$ul_y0 - $ll_y1}]
    judge [expr {$upper <= 12.0 && $lower <= 12.0 && $upper > 0 && $lower > 0}] [format "channels %.3f and %.3f um, at most 12 um" $upper $lower]
    judge [expr {$band >= 42.0 + 2 * $macro_halo}] [format "band %.3f um holds the 42 um tenant table with its halos" $band]

    # Band macros: tenant table at the west end, pins east; expiry FIFOs at the east end, pins east into
    # channels of their own
    set wrong {}
    foreach macro [concat [macros_of fakeram_256x64] [macros_of fakeregfile_128x64]] {
      lassign [box_of $macro] x0 y0 x1 y1
      set west_end [expr {[[$macro getMaster] getName] eq "fakeram_256x64"}]
      set orient MY
      set in_band [expr {$y0 >= $ll_y1 + $macro_halo - 0.01 && $y1 <= $ul_y0 - $macro_halo + 0.01}]
      set at_end [expr {$west_end ? $x1 < $dx0 + 0.25 * $width : $x0 > $dx1 - 0.25 * $width}]
      if {[$macro getOrient] ne $orient || !$in_band || !$at_end} {
        lappend wrong "[$macro getName] [$macro getOrient] at [format %.2f $x0] [format %.2f $y0]"
      }
    }
    judge [expr {![llength $wrong]}] "tenant table west and expiry FIFOs east in the band, pins east[expr {[llength $wrong] ? ": $wrong" : ""}]"

    # Ports on their edges: lanes within the band, time and test at the channel mouths
    judge_ports {cmd0_* cmd1_* ack0_* ack1_*} west $ll_y1 $ul_y0 y "host lanes"
    judge_ports {exp0_* exp1_*} east $lr_y1 $ur_y0 y "expiry lanes"
    judge_ports {time_*} north $ul_x1 $ur_x0 x "NIC time"
    judge_ports {clk rst_n scan_* test_mode tck tms tdi tdo trst_n} south $ll_x1 $lr_x0 x "clock, reset, scan and TAP"
  }
}

# Scan: every plain rising-edge flop swapped, but those left out on purpose
# The scan enable may reach a flop through the buffers and inverter pairs that repair put in.
proc from_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set enable_nets [dict create]
set plain {}
set scan 0
set off_enable 0
set open_input 0
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx} $cell]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  } elseif {[regexp {^SDFH} $cell]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_nets $net]} {
      dict set enable_nets $net [expr {$net ne "NULL" && [from_port $net scan_en]}]
    }
    if {![dict get $enable_nets $net]} {
      incr off_enable
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_input
    }
  }
}
judge [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, no plain flop left unswapped[expr {[llength $plain] ? ": [llength $plain], such as [lrange $plain 0 2]" : ""}]"
judge [expr {!$off_enable && !$open_input}] "every scan flop has SE on scan_en and SI connected ($off_enable off scan_en, $open_input open)"

# Clock gates: each gate's test enable comes from scan_en or test_mode, so no gate stops a chain in shift mode
set gates 0
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || !([from_port $net scan_en] || [from_port $net test_mode])} {
    lappend closed [$inst getName]
  }
}
if {$stage ni {2_floorplan 3_power_grid}} {
  judge [expr {![llength $closed]}] "$gates clock gates take their test enable from scan_en or test_mode[expr {[llength $closed] ? ": [llength $closed] do not, such as [lrange $closed 0 2]" : ""}]"
}

# Scan chains: each runs from scan_in[k] through its flops to scan_out[k], and together they hold every scan flop
# A link may pass the buffers and inverter pairs that repair put in.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

if {$stage ni {2_floorplan 3_power_grid 4_scan}} {
  set stitched 0
  foreach entry $scan_chains {
    lassign $entry clock indexes
    foreach index $indexes {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set length 0
      set end ""
      while {$net ne "NULL" && $length <= $scan} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
          set end "[llength $next] successors after $length flops"
          break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
          set end $item
          break
        }
        incr length
        set net [[$item findITerm QN] getNet]
      }
      incr stitched $length
      judge [expr {$end eq "scan_out\[$index\]"}] "chain $index ($clock): $length flops from scan_in\[$index\] to [expr {$end eq "" ? "nowhere" : $end}]"
    }
  }
  judge [expr {$stitched == $scan}] "chains hold $stitched of $scan scan flops"
  if {[info exists scan_blocks]} {
    set index 0
    set wrong {}
    foreach name $scan_blocks {
      for {set chain 0} {$chain < $scan_block_chains} {incr chain} {
        set pin [[$block findInst $name] findITerm "scan_out\[$chain\]"]
        set next [expr {[$pin getNet] eq "NULL" ? {} : [scan_successors [$pin getNet]]}]
        if {$next ne [list [list port "scan_out\[$index\]"]]} {
          lappend wrong "$name/scan_out\[$chain\]"
        }
        incr index
      }
    }
    judge [expr {![llength $wrong]}] "each slice chain leaves on its own scan_out port[expr {[llength $wrong] ? ": $wrong" : ""}]"
  }
}

if {$failures} {
  puts "check: FAIL, $failures check(s) failed for $design at $stage"
  exit 1
}
puts "check: PASS, $design at $stage"
