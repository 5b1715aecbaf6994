# Scan chain stitching by location

# Collect the scan flops clocked by one clock alone
proc scan_flops {clock_name} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    if {$clocks eq [list $clock_name]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Order flops in a serpentine over horizontal bands, so each link is short
proc serpentine {flops band} {
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend rows [list [expr {int($y / ($band * 1000))}] $x $inst]
  }
  set ordered {}
  set direction increasing
  foreach row [lsort -unique -integer [lmap entry $rows { lindex $entry 0 }]] {
    set members [lsearch -all -inline -index 0 $rows $row]
    foreach entry [lsort -$direction -integer -index 1 $members] {
      lappend ordered [lindex $entry 2]
    }
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $ordered
}

# Net of a port, made if the netlist left the port unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Whether a net still has a load: an input pin or a port
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Remove a net that lost its last load, with the tie cells and buffers that drove only it
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {![has_load $input]} {
        remove_dead_net $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Drive an output port from a net, removing the tie-off that held it at 0
# Synthesis drives a tied output through a buffer from a shared tie cell, so the buffer, and the tie
# once it drives nothing else, go too; a left-over net named after the port would be a second driver.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![has_load $old]} {
      remove_dead_net $old
    }
  }
  $bterm connect $net
}

# Stitch flops into chains between scan_in[index] and scan_out[index], equal in length
proc stitch_chains {flops indexes} {
  set count [llength $indexes]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  foreach index $indexes {
    set chain [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    set net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    drive_port "scan_out\[$index\]" $net
    puts "scan: chain $index, [llength $chain] flops"
  }
}

# Take each hardened block's chains out to the next top scan_out ports, in instance order
proc chain_through_blocks {instances per_block} {
  set index 0
  foreach name $instances {
    set inst [[ord::get_db_block] findInst $name]
    for {set chain 0} {$chain < $per_block} {incr chain} {
      set pin [$inst findITerm "scan_out\[$chain\]"]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_scan_out_$chain"]
        $pin connect $net
      }
      drive_port "scan_out\[$index\]" $net
      incr index
    }
  }
}
