# CLOCK PAIRS
# Skew is taken over every pair of clock pins as the one's late arrival less the other's early arrival, less the
# early and late spread at the last pin that their clock paths share, so that derates count only below the common
# point.
proc rise_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\s$clock \\^ \\(clock (prop|ideal)\\)" [$path tag]]} continue
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Worst pair skew over sinks, a dict of pin name to {late early path}, with path the pin names from the root, as
# {skew node late_pin early_pin}.
proc tree_skew {sinks clock} {
  set children [dict create]
  set depth [dict create]
  dict for {name data} $sinks {
    set path [lindex $data 2]
    for {set index 1} {$index < [llength $path]} {incr index} {
      set parent [lindex $path [expr {$index - 1}]]
      set child [lindex $path $index]
      dict set children $parent $child 1
      dict set depth $child $index
    }
    dict set depth [lindex $path 0] 0
  }

  # Deepest first, each node gets its subtree's latest late and earliest early arrival, with the pin that has it.
  set order [lsort -integer -decreasing -stride 2 -index 1 [dict get $depth]]
  set late [dict create]
  set early [dict create]
  set worst ""
  foreach {node level} $order {
    if {[dict exists $sinks $node]} {
      dict set late $node [list [lindex [dict get $sinks $node] 0] $node]
      dict set early $node [list [lindex [dict get $sinks $node] 1] $node]
      continue
    }
    set lates {}
    set earlies {}
    foreach child [dict keys [dict get $children $node]] {
      lappend lates [list {*}[dict get $late $child] $child]
      lappend earlies [list {*}[dict get $early $child] $child]
    }
    set lates [lsort -real -decreasing -index 0 $lates]
    set earlies [lsort -real -increasing -index 0 $earlies]
    dict set late $node [lrange [lindex $lates 0] 0 1]
    dict set early $node [lrange [lindex $earlies 0] 0 1]
    if {[llength $lates] < 2} continue

    # The best pair takes its late and early ends from different children.
    set pin [get_pins $node]
    set spread [expr {[rise_arrival $pin $clock max] - [rise_arrival $pin $clock min]}]
    if {[lindex $lates 0 2] ne [lindex $earlies 0 2]} {
      set pair [list [lindex $lates 0] [lindex $earlies 0]]
    } elseif {[lindex $lates 0 0] - [lindex $earlies 1 0] >= [lindex $lates 1 0] - [lindex $earlies 0 0]} {
      set pair [list [lindex $lates 0] [lindex $earlies 1]]
    } else {
      set pair [list [lindex $lates 1] [lindex $earlies 0]]
    }
    set skew [expr {[lindex $pair 0 0] - [lindex $pair 1 0] - $spread}]
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew $node [lindex $pair 0 1] [lindex $pair 1 1]]
    }
  }
  return $worst
}
