set checkpoint $::env(ECO_STAGE)
source flow/load.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# ECO ROUTE
# The nets to route are those without wires. The detailed router also rips up and reroutes neighbours of the new
# wiring, clock nets among them, and the stage reports how many wires it changed. Holding every other net as special
# wiring in a scratch design did not converge: 7,733 violations after the first iteration and still 4,121 after
# the third, where the same nets in the database itself reached none in nine.
set block [ord::get_db_block]

proc wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {[set op [$decoder next]] != 12} {
    if {$op == 4 || $op == 5} {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif {$op == 0} {
      lappend points [[$decoder getLayer] getName]
    }
  }
  return $points
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set before [$net getName] [wire_points [$net getWire]]
}
utl::report "ECO route: [expr {[llength [$block getNets]] - [dict size $before]}] nets without wires"

global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/congestion_$checkpoint.rpt
eco_detailed_route -output_drc $out_dir/reports/${checkpoint}_drc.rpt -output_maze $out_dir/maze.log -verbose 1
if {[check_antennas -report_file $out_dir/reports/antennas.rpt] > 0} {
  utl::error FLW 6 "Antenna violations after detailed routing, see $out_dir/reports/antennas.rpt"
}

# REWIRED NETS
set signal 0
set clock {}
dict for {name data} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_points [$net getWire]] ne $data} {
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock $name
    } else {
      incr signal
    }
  }
}
set handle [open $out_dir/reports/${checkpoint}_rewired.txt w]
puts $handle "signal nets rewired: $signal"
puts $handle "clock nets rewired: [llength $clock]"
foreach name $clock {
  puts $handle "clock $name"
}
close $handle
utl::report "ECO route: the router changed the wires of $signal signal nets and [llength $clock] clock nets that had wires"

write_db $out_dir/${checkpoint}_routed.odb
