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
# Every cell placed so far, the patch's too, is locked while repair legalizes, so that only repair's buffers move:
# the patch's wires are held from here on. A second round frees the released logic on paths that still miss, for Vt
# swaps and hold buffers only.
set before [pin_snapshot]
set added [read_added]
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
if {[eco_misses]} {
  hold_released $added
  repair_patch vt_swap,sizeup,swap
  free_released
  check_released $before $added
}
if {[eco_misses]} {
  hold_released $added
  open_missing_paths
  repair_patch vt_swap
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
# Only the nets that repair changed are routed again. (With the held wiring as special nets, the patch's own nets
# had to go round again too, or the router did not clear the new hold buffers' pins; held as regular wiring, it
# sees them.)
set unwired [unwire_changed $before]
utl::report "ECO repair: $unwired nets to route"

# RESULT
write_db $out_dir/repair.odb
report_stage repair
