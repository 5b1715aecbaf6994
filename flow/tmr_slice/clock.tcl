# Slice clock tree

# Take the memories' clock pins off the tree while it is built
# The tree builder would put them on a macro tree of their own, clocked well ahead of the registers.
set block [ord::get_db_block]
set memory_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Build the tree below the root clock gate, with wide buffers on M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable

# Hang each memory clock pin on the nearest leaf of the register tree that grew from the
# memory's own clock net, so that no memory moves onto a branch behind another clock gate
proc tree_root {net} {
  # Walk up through the tree's buffers to the net that the tree was built from
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[[$load getInst] isBlock] == 0 && [string match *CLK [[$load getMTerm] getName]] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      lappend leaves [$inst getLocation] $net [[tree_root $net] getName]
      break
    }
  }
}
foreach {iterm original} $memory_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach {location net root} $leaves {
    if {$root ne [$original getName]} {
      continue
    }
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $original
  }
  $iterm connect $best
}
