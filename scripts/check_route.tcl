# Routed-layout check for CI: constraints, macros, supplies, routing and slack of a level's final database
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, a macro off the
# grid or outside the core or overlapping another, a supply pin on no supply net, a signal
# net with two or more pins and no wire, a router DRC marker, or negative slack at the slow
# corner with extracted wires, unless signoff/pending lists the item as
# "route_check_DESIGN_ITEM".

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/common.tcl
source flow/$design/setup.tcl

set failures 0
set pending [read [open signoff/pending]]
proc judge {item ok what} {
  global design pending
  if {$ok} {
    puts "check: pass  $what"
  } elseif {[regexp -line "^route_check_${design}_$item " $pending]} {
    puts "check: listed in signoff/pending  $what"
  } else {
    puts "check: FAIL  $what"
    incr ::failures
  }
}

# Read the database. The finish stage read the same constraints: any warning that its log
# holds from the timer (a name that matches nothing, an unknown object) fails the check.
read_libraries
read_db $build/10_final.odb
set stage_log [read [open $build/10_final.log]]
set warnings [regexp -all -line -inline {^\[WARNING STA-[0-9]+\].*$} $stage_log]
judge sdc [expr {![llength $warnings]}] "the constraints read without a timer warning ([llength $warnings][expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}])"

# Unconstrained endpoints and other gaps in the constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
# check_setup returns 1 when it finds nothing to report
set setup_report [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
judge constrained [expr {$setup_report == 1}] "no unconstrained endpoint, unclocked register, loop or bad generated clock"

# Macros: fixed, inside the core, on the manufacturing grid, and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % 1 == 0 && $y % 1 == 0}]
  if {![$inst isFixed] || !$inside || !$on_grid} {
    lappend bad_macros [$inst getName]
  }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
judge macros [expr {![llength $bad_macros] && !$overlaps}] "[llength $macros] macros fixed, inside the core and apart ([llength $bad_macros] misplaced, $overlaps overlaps)"

# Supplies: every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
judge supplies [expr {$open_supplies == 0}] "every supply pin on its supply net ($open_supplies open)"

# Routing: every signal net with two or more pins has wires, and the router left no marker
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
judge unrouted [expr {![llength $unrouted]}] "every signal net of two or more pins routed ([llength $unrouted] without wires[expr {[llength $unrouted] ? ", such as [lrange $unrouted 0 2]" : ""}])"
set markers 0
if {[file exists $build/9_route.drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $build/9_route.drc.rpt]]]
  judge drc [expr {$markers == 0}] "no router DRC marker ($markers)"
} else {
  judge drc 0 "no router DRC report"
}

# The ECO stage routes again only where it changed cells, and then leaves a report of its own
if {[file exists $build/9_eco.drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $build/9_eco.drc.rpt]]]
  judge eco_drc [expr {$markers == 0}] "no router DRC marker after the ECO ($markers)"
}

# Slack at the slow corner with extracted wires and the built trees
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set setup [worst_slack -max]
set hold [worst_slack -min]
judge setup [expr {$setup >= 0}] [format "setup slack %.1f ps at SS" $setup]
judge hold [expr {$hold >= 0}] [format "hold slack %.1f ps at SS" $hold]

if {$failures} {
  puts "check: FAIL, $failures check(s) failed for $design after routing"
  exit 1
}
puts "check: PASS, $design after routing"
