# Deliberate test bug: writes the netlist of a database with one scan link cut, for scan_shift.sh to reject.
read_db $::env(ODB_IN)
set block [ord::get_db_block]

# SI of the first scan flop is moved to the scan enable, so its chain shifts ones from there on.
foreach flop [$block getInsts] {
  if {[string match SDFH* [[$flop getMaster] getName]]} break
}
set pin [$flop findITerm SI]
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]
puts "scan_fault: SI of [$flop getName] moved to scan_en"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
