set checkpoint synth
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

# OUTLINE
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "guillemot_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 3 "Expected 8 slices, found [llength $slices]"
}
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]

# The outline is exactly twice as wide as high. Slice origins step by multiples of 0.432 um so that every
# copy's M5 pins land on the top's tracks, and the side margin grows until the height is a whole number
# of rows.
set side $side_margin
while {![on_grid [expr {(4 * $slice_width + 3 * $slice_channel + 2 * $side) / 2}] 0.27]} {
  set side [expr {$side + 0.432}]
}
set die_width [expr {4 * $slice_width + 3 * $slice_channel + 2 * $side}]
set die_height [expr {$die_width / 2}]
set spine [expr {$die_height - 2 * $slice_height - $north_margin - $south_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_script
utl::report [format "Die %.3f x %.3f um, spine %.3f um, side margin %.3f um" $die_width $die_height $spine $side]

# SCAN FLOPS
source flow/scan_swap.tcl

# SLICES
# Slices 2n and 2n + 1 stand in column n, counted from the west. The north row is R0 and the south row MX,
# so both rows face the spine with their ports.
set south_y $south_margin
set north_y [expr {$south_margin + $slice_height + $spine}]
foreach inst $slices {
  regexp {u_slice_(\d+)$} [$inst getName] -> index
  set x [expr {$side + ($index / 2) * ($slice_width + $slice_channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# SOURCE REGION
# The source logic is held to the west end of the spine beside its pins. The stream's 400 ps input delay leaves
# too little of the period to cross the block ahead of its first register, and the placer left it mid-spine.
set source_region [odb::dbRegion_create $block source]
$source_region setRegionType INCLUSIVE
odb::dbBox_create $source_region [expr {round($core_margin * $dbu)}] [expr {round(($south_y + $slice_height + $macro_halo) * $dbu)}] \
  [expr {round(($side + $source_width) * $dbu)}] [expr {round(($north_y - $macro_halo) * $dbu)}]
set source_group [odb::dbGroup_create $source_region source]
set source_cells 0
foreach inst [$block getInsts] {
  if {[string match u_source.* [$inst getName]]} {
    $source_group addInst $inst
    incr source_cells
  }
}
utl::report "Source region holds $source_cells cells"

# KEEPOUTS
tapcell -distance 25 -tapcell_master ${tap_cell}_L -endcap_master ${tap_cell}_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Source pins enter the west end of the spine and the panel word leaves its east end. The south edge holds
# the clock pin at its middle, below the central channel, with the register interface to its west and the
# pixel reset and scan ports to its east.
proc pin_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# The panel word has more pins than the spine is high at the common pitch, so it takes half that pitch.
proc track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

set spine_middle [expr {$south_margin + $slice_height + $spine / 2}]
foreach {pattern x pitch} [list src_* [expr {$pin_depth / 2}] $pin_pitch \
  pix_* [expr {$die_width - $pin_depth / 2}] [expr {$pin_pitch / 2}]] {
  set names [pin_names $pattern]
  set y [track [expr {$spine_middle - ([llength $names] - 1) * $pitch / 2}]]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set center_x [track [expr {$die_width / 2}]]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $center_x [expr {$pin_depth / 2}]] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
foreach {groups direction} {{clk_apb rst_apb_n apb_*} -1 {rst_pix_n scan_en test_mode scan_in* scan_out*} 1} {
  set x $center_x
  foreach group $groups {
    set x [expr {$x + $direction * 2 * $pin_pitch}]
    set names [pin_names $group]
    if {$direction < 0} {
      set names [lreverse $names]
    }
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
      set x [expr {$x + $direction * $pin_pitch}]
    }
  }
}

save_stage floorplan
