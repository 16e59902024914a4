set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(BUILD_DIR)/$level
source flow/kit.tcl
source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

# One corner a session, because a view written with several corners loaded takes the slow clock-to-output.
foreach lib [concat [cell_libs $corner $vts] $macro_libs] {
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
read_sdc $view_sdc
source $signal_rc_script
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
