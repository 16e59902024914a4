set checkpoint synth
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Width steps by 0.432 um and height by 2.16 um, so both edges fall on the site, row and M4/M5 track grids.
set core_width [snap_up $side 0.432]
set core_height [snap_up $side 2.16]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script
utl::report [format "Core %.3f x %.3f um from %.1f um2 of cells and %.1f um2 of macros at %.0f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

# SCAN FLOPS
source flow/scan_swap.tcl

# MACROS
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram_256x128 { lappend tables $inst }
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
if {[llength $banks] < 3 || [llength $tables] != 2} {
  utl::error FLW 1 "This floorplan holds two coefficient tables and three or more line banks,\
    found [llength $tables] and [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
# The fakeram pins sit 0.06 um above a multiple of 0.048 um, so the macros stand on the 0.048 um grid to put
# every pin on an M4 track. Off-track pins left the detailed router without a path to some of them.
set east_x [snap_down [expr {$core_right - $bank_width}] 0.054]
set south_y [snap_up $core_bottom 0.048]
set north_y [snap_down [expr {$core_top - $bank_height}] 0.048]
set placements [list \
  [lindex $tables 0] $core_left $south_y MY \
  [lindex $tables 1] $east_x $south_y R0 \
  [lindex $banks 0] $core_left $north_y MY \
  [lindex $banks end] $east_x $north_y R0]

# Each column holds a coefficient copy in the south corner and a line bank at the north edge, pins facing
# the middle. The other banks stand along the north edge between the columns, those west of the middle with
# pins east and the others with pins west. Each gap between them is as wide as the number of pin edges that
# face it.
set north_banks [lrange $banks 1 end-1]
set count [llength $north_banks]
set loads [lrepeat [expr {$count + 1}] 0]
lset loads 0 1
lset loads end 1
for {set index 1} {$index <= $count} {incr index} {
  if {$index <= $count / 2} {
    set gap_index $index
  } else {
    set gap_index [expr {$index - 1}]
  }
  lset loads $gap_index [expr {[lindex $loads $gap_index] + 1}]
}
set unit [expr {($east_x - $core_left - ($count + 1) * $bank_width) / [tcl::mathop::+ {*}$loads]}]
set x [expr {$core_left + $bank_width}]
for {set index 1} {$index <= $count} {incr index} {
  set x [expr {$x + [lindex $loads [expr {$index - 1}]] * $unit}]
  set orientation [expr {$index <= $count / 2 ? "MY" : "R0"}]
  lappend placements [lindex $north_banks [expr {$index - 1}]] [snap_down $x 0.054] $north_y $orientation
  set x [expr {$x + $bank_width}]
}
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# KEEPOUTS
# Rows stop short of every macro. Along each pin edge a further strip is kept free of logic by the global
# placer, so that hold buffers for the SRAM inputs can be legalized next to the pins.
tapcell -distance 25 -tapcell_master ${tap_cell}_L -endcap_master ${tap_cell}_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {inst x y orientation} $placements {
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {$orientation eq "MY"} {
    set edge [expr {[microns [$box xMax]] + $macro_halo}]
    create_blockage -soft -region [list $edge $bottom [expr {$edge + $hold_strip}] $top]
  } else {
    set edge [expr {[microns [$box xMin]] - $macro_halo}]
    create_blockage -soft -region [list [expr {$edge - $hold_strip}] $bottom $edge $top]
  }
}

# PINS
# Every port sits on the spine edge. The clock pin is at the middle, where the top's tap feeds it. The output
# word from the filter and the sequencing and configuration for the phase generator stand west of it, the
# fill data for the banks and the coefficient load east of it, so both halves carry about as many pins.
set center_x [expr {0.012 + [snap_down [expr {$die_width / 2 - 0.012}] 0.048]}]
set west_groups {out_* seq_* cfg_* scan_in*}
set east_groups {rst_pix_n fill_* coef_* {scan_en test_mode scan_out*}}
place_pin -pin_name $clock_port -layer $pin_layer -location [list $center_x [expr {$pin_depth / 2}]] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
foreach {groups direction} [list $west_groups -1 $east_groups 1] {
  set x $center_x
  foreach group $groups {
    set x [expr {$x + $direction * 4 * $pin_pitch}]
    set names {}
    foreach port [get_ports $group] {
      lappend names [get_full_name $port]
    }
    set names [lsort -dictionary $names]
    if {$direction < 0} {
      set names [lreverse $names]
    }
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
      set x [expr {$x + $direction * $pin_pitch}]
    }
  }
  utl::report [format "Pins reach x = %.3f um" $x]
}

save_stage floorplan
