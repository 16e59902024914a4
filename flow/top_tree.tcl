set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Place a clock buffer at x, y (um), driven from net, and return the net that it drives.
proc clock_buffer {name master x y net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# SINKS
set slice_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set slice_pins [$inst getName] $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}

# TAPS
# Slices 2n and 2n + 1 face each other across the spine in column n. Tap n stands in the spine midway between
# their clock pins.
set tap_x {}
set tap_y {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[dict get $slice_pins u_slice_[expr {2 * $column}]] getAvgXY] found north_x north_y
  lassign [[dict get $slice_pins u_slice_[expr {2 * $column + 1}]] getAvgXY] found south_x south_y
  lappend tap_x [microns $north_x]
  lappend tap_y [microns [expr {($north_y + $south_y) / 2}]]
}
set spine_y [lindex $tap_y 0]

# TRUNK
# The trunk runs from the clock pin up the central channel to a hub in the spine.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set trunk_x [microns [$pin_box xMin]]
set net [clock_buffer trunk_0 $trunk_buffer $trunk_x 2.0 $clock_net]
set net [clock_buffer trunk_1 $trunk_buffer $trunk_x [expr {$spine_y / 2}] $net]
set hub_net [clock_buffer hub $trunk_buffer $trunk_x $spine_y $net]

# H-TREE
# The hub drives a west and an east branch, and each branch the two taps on its side. Every tap drives the
# clock pins of its two slices.
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set west_net [clock_buffer branch_west $trunk_buffer $west_x $spine_y \
  [clock_buffer hub_west $trunk_buffer [expr {$trunk_x - 1.0}] $spine_y $hub_net]]
set east_net [clock_buffer branch_east $trunk_buffer $east_x $spine_y \
  [clock_buffer hub_east $trunk_buffer [expr {$trunk_x + 1.0}] $spine_y $hub_net]]
set hub_west_buffer [[$block findInst clkbuf_hub_west] findITerm Y]
set hub_east_buffer [[$block findInst clkbuf_hub_east] findITerm Y]
set branch_nets [list $west_net $west_net $east_net $east_net]
for {set column 0} {$column < 4} {incr column} {
  set net [clock_buffer tap_$column $tap_buffer [lindex $tap_x $column] $spine_y [lindex $branch_nets $column]]
  foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    [dict get $slice_pins u_slice_$index] connect $net
  }
}

# REGISTER BRANCHES
# Top registers join the tap of their column, on a branch of their own that starts beside the tap. The inner
# columns hold the most registers and the deepest branches, so theirs are fed from the hub's wire, which passes
# their taps on its way out, and not from the branch buffer. Each clock gate gets a branch from the hub, which
# stands next to the gates.
set register_nets {}
set group_roots {}
set feed_nets [list $west_net [$hub_west_buffer getNet] [$hub_east_buffer getNet] $east_net]
for {set column 0} {$column < 4} {incr column} {
  set feed [lindex $feed_nets $column]
  set net [clock_buffer registers_$column $tap_buffer [expr {[lindex $tap_x $column] + 1.0}] $spine_y $feed]
  lappend register_nets $net
  dict set group_roots registers_$column [list $feed clkbuf_registers_$column/A $net]
}

# Registers south of the spine (reset synchronizers and status transfer by the south pins) get a branch of their
# own from the hub, with its root at their centre. On a column's branch they hung on a 140 um wire. Fed from the
# first trunk segment, they shared only that segment with the slices, so the 5% derate counted on 500 ps of clock
# path and the flat skew between them and the slices' registers read 118 ps at SS.
set south_edge [expr {[lindex $tap_y 0] - 7.0}]
set south_pins {}
set south_x 0.0
set south_y 0.0
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  if {[microns $y] < $south_edge} {
    lappend south_pins $iterm
    set south_x [expr {$south_x + [microns $x]}]
    set south_y [expr {$south_y + [microns $y]}]
  }
}
if {[llength $south_pins] > 0} {
  set net [clock_buffer registers_south $tap_buffer [expr {$south_x / [llength $south_pins]}] \
    [expr {$south_y / [llength $south_pins]}] $hub_net]
  lappend register_nets $net
  dict set group_roots registers_south [list $hub_net clkbuf_registers_south/A $net]
  foreach iterm $south_pins {
    $iterm connect $net
  }
}
foreach iterm $register_pins {
  if {[$iterm getNet] ne "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs([microns $x] - [lindex $tap_x $column]) < abs([microns $x] - [lindex $tap_x $best])} {
      set best $column
    }
  }
  $iterm connect [lindex $register_nets $best]
}

set gated_nets {}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set name [string map {. _ / _ [ _ ] _ \\ {}} [$gate getName]]
  lassign [$gate getLocation] x y
  set net [clock_buffer gate_$name $tap_buffer [microns $x] [microns $y] $hub_net]
  $iterm connect $net
  lappend gated_nets [[$gate findITerm GCLK] getNet]
  dict set group_roots gate_$name [list $hub_net clkbuf_gate_$name/A [[$gate findITerm GCLK] getNet]]
}

