set checkpoint floorplan
source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the top's own cells in the spine, the channels and the margins. M7 crosses the
# slices, and M8 and M9 carry the supply over the whole block to the pins on M9. The drop analysis draws each
# slice's current at the middle of every one of its M6 straps, so a VDD and VSS pair of M7 straps stands on each
# slice's centre line. At the former 10.8 um pitch the centre fell up to 5 um of M6 from the nearest pair, which
# alone cost 1.9% of the supply. The M7 pitch is therefore a whole fraction of the slice column pitch.
set block [ord::get_db_block]
set slice_center_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "guillemot_slice"} {
    set box [$inst getBBox]
    lappend slice_center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  }
}
set slice_center_x [lsort -real -unique $slice_center_x]
set column_pitch [expr {[lindex $slice_center_x 1] - [lindex $slice_center_x 0]}]
set strap_pitch [expr {$column_pitch / 15}]
set strap_width 0.544
set strap_spacing 0.192
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set pair_edge [expr {[lindex $slice_center_x 0] - $strap_width - $strap_spacing / 2}]
set strap_offset [expr {fmod($pair_edge - $core_x, $strap_pitch)}]
utl::report [format "M7 straps at a %.3f um pitch from %.3f um, pairs centred on x = %s" $strap_pitch $strap_offset \
  [join [lmap x $slice_center_x {format %.3f $x}] ", "]]

define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch [format %.3f $strap_pitch] \
  -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so their
# cuts are spread to the given pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice brings its supply on M6 straps across its whole width, and the top's M7 straps drop onto them. The
# grid takes no halo round the slices. With the 1.08 um placement halo as grid halo, pdngen cut the core grid's M5
# straps short of the spine's first row rail, and that rail's cells drew their ground along M1 and M2 alone.
define_pdn_grid -name slices -macro -cells guillemot_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
