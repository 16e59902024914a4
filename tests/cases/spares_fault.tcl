# Deliberate test fault: writes a copy of a database with one planned spare taken out and one input of another
# left open, for check_spares.tcl to reject.
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set spares {}
set handle [open $::env(SPARE_LIST)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "spare"} {
    lappend spares [lindex $line 1]
  }
}
close $handle
if {[llength $spares] < 2} {
  utl::error CHK 1 "$::env(SPARE_LIST) lists fewer than two spares"
}

set removed [$block findInst [lindex $spares 0]]
if {$removed eq "NULL"} {
  utl::error CHK 2 "[lindex $spares 0] is not in $::env(ODB_IN)"
}
odb::dbInst_destroy $removed
puts "spares_fault: [lindex $spares 0] removed"

set inst [$block findInst [lindex $spares 1]]
if {$inst eq "NULL"} {
  utl::error CHK 3 "[lindex $spares 1] is not in $::env(ODB_IN)"
}
foreach iterm [$inst getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} break
}
$iterm disconnect
puts "spares_fault: [lindex $spares 1]/[[$iterm getMTerm] getName] disconnected"

write_db $::env(ODB_OUT)
