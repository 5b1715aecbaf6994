# Top static IR drop with each slice's current spread along its supply straps
#
# Environment: IR_NET (VDD or VSS), IR_OUT (report folder), IR_SLICE_LEF (the slice abstract to read),
# IR_POWER (instance powers, a table of instance and watts), IR_SOURCES (feed points, a table of layer,
# x and y in um), IR_SOURCE_UM (the side of a feed point), IR_VOLTS (supply). Prints "ir: NET worst_mv worst_pct instance".

set net_name $::env(IR_NET)
set out $::env(IR_OUT)
set build [expr {[info exists ::env(IR_BUILD)] ? $::env(IR_BUILD) : "build"}]
set volts $::env(IR_VOLTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Read the routed top with the slices by their abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name {fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$name.lef
}
read_lef $::env(IR_SLICE_LEF)
read_def $build/tmr_top/final.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's sheet and via resistances
# M1 to M7 and the cuts follow the kit's extraction rules at minimum width; the kit gives M8, M9 and
# their cuts none, so they take M7's sheet resistance and the cut figures below.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Load every instance with its power
set power [dict create]
set file [open $::env(IR_POWER)]
while {[gets $file line] >= 0} {
  lassign $line name watts
  if {[string is double -strict $watts]} { dict set power $name $watts }
}
close $file
set loaded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $power $name]} {
    set_pdnsim_inst_power -inst $name -power [dict get $power $name]
    incr loaded
  }
}
puts "ir: $loaded instances with power"
if {$loaded == 0} { error "ir: no instance power was read" }

# Feed the net at the bump points only
# The analysis feeds a net at its pins: the die's own supply pins become wires, and a pin is drawn
# at each feed point.
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
if {$term eq ""} { set term [odb::dbBTerm_create $net ${net_name}_feed] }
set pin [odb::dbBPin_create $term]
# Draw each feed point as a square as wide as the M9 strap under the bump
set half [expr {round(500 * $::env(IR_SOURCE_UM))}]
set sources 0
set file [open $::env(IR_SOURCES)]
while {[gets $file line] >= 0} {
  lassign $line layer x y
  if {![string is double -strict $x]} { continue }
  set x [expr {round($x * 1000)}]
  set y [expr {round($y * 1000)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr sources
}
close $file
$pin setPlacementStatus FIRM
puts "ir: $net_name fed at $sources points"
if {$sources == 0} { error "ir: no feed point was read" }

# Solve and report the worst drop
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
set worst 0.0
set where ""
set file [open $out/$net_name.voltage.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  if {$drop > $worst} {
    set worst $drop
    set where "$inst ($x, $y)"
  }
}
close $file
puts [format "ir: %s %.2f %.3f %s" $net_name [expr {$worst * 1000}] [expr {100 * $worst / $volts}] $where]
