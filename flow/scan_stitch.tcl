set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to the block port that feeds it.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# CHAINS
# Each domain is cut into vertical strips of equal flop count, one chain a strip. A chain climbs the west half
# of its strip and comes back down the east half, so both of its ends lie at the south edge, where the scan
# ports stand at both levels.
proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }
proc by_x {a b} { return [expr {[flop_x $a] - [flop_x $b]}] }
proc by_y {a b} { return [expr {[flop_y $a] - [flop_y $b]}] }

set tie_nets {}
dict for {clock bits} $scan_chains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 2 "No scan flops are clocked from $clock"
  }
  set flops [lsort -command by_x [dict get $domains $clock]]
  set count [llength $flops]
  set chains [llength $bits]
  for {set index 0} {$index < $chains} {incr index} {
    set strip [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -decreasing -command by_y [lrange $strip $half end]]]

    set bit [lindex $bits $index]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      lappend tie_nets $old_net
    }
    $scan_out connect $net
    utl::report "Scan chain $bit: [llength $order] flops on $clock"
  }
}

# The RTL ties scan_out low. Tie cells left without a load are removed.
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne ""} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
