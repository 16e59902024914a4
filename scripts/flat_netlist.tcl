set checkpoint $::env(STAGE)
set flat_dir $::env(FLAT_DIR)
source flow/load.tcl
puts "flat_netlist: level $level, database $out_dir/$checkpoint.odb, writing $flat_dir/$level.v and ${level}_CORNER.spef"
file mkdir $flat_dir
set block [ord::get_db_block]

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
      || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flat_dir/$level.v

# PARASITICS
# The flow's own extraction of the stage is taken where it exists. Otherwise a routed database is extracted
# with the platform's rules, and a placed one gets the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $out_dir/$checkpoint.spef]} {
  foreach corner {slow fast} {
    file copy -force $out_dir/$checkpoint.spef $flat_dir/${level}_$corner.spef
  }
  puts "flat_netlist: $level parasitics from $out_dir/$checkpoint.spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flat_dir/${level}_slow.spef
  file copy -force $flat_dir/${level}_slow.spef $flat_dir/${level}_fast.spef
  puts "flat_netlist: $level extracted, one set of parasitics for both corners"
} else {
  estimate_parasitics -placement -spef_file $flat_dir/$level.spef
  puts "flat_netlist: $level estimated from placement"
}
