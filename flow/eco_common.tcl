# RELEASED LOGIC
# Repair in the ECO may size and buffer the patch's cells and the nets they join. Every other cell keeps its
# master and place, and every other net its pins, so their wires stay as released.
proc read_added {} {
  global out_dir
  set added [dict create]
  set handle [open $out_dir/reports/eco_cells.txt]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "added"} {
      dict set added [lindex $line 1] 1
    }
  }
  close $handle
  return $added
}

# A released cell stays free only where it is a load on a net that repair may buffer, because the resizer cannot
# move a held load behind a new buffer (RSZ-3006). Such a cell may then change its Vt, never its size.
proc hold_released {added} {
  set block [ord::get_db_block]
  set open_nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    set load 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $open_nets [[$iterm getNet] getName]]} {
        set load 1
      }
    }
    if {!$load} {
      $inst setDoNotTouch 1
    }
  }
}

proc check_released {before added} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name] || ![dict exists $before $name]} continue
    lassign [dict get $before $name] place master
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth] || [$inst getLocation] ne $place} {
      utl::error FLW 25 "ECO repair changed released cell $name from $master to $now at another size or place"
    }
    utl::report "ECO repair: released cell $name changed Vt, $master to $now"
  }
}

proc free_released {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# CHANGED NETS
proc pin_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Every net of a new, resized or moved cell loses its wires, so that the ECO route takes it up again.
proc unwire_changed {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

proc eco_misses {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::report [format "ECO check: worst slack %.1f ps, %d slew and load violations" $worst $electrical]
  return [expr {$worst < 0 || $electrical > 0}]
}

proc repair_patch {} {
  global setup_margin hold_margin
  repair_design -slew_margin 0
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_connect
}
