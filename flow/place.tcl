set checkpoint global_place
source flow/load.tcl
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Legalization moves the cells that repair placed, so a second short pass takes back what it cost.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage place
