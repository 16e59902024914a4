set checkpoint floorplan
source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the top's own cells in the spine, the channels and the margins. M7 crosses the
# slices, and M8 and M9 carry the supply over the whole block to the pins on M9. Each slice draws its 50 mW near
# its middle in the drop analysis, and at a 21.6 um pitch the M8 runs from the nearest M9 strap to that point
# cost 2.7% of the supply, so M8 and M9 stand at half that pitch.
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.16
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
# Each slice brings its supply on M6 straps across its whole width, and the top's M7 straps drop onto them.
define_pdn_grid -name slices -macro -cells guillemot_slice -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
