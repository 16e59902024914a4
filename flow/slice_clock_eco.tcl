set checkpoint $::env(CLOCK_ECO_FROM)
set changes_file $::env(CLOCK_ECO_CHANGES)
set stage $::env(CLOCK_ECO_TO)
set cell_report $::env(CLOCK_ECO_REPORT)
source flow/load.tcl
set block [ord::get_db_block]
set_dont_use [get_lib_cells $dont_use_cells]

# CLOCK BUFFER CHANGES
# The changes come from flow/slice_balance.tcl, one line a buffer: name, released master, new master.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set handle [open $out_dir/reports/$changes_file]
set changes [split [string trim [read $handle]] \n]
close $handle
set changed [dict create]
foreach change $changes {
  lassign $change name master variant
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 51 "Clock ECO: $name is not a $master in the released slice"
  }
  $inst swapMaster [[ord::get_db] findMaster $variant]
  dict set changed $name 1
}
utl::report "Clock ECO: [dict size $changed] clock buffers changed"

# PLACEMENT
# Only the changed buffers may move. A larger buffer is legalized into the room that the fill left, so every other
# cell stays where it was released.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE
# A buffer that kept its size and place keeps its pins, since the threshold voltage flavours share one layout. The
# nets of every other changed buffer lose their wires and are routed by flow/eco_route.tcl with every other wire
# held. Among the held wires the tree's double spacing left shorts and end-of-line errors on the trunks (trial 20b
# of the Slice clock balance record), so a trunk routed again takes the LEF's spacing at the same width.
set report [open $out_dir/reports/$cell_report w]
set unwired [dict create]
dict for {name data} $before {
  set inst [$block findInst $name]
  lassign $data place master
  set now [[$inst getMaster] getName]
  set moved [expr {[$inst getLocation] ne $place}]
  set resized [expr {$now ne $master}]
  if {!$moved && !$resized} continue
  if {![dict exists $changed $name]} {
    utl::error FLW 52 "Clock ECO: $name changed although it is not a changed clock buffer"
  }
  puts $report [list [expr {$moved ? "moved" : "resized"}] $name $master $now]
  set same_pins [expr {!$moved && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]}]
  if {$same_pins} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts $report [list spacing_rule_removed [$net getName] [[$net getNonDefaultRule] getName]]
      $net setNonDefaultRule NULL
    }
    dict set unwired [$net getName] 1
  }
}
close $report
utl::report "Clock ECO: [dict size $unwired] nets to route"
write_db $out_dir/$stage.odb
