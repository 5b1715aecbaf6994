# Top floorplan

# The core is the frozen outline (setup.tcl). The slices must fit it, two across with a channel of at
# least 9 um and two up with a band of at least 50 um.
set slice_master [[ord::get_db] findMaster tmr_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set site_width 0.054
set row_height 0.27
set sites $core_sites
set rows $core_rows
if {$sites * $site_width < 2 * $slice_width + 9.0 || $rows * $row_height < 2 * $slice_height + 50.0} {
  error "floorplan: the slices ([format %.3f $slice_width] x [format %.3f $slice_height] um) no longer fit the frozen outline"
}
initialize_floorplan -site asap7sc7p5t -sites $sites -rows $rows -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set x0 [expr {[$core xMin] / 1000.0}]
set y0 [expr {[$core yMin] / 1000.0}]
set x1 [expr {[$core xMax] / 1000.0}]
set y1 [expr {[$core yMax] / 1000.0}]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# Place the slices 2 by 2 in the core's corners, band edges facing the band and clock corners facing the die center
set band_bottom [expr {$y0 + $slice_height}]
set band_top [snap_down [expr {$y1 - $slice_height}]]
set channel_west [expr {$x0 + $slice_width}]
# Keep one grid step in hand on the east side: place_macro moves a mirrored slice onto
# its pin tracks, up to 24 nm to the right, which put the east slices 12 nm past the core
set east_column [snap_down [expr {$x1 - $slice_width - 0.048}]]
set channel_width [expr {$east_column - $channel_west}]
set band_height [expr {$band_top - $band_bottom}]
set places [list \
  u_slice0 $x0 $band_top R0 \
  u_slice1 $east_column $band_top MY \
  u_slice2 $x0 $y0 MX \
  u_slice3 $east_column $y0 R180]
foreach {name x y orientation} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, channel [format %.3f $channel_width] um, band [format %.3f $band_height] um"

# Put the tenant table at the band's west end, pins east
set table [get_cells -filter "ref_name == fakeram_256x64" *]
set table_x [expr {$x0 + 20.0}]
set table_y [expr {$band_bottom + ($band_height - 42.0) / 2}]
place_macro -macro_name [get_full_name $table] -location [list $table_x $table_y] -orientation MY

# Put the expiry FIFOs at the band's east end, pins east: each faces a channel of its own, the western one
# the 20 um between the two and the eastern one the 10 um to the core's edge, where the expiry lane ports
# leave. Facing west, into the band that carries every east-west route of the top, the router reached a
# FIFO's pins only by vias whose patches crossed the macro's M4 supply bars (262 to 707 markers in runs 30
# to 32, at one FIFO or the other as the die moved).
set fifo_y [expr {$band_bottom + ($band_height - 33.6) / 2}]
set x [expr {$x1 - 10.0 - 2 * 8.36 - 20.0}]
# Keep M5 off the strip between each FIFO's pins and its M4 blockage
# The pins are 24 nm squares at the east edge, 76 nm from the blockage. The router reached some of them by vias on
# the M5 track in that strip, whose M4 came within 16 nm of the blockage (31 and 33 markers at the west FIFO in
# runs 50 and 53); shifting the FIFO to put a track over the pins moved its supply pins into the way (798, run 54).
set block [ord::get_db_block]
foreach fifo [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] { get_full_name $cell }]] {
  set x [snap_down $x]
  place_macro -macro_name $fifo -location [list $x $fifo_y] -orientation MY
  set edge [expr {round(($x + 8.36) * 1000)}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [expr {$edge - 160}] [expr {round($fifo_y * 1000)}] \
    [expr {$edge - 40}] [expr {round(($fifo_y + 33.6) * 1000)}]
  set x [expr {$x + 8.36 + 20.0}]
}

# Keep logic out of the channels between slices; buffers may still go there
create_blockage -region [list $channel_west $y0 $east_column $band_bottom] -soft
create_blockage -region [list $channel_west $band_top $east_column $y1] -soft

# Spread a list of ports evenly along part of one edge
proc spread_ports {ports edge from to layer} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set position $from
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# Host queue manager on the west edge of the band
set west [port_names {cmd0_* ack0_* cmd1_* ack1_*}]
spread_ports $west west [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}] $horizontal_pin_layer

# Transport engine on the east edge of the band
set east [port_names {exp0_* exp1_*}]
spread_ports $east east [expr {$band_bottom + 1.0}] [expr {$band_top - 1.0}] $horizontal_pin_layer

# NIC time at the mouth of the upper channel
set north [port_names {time_clk time_rst_n time_gray*}]
spread_ports $north north [expr {$channel_west + 1.0}] [expr {$east_column - 1.0}] $vertical_pin_layer

# Clock, reset, scan and TAP at the mouth of the lower channel, the clock in its middle
set south [port_names {rst_n scan_en test_mode scan_in* tck tms tdi tdo trst_n scan_out*}]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle clk]
spread_ports $south south [expr {$channel_west + 1.0}] [expr {$east_column - 1.0}] $vertical_pin_layer
