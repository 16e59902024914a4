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
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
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
# register keeps its released cone, and the read patch below goes in front of its D pin.
set anchors [dict create]
set changed_flops [dict create]
set new_flops {}
set flops [dict create]
foreach register $registers {
  lassign $register name kind master pins
  if {$kind eq "new"} {
    set sibling [find_sibling $name]
    regsub {^DFFHQN} $master SDFH scan_master
    # The database writes brackets inside a name escaped, as the released registers' names show.
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
    lassign [$sibling getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
    [$flop findITerm QN] connect [patch_net [dict get $pins QN]]
    lappend new_flops [list $flop $sibling]
  } else {
    set flop [dict get $by_name $name]
    dict set changed_flops $name $flop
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
  if {$kind ne "new"} continue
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

# SCAN ENABLE
# The new flops of one scan-enable net take it through one new buffer, so that the released net gains a single
# load: with 32 new loads on two such nets, sign-off read 324.5 ps of slew on 15 released pins (limit 320 ps).
set se_groups [dict create]
foreach pair $new_flops {
  set flop [lindex $pair 0]
  dict lappend se_groups [[$flop findITerm SE] getNet] $flop
}
set se_count 0
dict for {se_net group} $se_groups {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] ${prefix}scan_enable_$se_count]
  set buffered [odb::dbNet_create $block ${prefix}scan_enable_${se_count}_net]
  [$buffer findITerm A] connect $se_net
  [$buffer findITerm Y] connect $buffered
  foreach flop $group {
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $buffered
  }
  lappend new_cells $buffer
  incr se_count
}
global_connect

# READ PATCH
# Release 1.1 changes the next state of the read data bits 15:0 and of the error flag only for a read of offset
# 0x028, which answered with zeros and an error before:
#   sel        = capture && !apb_pwrite && apb_paddr[11:2] == 10
#   D'[i]      = D[i] || (sel && lost_requests[i])       for i = 0 to 15
#   pslverr'   = pslverr && !sel
# with capture = apb_psel && !(apb_penable && apb_reset_n), as in the slave's transfer, and D and pslverr the
# released cones' values. A write to 0x028 still gets the error, and every other offset reads as before, so these
# are the patched RTL's functions; sign-off's equivalence check against the resynthesized netlist proves it. The
# released cones keep all their loads, so no gate is left without one.
#
# Each gate goes in where the released cone ends, ahead of the buffers that carry its value to the flop: most read
# data flops stand at the south pins, 140 um from the multiplexer in the spine, and the released layout already
# buffers that distance. The new terms then stay beside the new register.
set patch_cells {}
proc patch_gate {name master pins} {
  global block prefix patch_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}read_$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend patch_cells $inst
  return $inst
}
# A net is named apart from the gate that drives it, since a netlist holds both names in one space.
proc patch_wire {name} {
  global block prefix
  return [odb::dbNet_create $block ${prefix}read_${name}_net]
}

# The input pin at which a register's cone ends: from the D pin back through buffers that drive nothing else.
proc cone_end {flop} {
  set iterm [$flop findITerm D]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
  }
  return $iterm
}

# The select, from the copies of the APB inputs nearest the given place. The APB reset is the net that
# apb_pready's output buffer copies.
proc read_select {tag x y} {
  global block
  set ::select_x $x
  set ::select_y $y
  set ready_buffer [[[[$block findBTerm apb_pready] getNet] getFirstOutput] getInst]
  set apb_reset [nearest_copy [[$ready_buffer findITerm A] getNet] $x $y]
  set access [patch_wire access_$tag]
  patch_gate access_$tag NAND2x1_ASAP7_75t_R [list A [select_port apb_penable] B $apb_reset Y $access]
  set high [patch_wire high_$tag]
  patch_gate high_$tag OR4x1_ASAP7_75t_R [list A [select_port {apb_paddr[11]}] B [select_port {apb_paddr[10]}] \
    C [select_port {apb_paddr[9]}] D [select_port {apb_paddr[8]}] Y $high]
  set low [patch_wire low_$tag]
  patch_gate low_$tag OR5x1_ASAP7_75t_R [list A [select_port {apb_paddr[7]}] B [select_port {apb_paddr[6]}] \
    C [select_port {apb_paddr[4]}] D [select_port {apb_paddr[2]}] E [select_port apb_pwrite] Y $low]
  set zeros [patch_wire zeros_$tag]
  patch_gate zeros_$tag NOR2x1_ASAP7_75t_R [list A $high B $low Y $zeros]
  set select [patch_wire select_$tag]
  patch_gate select_$tag AND5x1_ASAP7_75t_R [list A [select_port apb_psel] B $access C [select_port {apb_paddr[5]}] \
    D [select_port {apb_paddr[3]}] E $zeros Y $select]
  return $select
}
proc select_port {name} {
  global block select_x select_y
  return [nearest_copy [[$block findBTerm $name] getNet] $select_x $select_y]
}
proc place_of {iterm} {
  return [[[[$iterm getNet] getFirstOutput] getInst] getLocation]
}

