# HELD-WIRING ROUTE OF AN ECO
# The detailed router rips up and reroutes neighbours of the wires it is asked for, clock trunks among them, and
# neither fixed wire types nor dont_touch stop it. The nets to route are therefore routed in a scratch design read
# from the patched database's DEF, in which every other routed net's wiring has been made special wiring of the
# same shapes, so that the router sees it as fixed metal. flow/eco_route.tcl then copies the new wiring into the
# database, where no other wire has moved.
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
source flow/eco_wires.tcl
set tech [[ord::get_db] getTech]
# The path iterator leaves out the router's patches (RECT), which the DEF gives relative to the point before them.
set def_routes [def_net_routes $::env(ECO_HELD_DEF)]

# HELD WIRING
# Each routed signal or clock net becomes a special net whose segments, vias and patches are special boxes of the
# same size. Without the patches, the router placed new wires against them unseen, and sign-off's routing check
# found 21 shorts and 82 spacing errors (Release 1.1 record, trial 17k).
set held 0
set patches 0
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend to_route [$net getName]
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        } else {
          odb::dbSBox_create $special $via $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach path [def_paths [dict get $def_routes [$net getName]]] {
    lassign $path layer_name ops
    set layer [$tech findLayer $layer_name]
    foreach op $ops {
      switch -- [lindex $op 0] {
        point {
          lassign [lrange $op 1 2] x y
        }
        rect {
          lassign [lrange $op 1 end] dx1 dy1 dx2 dy2
          odb::dbSBox_create $special $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
            [expr {$y + $dy2}] NONE
          incr patches
        }
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "ECO held route: $held nets held as special wiring with $patches patches, [llength $to_route] nets to route"
if {[llength $to_route] == 0} {
  utl::error FLW 30 "ECO held route: no net to route"
}

# ROUTE
# The layers and the global router's adjustment are the top's own.
set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
set_global_routing_layer_adjustment M2-$route_top_layer 0.25
set report_dir [file dirname $::env(ECO_ROUTED_DEF)]
global_route -congestion_iterations 50 -congestion_report_file $report_dir/held_congestion.rpt
detailed_route -output_drc $report_dir/held_route_drc.rpt -drc_report_iter_step 1 -verbose 1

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
