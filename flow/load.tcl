set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
source flow/kit.tcl
source flow/$level.cfg.tcl
file mkdir $out_dir/reports
set_thread_count $::env(THREADS)

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [cell_libs $corner $vts] $macro_libs [dict get $block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {$checkpoint eq "synth"} {
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vts] $macro_lefs $block_lefs] {
    read_lef $lef
  }
  read_verilog $out_dir/synth.v
  link_design $design
} else {
  read_db $out_dir/$checkpoint.odb
}

# CONSTRAINTS
# A name in the SDC that matches nothing stops the stage. Scan flops check SI only while SE is high, so the flow
# lets scan_en and test_mode free and times shift and function paths in one pass. Both get a zero input delay
# here so that their loads stay constrained. The delay counts from the mean clock arrival, as the SDC's port
# delays do, because counted from the clock edge it asks for a clock latency of hold buffers on every scan
# enable. Sign-off holds both ports constant from the two SDC files.
proc read_constraints {} {
  global sdc_func scan_chains
  utl::redirectStringBegin
  read_sdc $sdc_func
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {STA-\d+\] .*(not found|no valid objects)} $messages]} {
    utl::error FLW 4 "$sdc_func names objects that do not exist"
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach clock [dict keys $scan_chains] {
    set_input_delay 0 {*}[at_mean_arrival $clock] -add_delay [get_ports {scan_en test_mode}]
  }

  # At the top both controls also reach the APB registers through the clock crossing's one-period bound, which
  # sign-off never sees, because it holds them constant in every mode. The flow keeps only their hold paths there.
  global scan_controls_hold_only
  if {[info exists scan_controls_hold_only] && $scan_controls_hold_only} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
  }

  # One reference register serves both corners here, and at FF it lay 15 ps after the fast corner's own mean,
  # which sign-off counts from. Hold at the listed inputs is therefore asked for that much early.
  global early_hold_ports early_hold
  if {[llength $early_hold_ports] > 0} {
    set_input_delay -min -$early_hold {*}[at_mean_arrival clk_pix] [get_ports $early_hold_ports]
  }

  # The asynchronous resets get the hold check that shift mode gives them, where the synchronizers pass them
  # through, so that hold repair also pads the paths into the synchronizers' own set pins.
  global async_resets
  if {[dict size $async_resets] > 0} {
    unset_path_exceptions -hold -from [get_ports [dict keys $async_resets]]
    dict for {port clock} $async_resets {
      set_input_delay 0 -min {*}[at_mean_arrival $clock] [get_ports $port]
    }
  }
}

# Port delays count from the mean clock arrival once the tree is built, which the SDC reads from this flag.
set clock_tree_built [expr {$checkpoint ni {synth floorplan pdn global_place place}}]
read_constraints
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ROUTING LAYERS AND PARASITICS
# The netlist has no tracks yet, so the routing layers are set from the floorplan on.
if {$checkpoint ne "synth"} {
  set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
  set_global_routing_layer_adjustment M2-$route_top_layer 0.25
}
source $signal_rc_script
set_wire_rc -clock -layer $clock_layer

# ECO ROUTING
# On a routed database the router can stop at a pin that it finds no access point for (DRT-1231), on a net that the
# ECO did not touch. The wires of that cell's nets are then removed and the route is run again.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set pin [string map {\\ {}} $pin]
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set removed 0
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] ne $cell} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
    }
    if {$removed == 0} {
      error $message
    }
    utl::report "Detailed route attempt $attempt stopped at $pin, which has no access point; its nets are routed again"
  }
  error "detailed route failed after five attempts"
}

# STAGE RESULTS
proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  report_stage $stage
}

proc report_stage {stage} {
  global out_dir
  set cells 0
  set area 0.0
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr counts $tag
    }
  }
  set line [format "%-14s cells %6d  area %8.1f um2  LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%%  WNS %7.1f ps  TNS %9.1f ps" \
    $stage $cells $area \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "  WHS %s %6.1f ps  THS %8.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set summary [open $out_dir/reports/summary.txt a]
  puts $summary $line
  close $summary

  set report $out_dir/reports/$stage.rpt
  set handle [open $report w]
  puts $handle $line
  close $handle
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    -format full_clock > $out_dir/reports/${stage}_paths.rpt
}