proc changed_flop {pattern} {
  global changed_flops
  set found [dict filter $changed_flops key $pattern]
  if {[dict size $found] != 1} {
    utl::error FLW 22 "The read patch finds [dict size $found] registers for $pattern"
  }
  return [lindex [dict values $found] 0]
}
proc new_flop {pattern} {
  global flops
  set found [dict filter $flops key $pattern]
  if {[dict size $found] != 1} {
    utl::error FLW 23 "The read patch finds [dict size $found] new registers for $pattern"
  }
  return [lindex [dict values $found] 0]
}

# ERROR FLAG
# The select is made beside the error flag, where the APB inputs enter, since only there do all of them have
# copies: in the spine the released multiplexer reads copies of the address alone.
set end [cone_end [changed_flop "u_registers.apb_pslverr\$*"]]
lassign [place_of $end] x y
set select [read_select error $x $y]
set select_n [patch_wire select_n_error]
patch_gate select_n_error INVx1_ASAP7_75t_R [list A $select Y $select_n]
set old [$end getNet]
$end disconnect
set error [patch_wire error]
patch_gate error AND2x2_ASAP7_75t_R [list A $old B $select_n Y $error]
$end connect $error

# READ DATA
# One buffer carries the select into the spine, where two inverters share the sixteen terms, bits 0 to 7 and
# 8 to 15. The new register's flop holds its bit inverted (QN), so each term is a NOR with the inverted select.
set far [patch_wire select_far]
patch_gate select_far BUFx6f_ASAP7_75t_R [list A $select Y $far]
set select_n [list [patch_wire select_n_0] [patch_wire select_n_1]]
patch_gate select_n_0 INVx2_ASAP7_75t_R [list A $far Y [lindex $select_n 0]]
patch_gate select_n_1 INVx2_ASAP7_75t_R [list A $far Y [lindex $select_n 1]]
for {set bit 0} {$bit < 16} {incr bit} {
  set end [cone_end [changed_flop "u_registers.apb_prdata\\\[$bit\\\]\$*"]]
  set count [[[new_flop "u_status_transfer.lost_requests\\\[$bit\\\]\$*"] findITerm QN] getNet]
  set old [$end getNet]
  $end disconnect
  set term [patch_wire term_$bit]
  patch_gate term_$bit NOR2x1_ASAP7_75t_R [list A [lindex $select_n [expr {$bit / 8}]] B $count Y $term]
  set data [patch_wire data_$bit]
  patch_gate data_$bit OR2x2_ASAP7_75t_R [list A $old B $term Y $data]
  $end connect $data
}
if {[dict size $changed_flops] != 17} {
  utl::error FLW 24 "The read patch covers 17 registers, the cones list [dict size $changed_flops]"
}
lappend new_cells {*}$patch_cells
global_connect
set removed {}

# PLACEMENT
# Each new gate starts at the mean place of the pins on its nets, with released cells and the registers fixed,
# and a few rounds of averaging pull chains of new gates between their ends. On a released net only the driver
# counts, since the gate taps the signal there and the net's other loads may be far away. Legalization then
# moves only new cells, into the row gaps that the fill left.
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
      set others [$net getITerms]
      if {[dict exists $start_nets [$net getName]] && [$net getFirstOutput] ne "NULL" && [$iterm isInputSignal]} {
        set others [list [$net getFirstOutput]]
      }
      foreach other $others {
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

# Stretches of rows where released wires take two or more of the six M2 tracks are blocked while the new cells
# are legalized, within 30 um of where the averaging put them (see block_held_tracks). Allowing two held tracks
# over a new cell left three violations that the held-wiring route did not clear (Release 1.1 record).
set held_track_limit 2
set xs [lmap inst [concat $new_cells [lmap pair $new_flops {lindex $pair 0}]] {lindex [$inst getLocation] 0}]
set ys [lmap inst [concat $new_cells [lmap pair $new_flops {lindex $pair 0}]] {lindex [$inst getLocation] 1}]
set track_window [list [expr {[tcl::mathfunc::min {*}$xs] - 30000}] [expr {[tcl::mathfunc::min {*}$ys] - 30000}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 30000}] [expr {[tcl::mathfunc::max {*}$ys] + 30000}]]
set m2_pitch [[[[ord::get_db] getTech] findLayer M2] getPitch]
set blockages [block_held_tracks $held_track_limit $m2_pitch $track_window]
utl::report "ECO patch: [llength $blockages] row stretches under held M2 tracks blocked for legalization"
detailed_placement
free_blockages $blockages
check_placement -verbose

