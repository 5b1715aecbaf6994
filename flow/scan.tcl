# Scan flop swap

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 3_power_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the netlist has no net scan_en"
}

# Leave out flops that must not shift, such as synchronizer first stages
proc left_out {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap each plain rising-edge flop for the scan flop of its size and threshold
# SDFH keeps D, CLK and QN, so the function is unchanged while scan_en is low.
# Each scan input loops back from the flop's own output until the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} $cell -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[left_out $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept left out"

# Open the clock gates that synthesis added while the chains shift
# Synthesis ties each inferred gate's test enable low, which would stop the clock of every register behind
# a closed gate in shift mode and break its chain. Their test enables go to scan_en, with the swapped flops;
# a gate whose test enable the RTL drives (the slice's root gate, on test_mode) keeps it.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$tie eq ""} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr opened
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $opened clock gates take their test enable from scan_en"

# Report flops that stay without scan
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $plain plain flops remain (asynchronous reset or left out)"

global_connect
save_stage 4_scan
