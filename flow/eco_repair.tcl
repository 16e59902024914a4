set checkpoint patch_routed
source flow/load.tcl
source flow/top_channels.tcl
source flow/eco_common.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]

# As in the top's own ECO, pins without a transition limit of their own, slice pins among them, are held to the
# kit's default, and the slices' arcs are derated early while hold is repaired.
set_max_transition 320 [current_design]
if {[info exists slice_early_derate]} {
  set_timing_derate -early -cell_delay $slice_early_derate [get_cells * -filter "ref_name == guillemot_slice"]
}

# EXTRACTED PATCH
# The route stage extracted its result after writing it, so the database here keeps the router's patches.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/patch_routed.spef
}
report_stage patch_routed
report_clock_skew -digits 1

# REPAIR
# Extracted parasitics show what the global routes hid. A round runs only where the routed patch still misses, and
# its changed nets go to the ECO route again.
# Released cells are locked while repair legalizes, so that only the patch's cells and repair's buffers move. A
# second round frees the released logic on paths that still miss, for Vt swaps and hold buffers only.
set before [pin_snapshot]
set added [read_added]
# The patch's nets, which a repair that changes anything routes again (see below).
set patch_nets {}
set handle [open $out_dir/reports/patch_rewired.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "routed"} {
    lappend patch_nets [lindex $line 1]
  }
}
close $handle
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
if {[eco_misses]} {
  hold_released $added
  repair_patch vt_swap,sizeup,swap $patch_nets
  free_released
  check_released $before $added
}
if {[eco_misses]} {
  hold_released $added
  open_missing_paths
  repair_patch vt_swap $patch_nets
  free_released
  check_released $before $added
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
set handle [open $out_dir/reports/eco_repair_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $handle [list added [$inst getName] [[$inst getMaster] getName] repair]
  }
}
close $handle
# Where repair changed anything, the patch's own nets are routed again with the repair's, so that the route holds
# only released wires: with the patch's wires held as well, the router did not clear the new hold buffers' pins.
set unwired [unwire_changed $before]
if {$unwired > 0} {
  foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
}
utl::report "ECO repair: $unwired nets to route"

# RESULT
write_db $out_dir/repair.odb
report_stage repair