# BRANCH TREES
set apb_nets [list [[$block findBTerm clk_apb] getNet]]
foreach iterm [[lindex $apb_nets 0] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend apb_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
detailed_placement

# The tree builder would buffer the long trunk and branch wires where it sees fit, which breaks their symmetry.
set register_names [lmap net $register_nets {$net getName}]
set held_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] && [$net getName] ni $register_names} {
    lappend held_nets [get_nets [$net getName]]
  }
}
set_dont_touch $held_nets
set tree_nets {}
foreach net [concat $register_nets $gated_nets $apb_nets] {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets
unset_dont_touch $held_nets

# WIDE LEAVES
# The builder put registers spread along the spine on one leaf, up to 96 um wide behind the configuration copy's
# gate, and that wire broke the 60 ps clock-pin slew at typical. A leaf wider or taller than leaf_span is cut along
# that axis into parts of equal count, each with a buffer of the leaf's size at its centre, fed from the leaf
# buffer's input.
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [microns $x] [microns $y] $iterm]
  }
  if {[llength $sinks] < 2} continue
  set span 0.0
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $sinks]
    set axis_span [expr {[lindex $sorted end $axis] - [lindex $sorted 0 $axis]}]
    if {$axis_span > $span} {
      set span $axis_span
      set ordered $sorted
    }
  }
  if {$span <= $leaf_span} continue
  set sinks $ordered

  set parts [expr {int(ceil($span / $leaf_span))}]
  set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
  set feed [[$leaf findITerm A] getNet]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 0]}]
      set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$part == 0} {
      $leaf setLocation [to_dbu $x] [to_dbu $y]
      continue
    }
    set part_net [clock_buffer split_$split_count [[$leaf getMaster] getName] $x $y $feed]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $part_net
    }
    incr split_count
  }
  utl::report [format "Leaf %s: %d sinks over %.1f um cut into %d" [$net getName] [llength $sinks] $span $parts]
}

# BRANCH DELAYS
# The top registers must be clocked together with the slices' registers, which sit the slice's own
# pin-to-register latency (from its timing view) after the slice clock pins. All delays are judged at SS on legal
# positions, one buffer a round, and only ever added, so the latest arrival in each part sets the target.
set handle [open [lindex [dict get $block_libs slow] 0]]
set text [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> slice_latency]} {
  utl::error FLW 7 "The slice's slow view gives no clock tree latency"
}

proc clocked_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {$output eq "NULL"} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$output getNet] ne "NULL"} {
      set pins [concat $pins [clocked_pins [$output getNet]]]
    }
  }
  return $pins
}

# Buffers below net whose own output drives register clock pins, each with those pins.
proc leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [leaves [$output getNet]]
    set pins {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      if {[$load_inst findITerm Y] eq "NULL" && [$load_inst findITerm GCLK] eq "NULL"} {
        lappend pins "[$load_inst getName]/[[$load getMTerm] getName]"
      }
    }
    if {[llength $pins] > 0 && [string match BUF* [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $pins
    }
    set found [dict merge $found $below]
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put a delay buffer ahead of the A pin of inst, and return its name.
proc delay_ahead {inst name} {
  global block delay_buffer
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  set output [clock_buffer $name $delay_buffer [microns $x] [microns $y] $net]
  $iterm connect $output
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# TAPS
# Each tap is delayed until its slices' clock pins arrive with the latest tap's.
set tap_delays [dict create]
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  for {set column 0} {$column < 4} {incr column} {
    lappend arrivals [mean_arrival [list u_slice_[expr {2 * $column}]/$clock_port u_slice_[expr {2 * $column + 1}]/$clock_port]]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  for {set column 0} {$column < 4} {incr column} {
    if {$latest - [lindex $arrivals $column] < $delay_step / 2} continue
    dict incr tap_delays $column
    delay_ahead [$block findInst clkbuf_tap_$column] tap_${column}_delay_[dict get $tap_delays $column]
    incr added
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
set slice_clock_pins {}
dict for {name iterm} $slice_pins {
  lappend slice_clock_pins $name/[[$iterm getMTerm] getName]
}
foreach name [lsort [dict keys $slice_pins]] {
  utl::report [format "%s clock pin at %.1f ps" $name [mean_arrival [list $name/$clock_port]]]
}
set target [expr {[mean_arrival $slice_clock_pins] + $slice_latency}]
utl::report [format "Slice clock pins at %.1f ps, slice latency %.1f ps, register target %.1f ps" \
  [mean_arrival $slice_clock_pins] $slice_latency $target]

# BRANCH ROOTS
# A branch root is delayed while its latest leaf is short of the target, so that no leaf is pushed past it.
set groups {}
dict for {group root} $group_roots {
  lassign $root source pin net
  dict set groups $group [dict create pin $pin net $net sinks [clocked_pins $net] count 0]
}
for {set round 0} {$round < 16} {incr round} {
  set added 0
  dict for {group data} $groups {
    set latest 0.0
    dict for {leaf pins} [leaves [dict get $data net]] {
      set latest [expr {max($latest, [mean_arrival $pins])}]
    }
    if {$target - $latest < $delay_step / 2} continue

    # The new buffer goes between the branch root and the buffer or gate that it drove.
    set count [dict get $data count]
    set inst [$block findInst [lindex [split [dict get $data pin] /] 0]]
    delay_ahead $inst ${group}_delay_$count
    dict set groups $group count [expr {$count + 1}]
    incr added
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# LEAVES
# Each leaf buffer below the branches is then delayed on its own while its registers arrive early.
set leaf_delays [dict create]
set leaf_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {group data} $groups {
    dict for {leaf pins} [leaves [dict get $data net]] {
      if {$target - [mean_arrival $pins] < $delay_step / 2} continue
      dict incr leaf_delays $leaf
      delay_ahead [$block findInst $leaf] leafdelay_$leaf_buffers
      incr leaf_buffers
      incr added
    }
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
utl::report "Leaf delays: $leaf_buffers buffers on [dict size $leaf_delays] leaves"
# The trunk, hub, branch and tap buffers stay where they are from here on. Later legalizing around hold buffers
# moved them and cost the H-tree its balance after routing.
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(trunk|hub|branch|tap)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
dict for {group data} $groups {
  utl::report [format "%-40s %4d registers, %2d delay buffers, mean arrival %.1f ps" $group \
    [llength [dict get $data sinks]] [dict get $data count] [mean_arrival [dict get $data sinks]]]
}
