# Deliberate test fault: writes a copy of a placed database with one macro turned or one scan link cut, for
# check_floorplan.tcl to reject.
read_db $::env(ODB_IN)
set block [ord::get_db_block]

switch $::env(FAULT) {
  rotate {
    # Mirroring an SRAM turns its pins away from the logic it feeds.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} break
    }
    set orientation [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    puts "floorplan_fault: [$inst getName] turned to $orientation"
  }
  chain {
    # SI of the first scan flop is moved to the scan enable, which leaves its chain open there.
    foreach flop [$block getInsts] {
      if {[string match SDFH* [[$flop getMaster] getName]]} break
    }
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect [[$block findBTerm scan_en] getNet]
    puts "floorplan_fault: SI of [$flop getName] moved to scan_en"
  }
}

write_db $::env(ODB_OUT)
