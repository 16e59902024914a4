# Deliberate test bug: writes a copy of a database with 40% of its standard cells moved to SLVT, for
# check_targets.tcl to reject.
read_db $::env(ODB_IN)
set db [ord::get_db]

set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set swapped 0
foreach inst $cells {
  if {$swapped >= 0.4 * [llength $cells]} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} slvt_name]} continue
  set master [$db findMaster $slvt_name]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "slvt_fault: $swapped of [llength $cells] cells moved to SLVT"
write_db $::env(ODB_OUT)