# CLOCK LEAVES
# Legalization can move a new flop well away from its sibling, and a stub from the sibling's leaf then breaks the
# clock slew limit: 66 ps against 60 at TT on one leaf of the register clock, 27 um from the flop, on the first
# layout. Once placed, each new flop therefore hangs on the leaf of the same clock, root and phase whose nearest
# register is nearest to it. A leaf is a net that drives register clock pins; it is traced up through buffers and
# inverters to its root.
proc clock_root {net} {
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm QN] ne "NULL"} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] > 0} {
    dict set leaves $net [list [clock_root $net] $sinks]
  }
}
set new_flop_set [dict create]
foreach pair $new_flops {
  dict set new_flop_set [lindex $pair 0] 1
}
set leaf_moves 0
foreach pair $new_flops {
  lassign $pair flop sibling
  set own [[$flop findITerm CLK] getNet]
  set root [lindex [dict get $leaves $own] 0]
  lassign [$flop getLocation] x y
  set best $own
  set best_distance ""
  dict for {net leaf} $leaves {
    lassign $leaf leaf_root sinks
    if {$leaf_root ne $root} continue
    foreach sink $sinks {
      if {[dict exists $new_flop_set $sink]} continue
      lassign [$sink getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best ne $own} {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $best
    incr leaf_moves
  }
}
utl::report "ECO patch: $leaf_moves new flops moved to a nearer clock leaf"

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
  puts $handle [list added [$inst getName] [[$inst getMaster] getName]]
}
foreach pair $new_flops {
  lassign $pair flop sibling
  puts $handle [list added [$flop getName] [[$flop getMaster] getName] sibling [$sibling getName]]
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
# As in the top's own ECO stage, repair keeps a slew margin and leaves out the smallest buffers.
hold_released [read_added]
set_dont_use [get_lib_cells $eco_design_dont_use]
repair_design -slew_margin $slew_margin
unset_dont_use [get_lib_cells $eco_design_dont_use]
set_dont_use [get_lib_cells $dont_use_cells]
set blockages [block_held_tracks $held_track_limit $m2_pitch $track_window]
detailed_placement
free_blockages $blockages
check_placement -verbose
free_released
check_released $before [read_added]

# Cells that repair added join the list.
set added [read_added]
set handle [open $out_dir/reports/eco_cells.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![dict exists $added [$inst getName]]} {
    puts $handle [list added [$inst getName] [[$inst getMaster] getName] repair]
  }
}
foreach name $removed {
  puts $handle [list removed $name]
}
close $handle
utl::report "ECO patch: [llength $new_flops] flops and [llength $new_cells] gates added\
  ([llength $patch_cells] of them the read patch), [llength $removed] gates removed, [dict size $new_nets] nets created"

# A new cell whose own layout has metal on M2 (the flops, among others) shorts or crowds a held wire that runs over
# that metal, and the router does not check two held shapes against each other: on trial 17k, sign-off found 5
# shorts and 4 spacing errors between new flops and released wires. Legalizing these cells off every held wire
# found no room within the legalizer's reach. The released signal nets whose M2 metal lies within one M2 pitch of
# such a cell's M2 metal are therefore routed again with the changed nets.
proc m2_boxes {inst} {
  set master [$inst getMaster]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # Rows are R0 or MX, so a box is moved, and flipped in y on an MX row.
  lassign [$inst getLocation] x y
  set height [$master getHeight]
  set placed {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] eq "MX"} {
      lappend placed [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
    } elseif {[$inst getOrient] eq "R0"} {
      lappend placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    } else {
      utl::error FLW 26 "New cell [$inst getName] stands in orientation [$inst getOrient]"
    }
  }
  return $placed
}
# The cells' M2 boxes are kept by row, so that each wire is compared with the cells of its own rows only.
set first_row [[lindex [$block getRows] 0] getBBox]
set row_y0 [$first_row yMin]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set m2_cells {}
set m2_by_row [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} continue
  set boxes [m2_boxes $inst]
  if {[llength $boxes] > 0} {
    lappend m2_cells [list $inst $boxes]
    foreach box $boxes {
      set row [expr {([lindex $box 1] - $row_y0) / $row_height}]
      for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
        dict lappend m2_by_row $r $box
      }
    }
  }
}
# Nets with a pin on a new cell are routed again anyway.
set crowded [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set on_new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_status [[$iterm getInst] getName]]} {
      set on_new 1
      break
    }
  }
  if {$on_new} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      set row [expr {([$shape yMin] - $row_y0) / $row_height}]
      if {![dict exists $m2_by_row $row]} continue
      foreach box [dict get $m2_by_row $row] {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] + $m2_pitch > $x0 && [$shape xMin] - $m2_pitch < $x1 \
            && [$shape yMax] + $m2_pitch > $y0 && [$shape yMin] - $m2_pitch < $y1} {
          dict set crowded [$net getName] $net
        }
      }
    }
  }
}
# A clock leaf, which drives register clock pins only, may be routed again like the leaves that take new flops; a
# clock net higher in the tree may not.
set freed {}
dict for {name net} $crowded {
  if {[$net getSigType] eq "CLOCK"} {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [[$iterm getMTerm] getName] ne "CLK"} {
        utl::error FLW 27 "Clock net $name, above the tree's leaves, runs over the M2 metal of a new cell"
      }
    }
  }
  lappend freed $name
}
utl::report "ECO patch: [llength $m2_cells] new cells with M2 in their layout, [llength $freed] released nets over it to route again"

# RESULT
# Only nets with a new, moved or lost pin lose their wires, and the ECO route takes up just those.
# The registers' D nets count too.
set unwired [unwire_changed $before]
set extra $freed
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
