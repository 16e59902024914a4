# The ECO route's wiring copy and its comparison (flow/eco_wires.tcl), on the released top. Every fifth signal net
# and every clock net lose their wires and get them again from the released DEF; the comparison must then find no
# net changed. One net is then written with a point moved by one grid step, and the comparison must name that net
# and no other. ODB_IN and DEF_IN are the released top's database and its DEF, OUT_DIR the working folder.
read_db $::env(ODB_IN)
source flow/eco_wires.tcl
set block [ord::get_db_block]
set released [def_net_routes $::env(DEF_IN)]

set replayed {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr count
  if {$count % 5 != 0 && [$net getSigType] ne "CLOCK"} continue
  odb::dbWire_destroy [$net getWire]
  encode_paths $net [def_paths [dict get $released [$net getName]]]
  lappend replayed [$net getName]
}
write_def $::env(OUT_DIR)/wires_copy.def
set wrong [compare_routes [def_net_routes $::env(OUT_DIR)/wires_copy.def] $released $released $replayed]
puts "eco_wires: [llength $replayed] nets copied, [llength $wrong] differ"
if {[llength $wrong] > 0} {
  utl::error FLW 50 "eco_wires: the copy changed [llength $wrong] nets: [lrange $wrong 0 9]"
}

# FAULT
set victim [lindex $replayed 0]
set words [dict get $released $victim]
set at [lsearch -exact $words (]
set moved [lreplace $words [expr {$at + 1}] [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] + 36}]]
set net [$block findNet $victim]
odb::dbWire_destroy [$net getWire]
encode_paths $net [def_paths $moved]
write_def $::env(OUT_DIR)/wires_fault.def
set wrong [compare_routes [def_net_routes $::env(OUT_DIR)/wires_fault.def] $released $released $replayed]
puts "eco_wires: with a moved point on $victim, the comparison names: $wrong"
if {$wrong ne [list $victim]} {
  utl::error FLW 51 "eco_wires: the comparison missed the moved point"
}
puts "eco_wires: PASS"
