# HELD-WIRING ROUTE OF AN ECO
# The detailed router rips up and reroutes neighbours of the wires it is asked for, clock trunks among them, and
# neither fixed wire types nor dont_touch stop it. The nets to route are therefore routed in a scratch design read
# from the patched database's DEF, in which the router has guides for those nets only and leaves every other
# net's wiring as it is. flow/eco_route.tcl then copies the new wiring into the database and shows that no other
# wire has moved.
#
# In: ECO_HELD_DEF (the patched design). Out: ECO_ROUTED_DEF (the scratch design after routing, with the routed
# nets' wiring) and the router's DRC report beside it.
set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
source flow/kit.tcl
source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat [cell_lefs $vts] $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]

# HELD WIRING
# Every other routed net keeps its wiring as it is. While the global router runs, those nets are marked special, so
# that it makes guides for the nets to route alone; the detailed router, which works only on nets with guides,
# then sees the held wiring as regular wiring and applies every rule to it. Held as special wiring instead, the
# wiring was not checked by the router for corner spacing and end of line, and sign-off found 69 such errors
# between held and new wires (Release 1.1 record, trial 17l). The comparison in flow/eco_route.tcl shows that no
# held net changed.
set held_nets {}
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend to_route [$net getName]
    }
    continue
  }
  lappend held_nets $net
  $net setSpecial
}
utl::report "ECO held route: [llength $held_nets] nets held, [llength $to_route] nets to route"
if {[llength $to_route] == 0} {
  utl::error FLW 30 "ECO held route: no net to route"
}

# ROUTE
# The layers and the global router's adjustment are the top's own.
set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
set_global_routing_layer_adjustment M2-$route_top_layer 0.25
set report_dir [file dirname $::env(ECO_ROUTED_DEF)]
global_route -congestion_iterations 50 -congestion_report_file $report_dir/held_congestion.rpt
foreach net $held_nets {
  $net clearSpecial
}
# The release's own clock nets break their non-default spacing against the supply rails in places (sign-off holds
# such nets to the LEF's spacing), which no route of the changed nets can mend, so the router stops after three
# iterations; flow/eco_route.tcl accepts only violations that touch no routed net and no new cell. Changed clock
# nets of their own non-default rule need more iterations among the held wires.
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 3}]
detailed_route -output_drc $report_dir/held_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1

set unrouted {}
foreach name $to_route {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 31 "ECO held route: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}
write_def $::env(ECO_ROUTED_DEF)
set handle [open $::env(ECO_ROUTED_DEF).nets w]
puts $handle [join $to_route \n]
close $handle
utl::report "ECO held route: [llength $to_route] nets routed"
