# Abstract and timing view of the routed top, one corner a session

source flow/common.tcl
source flow/$design/setup.tcl

# Take the slices by their view of this session's corner
set macro_libs_$corner [list \
  $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeregfile_128x64.lib \
  $slice_views/tmr_slice_[string tolower $corner].lib]
read_libraries
read_db $build/10_final.odb

# Read the constraints without the port drivers
# The top's constraints set them unconditionally, and the timing model would count a driving cell into
# every arc from a port, so set_driving_cell does nothing while they are read.
set ::clock_tree_built 1
rename set_driving_cell port_driver_command
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename port_driver_command set_driving_cell
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Cut each reset's test-mode bypass by hand
# The timing model ignores case analysis, so without this it would charge the bypass into the reset pins' setup.
# The synchronizers' clear pins and the slices' reset pins stay timed.
set block [ord::get_db_block]
foreach port {rst_n time_rst_n trst_n} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin ne "RESETN" && ![[$inst getMaster] isBlock]} {
        puts "views: cutting $port at [$inst getName]/$pin"
        set_disable_timing [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
      }
    }
  }
}

set views $build/views
file mkdir $views
set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib
puts "views: wrote $views/${design}_$suffix.lib"

# The abstract, from the slow corner's session
if {$corner eq "SS"} {
  # Check that every signal pin sits on the edge that the specification gives it
  set die [$block getDieArea]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      set edge inside
    }
    if {[regexp {^(cmd|ack)[01]_} $name]} {
      set expected west
    } elseif {[regexp {^exp[01]_} $name]} {
      set expected east
    } elseif {[regexp {^time_} $name]} {
      set expected north
    } else {
      set expected south
    }
    dict incr edges $edge
    if {$edge ne $expected} {
      lappend misplaced "$name ($edge, not $expected)"
    }
  }
  if {[llength $misplaced]} {
    error "views: [llength $misplaced] pins off their edge: [lrange $misplaced 0 9]"
  }
  puts "views: signal pins by edge: $edges"

  # Add the supply pins: the M9 strap of each bump's net under its pad
  # VDD bumps lie at 25.28 + 50k um in x and y, VSS bumps 25 um further, wherever a bump is at least 10 um
  # inside the die; the pad is about 16 um wide, and the pin is the strap's length under it.
  set m9 [[ord::get_db_tech] findLayer M9]
  set die_width [expr {[$die xMax] / 1000.0}]
  set die_height [expr {[$die yMax] / 1000.0}]
  foreach {net_name first type} {VDD 25.28 POWER VSS 50.28 GROUND} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set bumps 0
    for {set x $first} {$x <= $die_width - 10.0} {set x [expr {$x + 50.0}]} {
      for {set y $first} {$y <= $die_height - 10.0} {set y [expr {$y + 50.0}]} {
        set bump_x [expr {round($x * 1000)}]
        set bump_y [expr {round($y * 1000)}]
        set found 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 <= $bump_x && $bump_x <= $x1 && $y0 <= $bump_y && $bump_y <= $y1} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 $x0 [expr {max($y0, $bump_y - 8000)}] $x1 [expr {min($y1, $bump_y + 8000)}]
            $pin setPlacementStatus FIRM
            set found 1
            break
          }
        }
        if {!$found} {
          error "views: no $net_name strap on M9 under the bump at ($x, $y) um"
        }
        incr bumps
      }
    }
    puts "views: $net_name pins on M9 at $bumps bumps"
  }

  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
