set checkpoint eco
source flow/load.tcl

# FILL
# Every gap in every row is filled, which the DRC deck needs. The placer matches the implant of the neighbours,
# so every Vt flavour in use brings its own fillers. Fill goes in after routing, so no filler can stand in the
# way of a wire.
set fillers {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_[dict get $vt_tags $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# RESULT
# The database is written before extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_verilog -remove_cells [list {*}$fillers ${tap_cell}_L] $out_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
report_stage final
report_clock_skew -digits 1
