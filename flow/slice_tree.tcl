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

# CLOCK GATES
# The tree builder clocks the gates from a tree of their own that leaves the slice clock pin beside the register
# tree, so a gated register and an ungated one share no buffer, and the 5% derate counts over their whole latency
# (the skew inside a slice read 57.8 ps at SS in flat timing, against 30). Each gate's clock pin is therefore moved
# onto the register tree, and the gates' own tree is removed.
proc input_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc late {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers below a net, through buffers, and the nets that drive buffers.
proc tree_below {net} {
  set pins {}
  set nets {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      if {[lsearch $nets $net] < 0} {
        lappend nets $net
      }
      lassign [tree_below [$output getNet]] below_pins below_nets
      set pins [concat $pins $below_pins]
      set nets [concat $nets $below_nets]
    } elseif {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL"} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $pins $nets]
}

proc remove_unloaded_buffers {net} {
  set removed 0
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set below [$output getNet]
    if {$below ne "NULL"} {
      incr removed [remove_unloaded_buffers $below]
      if {[llength [input_iterms $below]] > 0} continue
      odb::dbNet_destroy $below
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

set_propagated_clock [all_clocks]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates [list $inst [lindex [tree_below [[$inst findITerm GCLK] getNet]] 0]]
  [$inst findITerm CLK] disconnect
}
set removed [remove_unloaded_buffers $clock_net]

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


# GATE PLACEMENT ON THE TREE
# A gate is tried on each net of the register tree with at least an eighth of the registers below it, on the net
# itself and behind a buffer of its own (the smallest clock buffer, at the gate), and stays where its registers'
# mean arrival comes nearest the ungated registers' mean in the same trial, since the gate's wire slows every register
# below the net; of the choices within 2 ps of the best, at the one whose driver stands nearest the gate. Each trial
# is timed afresh on placement estimates.
proc offset {pins} {
  global register_pins
  estimate_parasitics -placement
  sta::delays_invalid
  return [expr {[mean [lmap pin $pins {late $pin}]] - [mean [lmap pin $register_pins {late $pin}]]}]
}

lassign [tree_below $clock_net] register_pins tree_nets
set candidates {}
foreach net $tree_nets {
  if {[$net getFirstOutput] eq "NULL"} continue
  if {[llength [lindex [tree_below $net] 0]] * 8 >= [llength $register_pins]} {
    lappend candidates $net
  }
}
set feed_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach gate $gates {
  lassign $gate inst pins
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  set name [string map {. _ / _ [ _ ] _ \\ {}} [$inst getName]]
  set feed [odb::dbInst_create $block $feed_master clkbuf_gate_$name]
  set feed_net [odb::dbNet_create $block clknet_gate_$name]
  $feed_net setSigType CLOCK
  $feed setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
  $feed setPlacementStatus PLACED
  [$feed findITerm Y] connect $feed_net
  set options {}
  foreach net $candidates {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    foreach fed {0 1} {
      if {$fed} {
        $clock_pin connect $feed_net
        [$feed findITerm A] connect $net
      } else {
        $clock_pin connect $net
      }
      lappend options [list $net $fed [offset $pins] $distance]
      $clock_pin disconnect
      [$feed findITerm A] disconnect
    }
  }
  set least [tcl::mathfunc::min {*}[lmap option $options {expr {abs([lindex $option 2])}}]]
  set near [lmap option $options {expr {abs([lindex $option 2]) <= $least + 2.0 ? $option : [continue]}}]
  lassign [lindex [lsort -real -index 3 $near] 0] net fed error distance
  if {$fed} {
    $clock_pin connect $feed_net
    [$feed findITerm A] connect $net
  } else {
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
    $clock_pin connect $net
  }
  utl::report [format "Clock gate %s on %s%s, %.1f um away: its registers %+.1f ps from the ungated mean" \
    [$inst getName] [$net getName] [expr {$fed ? " behind a buffer of its own" : ""}] \
    [expr {$distance / 1000.0}] $error]
}
foreach gate $gates {
  lassign $gate inst pins
  utl::report [format "Clock gate %s: its registers %+.1f ps from the ungated mean with every gate placed" \
    [$inst getName] [offset $pins]]
}
utl::report "Clock gates: [llength $gates] moved to the register tree, $removed buffers of their own tree removed"
