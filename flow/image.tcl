set level $::env(LEVEL)
set stage $::env(STAGE)
set out_dir $::env(BUILD_DIR)/$level
read_db $out_dir/$stage.odb

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# The offscreen view has no size of its own, so the die area is named. Cells drawn under about five pixels
# are left out, hence the fine resolution.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {max(0.1, ([lindex $area 2] - [lindex $area 0]) / 3000.0)}]
save_image -area $area -resolution $resolution $out_dir/$stage.png
