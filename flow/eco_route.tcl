set checkpoint $::env(ECO_STAGE)
source flow/load.tcl
source flow/eco_wires.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# ECO ROUTE
# The nets to route are those without wires: the nets whose pins changed, which the patch and repair stages
# unwired. The detailed router, run in the database, also rips up and reroutes their neighbours, clock trunks among
# them (trial 17b of the Release 1.1 record: 46 of 534 clock nets), so these nets are routed in a scratch design in
# which every other net keeps its wiring and gets no guides (flow/eco_held_route.tcl). Their wiring is then copied
# into the database, and the DEF of the result is compared with both inputs: a routed net must carry the scratch
# design's wiring, and every other net its wiring from before.
source flow/eco_common.tcl
set added [read_added]
set block [ord::get_db_block]
set stage_dir $out_dir/eco_route_$checkpoint
file delete -force $stage_dir
file mkdir $stage_dir

proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

set to_route [unwired_nets $block]
utl::report "ECO route: [llength $to_route] nets without wires"
if {[llength $to_route] == 0} {
  set handle [open $out_dir/reports/${checkpoint}_rewired.txt w]
  puts $handle "nets routed: 0"
  close $handle
  write_db $out_dir/${checkpoint}_routed.odb
  return
}

# ROUNDS
# Where a new wire meets a held one at a corner or an end of line, the router can move only the new wire, and
# where that does not serve it mends the place with a patch on the held net, in the scratch design only. Left out
# of the database, two such corners failed sign-off's routing check (run 18 of the Release 1.1 record); copied in,
# one patch broke the end-of-line rule against a supply rail (trial 18a). A held net that the router patched is
# therefore unwired and routed again in a further round, with every wire of the rounds before held, until no held
# net gets a patch. Each round's router report may list only violations that touch no net routed in this stage and
# no new cell: those are the release's own clock nets against their non-default spacing, which sign-off holds to
# the LEF's spacing.
set all_routed {}
set rerouted {}
set is_routed [dict create]
set max_rounds 3
for {set round 1} {1} {incr round} {
  set round_dir $stage_dir/round$round
  file mkdir $round_dir
  write_def $round_dir/held.def
  set ::env(ECO_HELD_DEF) $round_dir/held.def
  set ::env(ECO_ROUTED_DEF) $round_dir/routed.def
  if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) -log $round_dir/held_route.log \
        flow/eco_held_route.tcl >& $round_dir/held_route.out} message]} {
    utl::error FLW 32 "The held-wiring route failed, see $round_dir/held_route.log: $message"
  }
  set handle [open $round_dir/routed.def.nets]
  set routed_names [split [string trim [read $handle]] \n]
  close $handle
  if {[lsort $routed_names] ne [lsort $to_route]} {
    utl::error FLW 34 "The scratch design routed other nets than the database lacks wires for"
  }
  set in_round [dict create]
  foreach name $routed_names {
    dict set is_routed $name 1
    dict set in_round $name 1
  }
  lappend all_routed {*}$routed_names

  set handle [open $round_dir/held_route_drc.rpt]
  set report [read $handle]
  close $handle
  set ours 0
  set theirs 0
  set violators [dict create]
  set blockers [dict create]
  foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
    set touches 0
    set held {}
    foreach source [regexp -all -inline {\S+} $sources] {
      set net_name [string range $source 4 end]
      if {[string match net:* $source] && [dict exists $is_routed $net_name]} {
        set touches 1
        if {[dict exists $in_round $net_name]} {
          dict set violators $net_name 1
        }
      } elseif {[string match net:* $source] && ![dict exists $is_routed $net_name]} {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend held $net_name
        }
      }
      if {[string match inst:* $source] && [dict exists $added [string range $source 5 end]]} {
        set touches 1
      }
    }
    if {$touches} {
      incr ours
      foreach name $held {
        dict set blockers $name 1
      }
    } else {
      incr theirs
    }
  }
  utl::report "ECO route, round $round: [llength $routed_names] nets routed; the router's report lists $ours\
    violations on this stage's nets and $theirs among released nets"

  # A new wire that the router could not part from a held one is left out, and both nets are routed in the next
  # round, with every other wire held; a released net routed so is listed. Violations against supply rails or
  # cells alone stop the stage.
  if {$ours > 0 && ([dict size $blockers] == 0 || $round == $max_rounds)} {
    utl::error FLW 33 "The held-wiring route left $ours violations on the changed nets, see $round_dir/held_route_drc.rpt"
  }
  set kept {}
  foreach name $routed_names {
    if {![dict exists $violators $name]} {
      lappend kept $name
    }
  }

  # WIRING INTO THE DATABASE
  set routed [def_net_routes $round_dir/routed.def]
  foreach name $kept {
    encode_paths [$block findNet $name] [def_paths [dict get $routed $name]]
  }

  # CHECK
  # The patches on held nets are not copied, so every held net keeps its wiring here.
  write_def $round_dir/result.def
  set result [def_net_routes $round_dir/result.def]
  set before [def_net_routes $round_dir/held.def]
  set wrong [compare_routes $result $before $routed $kept]
  if {[llength $wrong] > 0} {
    utl::error FLW 35 "ECO route: [llength $wrong] nets differ from their intended wiring: [lrange $wrong 0 9]"
  }

  # PATCHED HELD NETS
  set patched {}
  dict for {name words} $before {
    if {[dict exists $in_round $name]} continue
    if {![dict exists $routed $name]} {
      utl::error FLW 38 "ECO route: the scratch design lacks net $name"
    }
    if {[dict get $routed $name] eq $words} continue
    if {[llength [added_patches $name [def_paths $words] [def_paths [dict get $routed $name]]]] > 0} {
      lappend patched $name
    }
  }
  utl::report "ECO route, round $round: the router patched [llength $patched] held nets: $patched"
  foreach name [dict keys $blockers] {
    if {$name ni $patched} {
      lappend patched $name
    }
  }
  if {[llength $patched] == 0 && [dict size $violators] == 0} break
  if {$round == $max_rounds} {
    utl::error FLW 37 "ECO route: the router still patched [llength $patched] held nets in round $round: $patched"
  }
  foreach name $patched {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    lappend rerouted [list $name $round]
  }
  utl::report "ECO route, round $round: [dict size $violators] new nets and [llength $patched] held nets go to the next round"
  set to_route [lsort [concat $patched [dict keys $violators]]]
}

