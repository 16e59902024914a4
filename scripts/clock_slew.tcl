set level $::env(LEVEL)
set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
set limit $::env(LIMIT)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set ::env(BUILD_DIR) $build_dir
source flow/kit.tcl
source flow/$level.cfg.tcl
suppress_message STA 1140
suppress_message STA 1212

# LIBRARIES AND LAYOUT
foreach lib [concat [cell_libs $corner $vts] $macro_libs [dict get $block_libs $corner]] {
  read_liberty $lib
}
read_db $build_dir/$level/$stage.odb
set spef $build_dir/$level/$stage.spef
if {[file exists $spef]} {
  puts "clock_slew: $level $stage, $mode, $corner, parasitics from $spef"
  read_spef $spef
} else {
  puts "clock_slew: $level $stage, $mode, $corner, parasitics estimated from placement"
  source $signal_rc_script
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_sdc $constraints_dir/$design.$mode.sdc
set_propagated_clock [all_clocks]

# CLOCK TREE PINS
# Every pin that carries a clock counts: buffer and gate pins, mux pins and the register and SRAM clock pins.
set worst 0.0
set worst_pin ""
set pins 0
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
if {$pins == 0} {
  error "clock_slew: no clock pins found in $level $stage"
}
puts [format "clock_slew: %s %s %s: %d clock pins, worst %.1f ps at %s, %d over %.1f ps" \
  $level $mode $corner $pins $worst $worst_pin $over $limit]
if {$over} {
  exit 1
}
