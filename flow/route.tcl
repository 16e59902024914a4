set checkpoint cts
source flow/load.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage global_repair

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/maze.log -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules and the kit has no diode cell, so there is nothing to repair.
# The check still runs and stops the stage if that ever changes.
if {[check_antennas -report_file $out_dir/reports/antennas.rpt] > 0} {
  utl::error FLW 6 "Antenna violations after detailed routing, see $out_dir/reports/antennas.rpt"
}

# RESULT
# The database is written before extraction, which drops the router's patches.
write_db $out_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/route.spef
}
report_stage route
report_clock_skew -digits 1
