set clock_net [[$block findBTerm $clock_port] getNet]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well before the flops. Their clock pins
# are taken off the net here and joined to the register tree once it is built.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# REGISTER TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets

# Each SRAM gets a leaf buffer of its own next to its clock pin, at the level of the other leaf buffers. It is
# driven from the net that feeds the nearest leaf buffer of the ungated tree. The SRAM clock pin loads it more
# than a cluster of flops loads a leaf, so the buffer is a size larger.
proc leaf_buffers {net} {
  set found {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set below [leaf_buffers $output]
      if {$below eq "leaf"} {
        lappend found $inst
      } else {
        set found [concat $found $below]
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      incr flops
    }
  }
  if {$flops > 0 && $found eq ""} {
    return leaf
  }
  return $found
}

set leaves [leaf_buffers $clock_net]
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  set name [string map {. _ / _ [ _ ] _ \\ {}} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # The buffer stands beside the pin, just outside the macro's halo.
  set box [$sram getBBox]
  set offset [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $offset - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "%s clocked by %s, fed from %s %.1f um away" [$sram getName] [$buffer getName] \
    [[[$nearest findITerm A] getNet] getName] [expr {$nearest_distance / 1000.0}]]
}

