# The ECO route's wiring copy and its comparison (flow/eco_wires.tcl), on the released top. Every fifth signal net
# and every clock net lose their wires and get them again from the released DEF; the comparison must then find no
# net changed. One net is then written with a point moved by one grid step, and the comparison must name that net
# and no other; one loses a router's patch, which the comparison with the start must name; and the search for
# patches that the router added to held nets must find one and stop on other changes. ODB_IN and DEF_IN are the released top's database and its DEF, OUT_DIR the working folder.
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
odb::dbWire_destroy [$net getWire]
encode_paths $net [def_paths $words]
# A net that lost a router's patch (a RECT), as extraction leaves the database, must be named by the comparison
# with the start, and a net listed as routed must not.
set victim ""
dict for {name words} $released {
  set at [lsearch -exact $words RECT]
  if {$at >= 6 && [lindex $words [expr {$at - 6}]] eq "NEW" && [lsearch -exact $replayed $name] < 0} {
    set victim $name
    break
  }
}
set words [dict get $released $victim]
set at [lsearch -exact $words RECT]
set cut [lreplace $words [expr {$at - 6}] [expr {$at + 6}]]
set net [$block findNet $victim]
odb::dbWire_destroy [$net getWire]
encode_paths $net [def_paths $cut]
write_def $::env(OUT_DIR)/wires_patch.def
set result [def_net_routes $::env(OUT_DIR)/wires_patch.def]
set changed [changed_since $released $result {}]
puts "eco_wires: with a patch taken from $victim, the comparison with the start names: $changed"
if {$changed ne [list $victim]} {
  utl::error FLW 52 "eco_wires: the comparison with the start missed the lost patch"
}
if {[llength [changed_since $released $result [list $victim]]] != 0} {
  utl::error FLW 53 "eco_wires: the comparison with the start named a net listed as routed"
}

# A held net that the router patched in the scratch design must be found, with the patch as the only addition; a
# held net reordered, or with its taper flags lost, must not count as patched; a held net that lost a path or
# gained a segment must stop the stage.
set before [def_paths $cut]
set after [def_paths $words]
set extra [added_patches $victim $before $after]
puts "eco_wires: patches found on $victim: $extra"
if {[llength $extra] != 1 || [lindex $extra 0 1 1 0] ne "rect"} {
  utl::error FLW 54 "eco_wires: the patch on $victim was not found"
}
set plain [lmap path [lreverse $before] {lreplace $path 2 2 0}]
if {[llength [added_patches $victim $before $plain]] != 0} {
  utl::error FLW 55 "eco_wires: a reordered net counted as patched"
}
puts "eco_wires: a lost path must stop the stage (error FLW-0048 expected)"
if {![catch {added_patches $victim $before [lrange $after 1 end]} message] || $message ne "FLW-0048"} {
  utl::error FLW 56 "eco_wires: a held net that lost a path was not stopped"
}
puts "eco_wires: a gained segment must stop the stage (error FLW-0049 expected)"
set segment [list M4 [list [list point 0 0] [list point 360 0]] 0]
if {![catch {added_patches $victim $before [concat $after [list $segment]]} message]
    || $message ne "FLW-0049"} {
  utl::error FLW 57 "eco_wires: a held net that gained a segment was not stopped"
}
puts "eco_wires: PASS"
