set checkpoint start
source flow/load.tcl
source flow/top_channels.tcl
source flow/eco_common.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
set prefix eco_

proc plain {name} {
  return [string map {\\ {}} $name]
}

# START CELLS
# Every cell of the released layout keeps its place. Their placement status is restored before the database is
# written. Fill comes out first and goes in again at the fill stage.
remove_fillers
set before [pin_snapshot]
set start_status [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set by_name [plain [$inst getName]] $inst
}

# CONES
set registers {}
set cells {}
set boundary [dict create]
set handle [open $out_dir/cones.tcl]
foreach line [split [read $handle] \n] {
  switch -- [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    boundary { dict set boundary [lindex $line 1] [lrange $line 2 end] }
  }
}
close $handle

# Released cells are locked, so that legalization moves only the new ones.
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus LOCKED
}

# SIBLINGS
# A new register stands beside the released register of the same role, takes its clock leaf and scan enable, and
# goes into its scan chain just ahead of it. The lost-request count follows the underrun count, its transfer copy
# the line counts' copy, and the request flag the underrun flag.
set sibling_rules {
  {^u_status_transfer\.hold\[(\d+)\]} {u_status_transfer.hold[%d]} -32
  {^u_status_transfer\.lost_count\[(\d+)\]} {u_status_transfer.underrun_count[%d]} 0
  {^u_status_transfer\.lost_requests\[(\d+)\]} {u_status_transfer.line_counts[%d]} 0
  {^u_sequencer\.lost\$} {u_sequencer.underrun} 0
}

proc find_sibling {name} {
  global sibling_rules by_name
  foreach {pattern form offset} $sibling_rules {
    if {![regexp $pattern $name -> index]} continue
    set base [expr {[info exists index] && $index ne "" ? [format $form [expr {$index + $offset}]] : $form}]
    foreach candidate [dict keys $by_name "[string map {\[ \\[ \] \\]} $base]\$*"] {
      return [dict get $by_name $candidate]
    }
  }
  utl::error FLW 21 "No released register stands for $name"
}

# NETS OF THE PATCH
# A net inside the patch is created under the prefix. A boundary net is found in the released layout, where the
# signal may have been buffered since synthesis: the copy whose driver is nearest the registers that use it is
# taken.
set new_nets [dict create]
proc patch_net {name} {
  global new_nets block prefix
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $prefix$name]
  }
  return [dict get $new_nets $name]
}

proc signal_copies {net} {
  set copies [list $net]
  set work [list $net]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next [$output getNet]
      if {[$next getSigType] ne "SIGNAL"} continue
      lappend copies $next
      lappend work $next
    }
  }
  return $copies
}

