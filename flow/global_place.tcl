set checkpoint pdn
source flow/load.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# ROUGH PLACEMENT
# A first placement without timing gives the flop positions that order the scan chains.
global_placement -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# TIE CELLS AND PORT BUFFERS
# Each constant load gets a tie cell of its own next to it, so that no constant net spans the block.
foreach {cell pin} [list ${tie_low}_L L ${tie_high}_L H] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$cell/$pin
}
buffer_ports
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# CHECKS
# Every endpoint must be constrained and every input delayed before the design goes further.
utl::redirectStringBegin
check_setup -verbose
set problems [utl::redirectStringEnd]
if {[string trim $problems] ne ""} {
  puts $problems
  utl::error FLW 5 "check_setup found unconstrained paths"
}

save_stage global_place