# Every net that no ECO stage has routed must also carry its wiring from release 1.0's final DEF, so that a stage
# in between cannot have changed it unseen (extraction, for one, drops the router's patches from the database).
# The earlier stages are named in ECO_EARLIER_STAGES; release 1.1's top has one, the patch.
set ecos $all_routed
if {[info exists ::env(ECO_EARLIER_STAGES)]} {
  set earlier $::env(ECO_EARLIER_STAGES)
} else {
  set earlier [expr {$checkpoint ne "patch" && [file exists $out_dir/reports/patch_rewired.txt] ? "patch" : ""}]
}
foreach stage $earlier {
  if {![file exists $out_dir/reports/${stage}_rewired.txt]} {
    utl::error FLW 39 "ECO route: the earlier stage $stage left no $out_dir/reports/${stage}_rewired.txt"
  }
  set handle [open $out_dir/reports/${stage}_rewired.txt]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "routed"} {
      lappend ecos [lindex $line 1]
    }
  }
  close $handle
}
set changed [changed_since [def_net_routes $::env(ECO_START_DEF)] $result $ecos]
if {[llength $changed] > 0} {
  utl::error FLW 36 "ECO route: [llength $changed] nets that no ECO stage routed differ from release 1.0: [lrange $changed 0 9]"
}
if {[check_antennas -report_file $out_dir/reports/antennas.rpt] > 0} {
  utl::error FLW 6 "Antenna violations after detailed routing, see $out_dir/reports/antennas.rpt"
}
set handle [open $out_dir/reports/${checkpoint}_rewired.txt w]
puts $handle "nets routed: [llength $all_routed]"
puts $handle "routing rounds: $round"
puts $handle "released nets routed again because the router patched them or could not part them from new wiring: [llength $rerouted]"
puts $handle "other nets whose wiring changed: 0 (compared in DEF with the wiring before each round)"
foreach name [lsort $all_routed] {
  puts $handle [list routed $name]
}
foreach item $rerouted {
  puts $handle [list patched_and_routed_again {*}$item]
}
close $handle
utl::report "ECO route: [llength $all_routed] nets routed, rounds: $round; every other net's wiring unchanged"

write_db $out_dir/${checkpoint}_routed.odb

# Parasitics for the next stage are extracted only after the database is written, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${checkpoint}_routed.spef
