set checkpoint route
source flow/load.tcl
set eco_slew_margin [expr {[info exists slew_margin] ? $slew_margin : 0}]
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
report_stage route_extracted

# SNAPSHOT
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Extracted parasitics show the last few misses that the global routes hid. Setup is mended by Vt swaps and
# sizing only, because rebuffering on the routes of an incremental start stops on route trees that miss pins
# (RSZ-0074) or crashes.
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
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -output_maze $out_dir/maze.log -verbose 1
if {[check_antennas -report_file $out_dir/reports/antennas.rpt] > 0} {
  utl::error FLW 6 "Antenna violations after detailed routing, see $out_dir/reports/antennas.rpt"
}

# RESULT
write_db $out_dir/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}
report_stage eco
report_clock_skew -digits 1