# A port keeps its single input buffer, so a port's own net is taken only where it has no buffered copy.
proc nearest_copy {net x y} {
  set copies [signal_copies $net]
  if {[llength [$net getBTerms]] > 0 && [llength $copies] > 1} {
    set copies [lrange $copies 1 end]
  }
  set best [lindex $copies 0]
  set best_distance ""
  foreach copy $copies {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [lindex [$copy getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found driver_x driver_y
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# REGISTERS
# A new register becomes a scan flop of the same drive and Vt, as the scan swap made every other. A changed
# register loses its D net, and its old cone is swept further down.
set anchors [dict create]
set changed_d_nets {}
set new_flops {}
set flops [dict create]
foreach register $registers {
  lassign $register name kind master pins
  if {$kind eq "new"} {
    set sibling [find_sibling $name]
    regsub {^DFFHQN} $master SDFH scan_master
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    lassign [$sibling getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
    [$flop findITerm QN] connect [patch_net [dict get $pins QN]]
    lappend new_flops [list $flop $sibling]
  } else {
    set flop [dict get $by_name $name]
    set old [[$flop findITerm D] getNet]
    [$flop findITerm D] disconnect
    lappend changed_d_nets $old
  }
  dict set anchors $name [$flop getLocation]
  dict set flops $name $flop
}

# Each boundary net is anchored at the mean place of the registers whose cones read it.
set readers [dict create]
foreach register $registers {
  dict set readers [lindex $register 0] {}
}
set cell_nets [dict create]
foreach cell $cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    dict lappend cell_nets $name $net
  }
}
set net_cells [dict create]
dict for {name nets} $cell_nets {
  foreach net $nets {
    dict lappend net_cells $net $name
  }
}
set register_of_d [dict create]
foreach register $registers {
  lassign $register name kind master pins
  dict set register_of_d [dict get $pins D] $name
}

# Cells reach registers through their output nets; each boundary net gets the registers reached from its loads.
proc registers_fed {net} {
  global net_cells cell_nets register_of_d cells_by_name
  set found {}
  set seen [dict create]
  set work [list $net]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    if {[dict exists $register_of_d $current]} {
      lappend found [dict get $register_of_d $current]
    }
    if {![dict exists $net_cells $current]} continue
    foreach cell [dict get $net_cells $current] {
      lappend work [dict get $cells_by_name $cell]
    }
  }
  return [lsort -unique $found]
}

# The output net of each cell, from its Liberty direction
set cells_by_name [dict create]
foreach cell $cells {
  lassign $cell name master pins
  set master_object [[ord::get_db] findMaster $master]
  foreach {pin net} $pins {
    if {[[$master_object findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set cells_by_name $name $net
    }
  }
}

set boundary_nets [dict create]
dict for {name source} $boundary {
  lassign $source kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
  } elseif {[dict exists $new_nets $name]} {
    dict set boundary_nets $name [dict get $new_nets $name]
    continue
  } else {
    set net [[[dict get $by_name $object] findITerm $pin] getNet]
  }
  set points [lmap register [registers_fed $name] {dict get $anchors $register}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set boundary_nets $name [nearest_copy $net $x $y]
}

foreach register $registers {
  lassign $register name kind master pins
  set d_net [dict get $pins D]
  if {[dict exists $boundary_nets $d_net]} {
    [[dict get $flops $name] findITerm D] connect [dict get $boundary_nets $d_net]
  } else {
    [[dict get $flops $name] findITerm D] connect [patch_net $d_net]
  }
}

# CELLS
set new_cells {}
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$name]
  foreach {pin net} $pins {
    if {[dict exists $boundary_nets $net]} {
      [$inst findITerm $pin] connect [dict get $boundary_nets $net]
    } else {
      [$inst findITerm $pin] connect [patch_net $net]
    }
  }
  lappend new_cells $inst
}
global_connect

# SWEEP
# The changed registers' old cones are removed from their D nets back, gate by gate, while a gate drives nothing.
# Nets are held by name, since one can be reached twice and be gone the second time.
set removed {}
set swept_nets [dict create]
set work [lmap net $changed_d_nets {$net getName}]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver ne ""} {
    if {[$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend work [$input getName]
        dict set swept_nets [$input getName] 1
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset swept_nets [$net getName]
  odb::dbNet_destroy $net
}

# PLACEMENT
# Each new gate starts at the mean place of the pins on its nets, with released cells and the registers fixed,
# and a few rounds of averaging pull chains of new gates between their ends. Legalization then moves only new
# cells, into the row gaps that the fill left.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $new_cells {
  dict unset placed $inst
}
for {set round 1} {$round <= 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {![dict exists $placed $other_inst]} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}

detailed_placement
check_placement -verbose

# SCAN
# A new flop goes into its sibling's chain just ahead of the sibling, so each chain grows by the new flops of its
# registers and no scan port moves.
foreach pair $new_flops {
  lassign $pair flop sibling
  set scan_in [[$sibling findITerm SI] getNet]
  [$sibling findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$sibling findITerm SI] connect [[$flop findITerm QN] getNet]
}

# REPAIR ON GLOBAL ROUTES
# The new cones were synthesized without wires, and a gate placed between the spine and the APB registers at the
# south edge drove up to 3.7 ns of slew on the first trial. The patch is therefore repaired before any detailed
# routing, while released logic is held.
set handle [open $out_dir/reports/eco_cells.txt w]
foreach inst $new_cells {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach pair $new_flops {
  lassign $pair flop sibling
  puts $handle "added [$flop getName] [[$flop getMaster] getName] sibling [$sibling getName]"
}
close $handle

set_max_transition 320 [current_design]
if {[info exists slice_early_derate]} {
  set_timing_derate -early -cell_delay $slice_early_derate [get_cells * -filter "ref_name == guillemot_slice"]
}
# Placement estimates serve here, because repair on global routes stops at released nets whose wires the global
# router leaves alone (RSZ-0074, a route tree that misses pins).
estimate_parasitics -placement
report_stage patch_placed
# Timing is repaired after routing, on extracted parasitics: placement estimates of the released nets showed hold
# misses of up to 19 ps that their real wires do not have.
hold_released [read_added]
repair_design -slew_margin 0
detailed_placement
check_placement -verbose
free_released
check_released $before [read_added]

# Cells that repair added join the list.
set added [read_added]
set handle [open $out_dir/reports/eco_cells.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![dict exists $added [$inst getName]]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName] repair"
  }
}
foreach name $removed {
  puts $handle "removed $name"
}
close $handle
utl::report "ECO patch: [llength $new_flops] flops and [llength $new_cells] gates added, [llength $removed] gates\
  removed, [dict size $new_nets] nets created"

# RESULT
# Only nets with a new, moved or lost pin lose their wires, and the ECO route takes up just those.
# The nets that lost a swept gate, and the changed registers' D nets, count too.
set unwired [unwire_changed $before]
set extra [dict keys $swept_nets]
foreach register $registers {
  lappend extra [[[dict get $flops [lindex $register 0]] findITerm D] getNet] getName]
}
foreach name [lsort -unique $extra] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}

utl::report "ECO patch: $unwired nets to route"
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
global_connect
write_db $out_dir/patch.odb
report_stage patch
