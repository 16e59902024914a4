set level $::env(LEVEL)
set odb_file $::env(ODB)
set out_dir $::env(OUT_DIR)
source scripts/scan_trace.tcl
puts "scan_netlist: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
file mkdir $out_dir

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v
puts "scan_netlist: wrote $out_dir/$level.v"

# CHAINS
# One line a chain: scan bit, flops and inversions. At the top, a slice chain is listed as a link with the
# inversions of the top's own buffers around it.
set handle [open $out_dir/${level}_chains.txt w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
  lassign [follow [$bterm getNet]] source out_inversions
  if {[is_pin $source] && [[[$source getInst] getMaster] isBlock]} {
    set slice_chain [regsub {^scan_out\[(\d+)\]$} [[$source getMTerm] getName] {\1}]
    set pin [[$source getInst] findITerm "scan_in\[$slice_chain\]"]
    lassign [follow [$pin getNet]] input in_inversions
    if {[port_name $input] ne "scan_in\[$bit\]"} {
      error "scan_netlist: scan_in\[$bit\] does not reach [[$source getInst] getName]/scan_in\[$slice_chain\]"
    }
    puts $handle "link $bit $slice_chain [expr {$in_inversions + $out_inversions}]"
    continue
  }
  set chain [trace_chain $block $bit]
  if {[dict get $chain problem] ne ""} {
    error "scan_netlist: chain $bit [dict get $chain problem]"
  }
  puts $handle "chain $bit [llength [dict get $chain flops]] [dict get $chain inversions]"
}
close $handle
puts "scan_netlist: wrote $out_dir/${level}_chains.txt"
