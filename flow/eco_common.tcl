# RELEASED LOGIC
# The cells that a stage adds, and the spares that it puts to use, are its own. Repair in the ECO may size and
# buffer the patch's cells and the nets they join. Every other cell keeps its master and place, and every other net
# its pins, so their wires stay as released.
proc read_added {} {
  global out_dir
  set added [dict create]
  set reports [expr {[info exists ::env(ECO_CELL_REPORTS)] ? $::env(ECO_CELL_REPORTS) : "eco_cells.txt"}]
  foreach report $reports {
    set handle [open $out_dir/reports/$report]
    foreach line [split [read $handle] \n] {
      if {[lindex $line 0] in {added used}} {
        dict set added [lindex $line 1] 1
      }
    }
    close $handle
  }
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
    if {$now eq $master && [$inst getLocation] eq $place} continue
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

# Every net of a new, resized or moved cell loses its wires, so that the ECO route takes it up again. A cell that
# only changed Vt in place keeps its wires: the flavours share every pin and obstruction shape.
proc same_but_vt {old new} {
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}
proc unwire_changed {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $now 0] \
        && [same_but_vt [lindex [dict get $before $name] 1] [lindex $now 1]]} continue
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

# Each kind of repair runs only where extracted timing misses. repair_design rates routed nets on wire-load
# estimates (EST-0027), so run on a clean patch it only buffered nets that had no slew to mend.
proc repair_patch {{setup_moves vt_swap,sizeup,swap} {rerouted {}}} {
  global setup_margin hold_margin slew_margin eco_design_dont_use
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    set_dont_use [get_lib_cells $eco_design_dont_use]
    repair_design -slew_margin $slew_margin
    unset_dont_use [get_lib_cells $eco_design_dont_use]
  }
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves
  }
  set hold [sta::worst_slack_cmd min]
  foreach corner {slow fast} {
    set hold [expr {min($hold, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  # Repair's cells are legalized away from rows under held M2 tracks, like the patch's (eco_insert.tcl).
  set core [[ord::get_db_block] getCoreArea]
  set pitch [[[[ord::get_db] getTech] findLayer M2] getPitch]
  set blockages [block_held_tracks 2 $pitch [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $rerouted]
  detailed_placement
  free_blockages $blockages
  check_placement -verbose
  global_connect
}

# Released logic on a path that still misses is freed as well: its cells may change Vt (setup), and the net into
# a missing hold endpoint may take a buffer. check_released then holds every released cell to its size and place.
proc open_missing_paths {} {
  set opened 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} continue
      set inst [$pin getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr opened
      }
    }
  }
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 20] {
      set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$endpoint eq "NULL"} continue
      [$endpoint getInst] setDoNotTouch 0
      [$endpoint getNet] setDoNotTouch 0
      incr opened
    }
  }
  utl::report "ECO repair: $opened released cells and nets on missing paths freed"
}

# ROOM FOR NEW CELLS UNDER HELD WIRES
# The ECO route holds every wire that it does not have to route, so a new cell needs free M2 tracks over it to
# reach its pins. On release 1.1's first held-wiring route (trial 17e of the Release 1.1 record), every remaining
# short lay in the middle of the spine, where three to five of a row's six M2 tracks were taken by released wires
# over the new cells. These hard placement blockages cover each stretch of a row over which at least `threshold`
# of its M2 tracks carry a released wire or via (widened by `margin` on both ends), within `window` (x0 y0 x1 y1)
# of the core, so that the legalizer moves new cells to where tracks are free. Nets named in `ignored`, which are
# to be routed again, do not count. free_blockages takes the blockages out again.
proc block_held_tracks {threshold margin window {ignored {}}} {
  set block [ord::get_db_block]
  set skip [dict create]
  foreach name $ignored {
    dict set skip $name 1
  }
  lassign $window wx0 wy0 wx1 wy1
  set first_row [[lindex [$block getRows] 0] getBBox]
  set row_y0 [$first_row yMin]
  set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
  set spans [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$y < $wy0 || $y > $wy1 || [$shape xMax] < $wx0 || [$shape xMin] > $wx1} continue
        # Spans are kept by row, rows being of one height from the first row's bottom.
        set row_y [expr {$row_y0 + (($y - $row_y0) / $row_height) * $row_height}]
        dict lappend spans $row_y $y [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
      }
    }
  }
  set blockages {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry0 [$box yMin]
    set ry1 [$box yMax]
    if {$ry1 < $wy0 || $ry0 > $wy1 || [$box xMax] < $wx0 || [$box xMin] > $wx1} continue
    # Each track's spans are merged first, so that a track counts once.
    set by_track [dict create]
    if {[dict exists $spans $ry0]} {
      foreach {y span} [dict get $spans $ry0] {
        dict lappend by_track $y $span
      }
    }
    set events {}
    dict for {y list} $by_track {
      if {$y <= $ry0 || $y >= $ry1} continue
      set merged {}
      foreach span [lsort -integer -index 0 $list] {
        lassign $span a b
        if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
          lappend merged [list $a $b]
        }
      }
      foreach span $merged {
        lappend events [list [lindex $span 0] 1] [list [lindex $span 1] -1]
      }
    }
    set count 0
    set start ""
    foreach event [lsort -integer -index 0 $events] {
      lassign $event x step
      incr count $step
      if {$count >= $threshold && $start eq ""} {
        set start $x
      } elseif {$count < $threshold && $start ne ""} {
        if {$x > $start} {
          lappend blockages [odb::dbBlockage_create $block $start $ry0 $x $ry1]
        }
        set start ""
      }
    }
  }
  return $blockages
}

proc free_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
