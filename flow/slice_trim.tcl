set checkpoint route
source flow/load.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
report_stage route_extracted

# CLOCK TRIM
# The plan gives the slice 30 ps of skew, counted in flat timing with the 5% derate below the last buffer that two
# clock pins share. About 20 ps of that is the derate below the register tree's first branching, so the routed
# clock pins must arrive within about 10 ps of each other at SS; after the tree builder they spread over 30. A
# clock buffer swapped to another threshold voltage keeps its footprint, pins and wires, so the tree is trimmed by
# such swaps, from the root down: each buffer takes the variant that brings the middle of its subtree's arrivals
# nearest the target, and the leaves come last. The tree is built on the fastest threshold voltage, since the
# derate grows with the latency, so the swaps slow the early branches, and the target, the middle of all arrivals,
# rises from pass to pass towards the latest branch. No net is routed again, and no extraction runs before the database
# is written, since extraction drops the router's patches from the database in memory.
set tolerance 0.5                            ;# ps, least gain for a swap

proc output_pin {inst} {
  foreach name {GCLK Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Every buffer and gate below the clock pin is a node, with the clock pins of the registers and SRAMs that its
# output drives.
proc walk {net node level} {
  global parent depth children sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[[$inst getMaster] isBlock] ? "NULL" : [output_pin $inst]}]
    if {$output eq "NULL"} {
      dict lappend sinks $node [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    set name [$inst getName]
    dict set parent $name $node
    dict set depth $name $level
    dict lappend children $node $name
    if {[$output getNet] ne "NULL"} {
      walk [$output getNet] $name [expr {$level + 1}]
    }
  }
}

foreach name {parent depth children sinks} {
  set $name [dict create]
}
walk [[$block findBTerm $clock_port] getNet] "" 0

# The late arrivals at the clock pins below a node, whole subtree.
proc subtree_pins {node} {
  global children sinks
  set pins [expr {[dict exists $sinks $node] ? [dict get $sinks $node] : {}}]
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      set pins [concat $pins [subtree_pins $child]]
    }
  }
  return $pins
}
set subtree [dict create]
foreach node [dict keys $depth] {
  dict set subtree $node [subtree_pins $node]
}
set all_pins [subtree_pins ""]

proc range_of {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc middle_of {pins} {
  lassign [range_of $pins] low high
  return [expr {($low + $high) / 2}]
}

proc vt_variants {master} {
  if {![regexp {^(BUF.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return {}
  }
  set found {}
  foreach other {L R SL} {
    if {$other ne $vt && [[ord::get_db] findMaster $stem$other] ne "NULL"} {
      lappend found $stem$other
    }
  }
  return $found
}

proc report_range {label} {
  global all_pins
  lassign [range_of $all_pins] low high
  utl::report [format "Clock trim %s: clock pins from %.1f to %.1f ps at SS, %.1f ps apart" $label $low $high \
    [expr {$high - $low}]]
}

set original [dict create]
foreach node [dict keys $depth] {
  dict set original $node [[[$block findInst $node] getMaster] getName]
}
proc trim_pass {pass} {
  global block depth subtree all_pins tolerance
  set target [middle_of $all_pins]
  set count 0
  foreach {node level} [lsort -integer -increasing -stride 2 -index 1 [dict get $depth]] {
    set inst [$block findInst $node]
    set master [[$inst getMaster] getName]
    set pins [dict get $subtree $node]
    if {[llength $pins] == 0} continue
    set best [list $master [expr {abs([middle_of $pins] - $target)}]]
    foreach variant [vt_variants $master] {
      $inst swapMaster [[ord::get_db] findMaster $variant]
      set error [expr {abs([middle_of $pins] - $target)}]
      if {$error < [lindex $best 1] - $tolerance} {
        set best [list $variant $error]
      }
    }
    set chosen [lindex $best 0]
    if {[[$inst getMaster] getName] ne $chosen} {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
    }
    if {$chosen ne $master} {
      incr count
    }
  }
  report_range [format "pass %d, target %.1f ps, %d swaps" $pass $target $count]
}

report_range "before"
for {set pass 1} {$pass <= 4} {incr pass} {
  trim_pass $pass
}

# RESULT
set report [open $out_dir/reports/clock_trim.rpt w]
set swapped 0
dict for {node master} $original {
  set now [[[$block findInst $node] getMaster] getName]
  if {$now ne $master} {
    puts $report [list $node $master $now]
    incr swapped
  }
}
close $report
utl::report "Clock trim: $swapped of [dict size $original] clock cells on another threshold voltage"

write_db $out_dir/trim.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/trim.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/trim.spef
}
report_stage trim
report_range "after extraction"
