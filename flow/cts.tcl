set checkpoint place
source flow/load.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]

# TREE
source flow/${level}_tree.tcl

# PLACEMENT
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out_dir/reports/cts_latency.rpt

# TIMING REPAIR
# The port delays count from the mean clock arrival, which the SDC only finds once the tree exists.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew -digits 1

save_stage cts
