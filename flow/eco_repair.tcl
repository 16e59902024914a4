set checkpoint patch
source flow/load.tcl
source flow/top_channels.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/patch.spef
}

# As in the top's own ECO, pins without a transition limit of their own, slice pins among them, are held to the
# kit's default.
set_max_transition 320 [current_design]
if {[info exists slice_early_derate]} {
  set_timing_derate -early -cell_delay $slice_early_derate [get_cells * -filter "ref_name == guillemot_slice"]
}

# RELEASED CELLS
# Repair may add buffers and size the patch's own cells, but every released cell keeps its master and place, so the
# patch stays within its own logic and the nets it joins.
set added [dict create]
set handle [open $out_dir/reports/eco_cells.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
}
close $handle
set released {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend released [list $inst [$inst getPlacementStatus]]
}
report_stage patch_extracted

proc eco_misses {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  utl::report [format "ECO check: worst slack %.1f ps, %d slew and load violations" $worst $electrical]
  return [expr {$worst < 0 || $electrical > 0}]
}

# REPAIR ROUNDS
# A round runs only while the extracted result still misses, and each one routes again only the nets whose pins
# changed.
for {set round 1} {$round <= 3 && [eco_misses]} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  foreach pair $released {
    [lindex $pair 0] setPlacementStatus LOCKED
  }
  global_route -start_incremental
  repair_design -slew_margin 0
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_connect

  set touched [dict create]
  foreach inst [$block getInsts] {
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO repair round $round: [dict size $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
  foreach pair $released {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }
  eco_detailed_route -output_drc $out_dir/reports/eco_drc.rpt -output_maze $out_dir/maze.log -verbose 1
  if {[check_antennas -report_file $out_dir/reports/antennas.rpt] > 0} {
    utl::error FLW 6 "Antenna violations after detailed routing, see $out_dir/reports/antennas.rpt"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/eco.spef
  }
  report_stage eco_round_$round
}

# RESULT
# The repair's own cells are listed apart from the patch's, for the ECO's record.
set handle [open $out_dir/reports/eco_repair_cells.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  } elseif {![dict exists $added [$inst getName]]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName] repair"
  }
}
close $handle
write_db $out_dir/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}
report_stage eco
report_clock_skew -digits 1
