set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(BUILD_DIR)/$level
source flow/kit.tcl
source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

# One corner a session, because a view written with several corners loaded takes the slow clock-to-output.
foreach lib [concat [cell_libs $corner $vts] $macro_libs [dict get $block_libs $corner]] {
  read_liberty $lib
}
read_db $out_dir/$abstract_source.odb

# The views are timed without the driving cell, which write_timing_model would otherwise add to every arc.
set handle [open $sdc_func]
set text [read $handle]
close $handle
set view_sdc $out_dir/views.sdc
set handle [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $handle
set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/$abstract_source.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# OBSTRUCTIONS
# The top crosses a slice on M7 only. The slice's own shapes stop short of its west, east and north edges, so
# its routing layers are obstructed over the whole outline before the abstract is written.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  for {set index 1} {$index <= [string range $route_top_layer 1 end]} {incr index} {
    odb::dbObstruction_create $block [$tech findLayer M$index] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
