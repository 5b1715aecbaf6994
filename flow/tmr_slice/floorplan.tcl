# Slice floorplan

# The core is the frozen outline (setup.tcl); the netlist only has to fit it.
# The core is 21 um wider than tall, so that two slices and a channel across equal two slices and the band.
lassign [cell_figures] count cell_area macro_area
set cell_area [expr {$cell_area + [scan_area_increase]}]
set site_width 0.054
set row_height 0.27
set sites $core_sites
set rows $core_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core $sites sites by $rows rows, [format %.3f $core_width] x [format %.3f $core_height] um, starting utilization [format %.1f [expr {100 * $start_utilization}]]%"
if {$start_utilization > $max_utilization} {
  error "floorplan: the netlist no longer fits the frozen outline: starting utilization [format %.1f [expr {100 * $start_utilization}]]% is over [format %.0f [expr {100 * $max_utilization}]]%"
}

# The macro rows must fit across the core with their channels
set pool [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] { get_full_name $cell }]]
set leaf [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] { get_full_name $cell }]]
set head [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128" *] { get_full_name $cell }]]
set pool_width 16.72
set pool_height 42.0
set leaf_width 8.36
set leaf_height 33.6
set head_width 16.72
set head_height 84.0
set row_width [expr {$pool_width + $leaf_width + 8 * $head_width}]
if {$core_width < $row_width + 6 * $min_macro_channel || $core_height < 4 * $pool_height + 3 * $macro_halo + $min_macro_channel} {
  error "floorplan: the macros no longer fit the frozen outline"
}

initialize_floorplan -site asap7sc7p5t -sites $sites -rows $rows -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set x0 [expr {[$core xMin] / 1000.0}]
set y0 [expr {[$core yMin] / 1000.0}]
set x1 [expr {[$core xMax] / 1000.0}]
set y1 [expr {[$core yMax] / 1000.0}]

# Share the spare width among the six macro channels
set gap [expr {($core_width - $row_width) / 6}]
set gap [expr {floor($gap / $site_width) * $site_width}]
puts "floorplan: macro channels [format %.3f $gap] um"

# Stack the pool macros down the west edge, pins east, a halo apart
# Each macro's lowest pin lies 48 nm above its edge, and with the macros abutted the router
# could not reach it without breaking M4 spacing to the macro below (run 25).
set x $x0
set y $y1
foreach inst $pool {
  set y [snap_down [expr {$y - $pool_height}]]
  place_macro -macro_name $inst -location [list $x $y] -orientation MY
  set y [expr {$y - $macro_halo}]
}

# Stack the leaf macros beside them, pins east, a halo apart
set x [expr {$x0 + $pool_width + $gap}]
set y $y1
foreach inst $leaf {
  set y [snap_down [expr {$y - $leaf_height}]]
  place_macro -macro_name $inst -location [list $x $y] -orientation MY
  set y [expr {$y - $macro_halo}]
}

# Pair the bucket-head macros back to back along the north edge, pins out
set x [expr {$x + $leaf_width + $gap}]
set y [snap_down [expr {$y1 - $head_height}]]
foreach {west east} $head {
  place_macro -macro_name $west -location [list $x $y] -orientation R0
  set x [expr {$x + $head_width}]
  place_macro -macro_name $east -location [list $x $y] -orientation MY
  set x [expr {$x + $head_width + $gap}]
}

# Line the ports up along the south edge, grouped by interface from west to east
# The clock pin sits at the south-east corner, nearest the die center in every placement of the slice.
set groups {
  {scan_in* scan_out* scan_en test_mode rst_n bist_*}
  {cfg_*}
  {can_*}
  {ins_*}
  {rsp_* cmd_credit}
  {wake awake armed lag}
  {tick_* vt_system*}
  {exp_*}
}
set ports {}
foreach group $groups {
  foreach pattern $group {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
}
set die [[ord::get_db_block] getDieArea]
set edge [expr {[$die yMin] / 1000.0}]
set start [expr {$x0 + $pool_width + $gap}]
set end [expr {$x1 - 4.0}]
set step [expr {($end - $start) / ([llength $ports] - 1)}]
set x $start
foreach port $ports {
  place_pin -pin_name $port -layer $pin_layer -location [list $x $edge] -force_to_die_boundary
  set x [expr {$x + $step}]
}
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$x1 - 1.0}] $edge] -force_to_die_boundary
