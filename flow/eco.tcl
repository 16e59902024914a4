# A second round reads the first one's routed result, because a net rerouted around a slice can come out longer
# than its first route.
set checkpoint [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set eco_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
source flow/load.tcl
set eco_slew_margin [expr {[info exists slew_margin] ? $slew_margin : 0}]
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$checkpoint.spef
}
report_stage ${checkpoint}_extracted

# HARDENED BLOCKS
# A block's view carries its own clock tree in every arc, and flat timing read hold into the top 7 ps worse than
# the view did. Early delays through the blocks are derated further, so that hold repair pads those paths.
if {[info exists block_early_derate]} {
  set blocks [get_cells * -filter "ref_name == guillemot_slice"]
  if {[llength $blocks] > 0} {
    set_timing_derate -early -cell_delay $block_early_derate $blocks
  }
}

# PORT REGISTER LEAVES
# A port register whose clock arrives well after the port registers' mean gets the strongest clock buffer as its
# leaf, because sign-off holds them to 5% of the period about that mean at SS.
if {[info exists port_leaf_spread]} {
  set port_pins {}
  foreach path [find_timing_paths -from [get_ports $early_hold_ports] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend port_pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [get_ports $port_leaf_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend port_pins [get_property $path startpoint]
  }
  set arrivals [dict create]
  foreach pin $port_pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 0} continue
    dict set arrivals [get_full_name $cell] [list [get_property $clock_pin arrival_max_rise] $cell]
  }
  set sum 0.0
  dict for {name data} $arrivals {
    set sum [expr {$sum + [lindex $data 0]}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set upsized [dict create]
  dict for {name data} $arrivals {
    lassign $data arrival cell
    if {$arrival - $mean < $port_leaf_spread} continue
    set leaf [[[[[sta::sta_to_db_inst $cell] findITerm CLK] getNet] getFirstOutput] getInst]
    if {[[$leaf getMaster] getName] ne $clock_root_buffer && ![dict exists $upsized [$leaf getName]]} {
      $leaf swapMaster [[ord::get_db] findMaster $clock_root_buffer]
      dict set upsized [$leaf getName] 1
    }
  }
  utl::report [format "Port registers: %d, mean clock arrival %.1f ps, %d leaves upsized" [dict size $arrivals] \
    $mean [dict size $upsized]]
}

# REPAIR
# Extracted parasitics show the last few misses that the global routes hid. Setup is mended by Vt swaps and
# sizing only, because rebuffering on the routes of an incremental start stops on route trees that miss pins
# (RSZ-0074) or crashes.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap,sizeup,swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Every net of a new, resized or moved cell loses its wires, so that the router takes it up again.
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
utl::report "ECO: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$eco_stage.rpt

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/${eco_stage}_drc.rpt -output_maze $out_dir/maze.log -verbose 1
if {[check_antennas -report_file $out_dir/reports/antennas.rpt] > 0} {
  utl::error FLW 6 "Antenna violations after detailed routing, see $out_dir/reports/antennas.rpt"
}

# RESULT
write_db $out_dir/$eco_stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$eco_stage.spef
}
report_stage $eco_stage
report_clock_skew -digits 1
