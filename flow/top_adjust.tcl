set checkpoint route
source flow/load.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
source flow/top_channels.tcl

proc read_parasitics {stage} {
  global out_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$stage.spef
  }
}
read_parasitics route
report_stage route_extracted

proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_pin {inst} {
  foreach name {GCLK Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

proc snapshot {} {
  global block
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

slice_rows_and_channels

set before [snapshot]
global_route -start_incremental
channel_buffers channel 0.85

# SLICE LATENCY
# The slices' registers sit, on average, midway between the shortest and longest clock paths of the slow view
# after their clock pins. The view's paths carry no derate, while every arrival here carries the SDC's late one,
# so the latency is derated alike. Without that the top's registers were balanced about 8 ps early against the
# slices' registers, which flat timing reads with the derate inside the slices too.
set handle [open [lindex [dict get $block_libs slow] 0]]
set text [read $handle]
close $handle
foreach kind {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 8 "The slice's slow view gives no $kind clock tree path"
  }
  set path($kind) $value
}
set handle [open $sdc_func]
set sdc_text [read $handle]
close $handle
if {![regexp {set_timing_derate -late -cell_delay ([0-9.]+)} $sdc_text -> late_derate]} {
  utl::error FLW 9 "$sdc_func gives no late cell derate"
}
set slice_latency [expr {$late_derate * ($path(min) + $path(max)) / 2}]

# CLOCK TREES
# Every buffer and gate below a clock pin is a node, with the register clock pins and slice clock pins that its
# output drives. Each node gets the earliest and the latest arrival in its subtree, a register leaf counting at
# its registers' mean and a slice at its clock pin plus the slice latency.
proc walk {net node level} {
  global parent depth children registers slices
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend slices $node [pin_name $iterm]
      continue
    }
    set output [output_pin $inst]
    if {$output eq "NULL"} {
      dict lappend registers $node [pin_name $iterm]
      continue
    }
    set name [$inst getName]
    dict set parent $name $node
    dict set depth $name $level
    dict lappend children $node $name
    if {[$output getNet] ne "NULL"} {
      walk [$output getNet] $name [expr {$level + 1}]
    }
  }
}

proc measure_tree {port} {
  global block slice_latency parent depth children registers slices sinks earliest latest
  foreach name {parent depth children registers slices sinks earliest latest} {
    set $name [dict create]
  }
  walk [[$block findBTerm $port] getNet] "" 0
  dict for {node pins} $registers {
    dict lappend sinks $node [mean [lmap pin $pins {late $pin}]]
  }
  dict for {node pins} $slices {
    foreach pin $pins {
      dict lappend sinks $node [expr {[late $pin] + $slice_latency}]
    }
  }
  foreach {node level} [lsort -integer -decreasing -stride 2 -index 1 [dict get $depth]] {
    set values [expr {[dict exists $sinks $node] ? [dict get $sinks $node] : {}}]
    set low [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e9}]
    set high [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : -1e9}]
    if {[dict exists $children $node]} {
      foreach child [dict get $children $node] {
        set low [expr {min($low, [dict get $earliest $child])}]
        set high [expr {max($high, [dict get $latest $child])}]
      }
    }
    dict set earliest $node $low
    dict set latest $node $high
  }
}

proc sink_values {} {
  global sinks
  set values {}
  dict for {node node_sinks} $sinks {
    set values [concat $values $node_sinks]
  }
  return $values
}

# CHAINS
# A new buffer goes between the node's input and the net that fed it, so a chain lists its buffers from the
# original net towards the node.
proc add_to_chain {node master} {
  global block chains inserted
  set inst [$block findInst $node]
  set iterm [input_iterm $inst]
  set net [$iterm getNet]
  set name clkbuf_balance_$inserted
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_balance_$inserted]
  incr inserted
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend chains $node $name
}

proc remove_from_chain {node} {
  global block chains
  set chain [dict get $chains $node]
  set inst [$block findInst $node]
  set buffer [$block findInst [lindex $chain end]]
  set feed [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set iterm [input_iterm $inst]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $iterm connect $feed
  dict set chains $node [lrange $chain 0 end-1]
}

proc chain_of {node} {
  global chains
  return [expr {[dict exists $chains $node] ? [dict get $chains $node] : {}}]
}

# Change at the node's output against the extracted tree of this pass. The chain's first input stands where the
# node's input stood, so the arrival there is taken as the extracted one.
proc shift_at {node} {
  global block base_in base_out
  set inst [$block findInst $node]
  set chain [chain_of $node]
  set start [expr {[llength $chain] ? "[lindex $chain 0]/A" : [pin_name [input_iterm $inst]]}]
  set out [late [pin_name [output_pin $inst]]]
  return [expr {($out - [late $start]) - ([dict get $base_out $node] - [dict get $base_in $node])}]
}

proc cell_of {name} {
  global block
  return [[[$block findInst $name] getMaster] getName]
}

# The one change, a buffer added, resized or removed, whose delay from the table comes closest to the change
# wanted at the node. Returns 0 when none improves on leaving the chain as it is. A cell that an earlier pass
# routed is only resized, because removing it and its net inside the incremental global route crashed the router.
proc correct_chain {node wanted} {
  global block cell_delay routed_cells
  set best [list none "" "" 0.0]
  dict for {master value} $cell_delay {
    if {abs($wanted - $value) < abs($wanted - [lindex $best 3])} {
      set best [list add "" $master $value]
    }
  }
  set chain [chain_of $node]
  foreach name $chain {
    set old [dict get $cell_delay [cell_of $name]]
    dict for {master value} $cell_delay {
      if {abs($wanted - ($value - $old)) < abs($wanted - [lindex $best 3])} {
        set best [list swap $name $master [expr {$value - $old}]]
      }
    }
  }
  if {[llength $chain] && [lindex $chain end] ni $routed_cells} {
    set old [dict get $cell_delay [cell_of [lindex $chain end]]]
    if {abs($wanted + $old) < abs($wanted - [lindex $best 3])} {
      set best [list remove "" "" [expr {-$old}]]
    }
  }
  if {abs($wanted - [lindex $best 3]) > abs($wanted) - 1.0} {
    return 0
  }
  lassign $best action name master
  switch $action {
    add {add_to_chain $node $master}
    swap {[$block findInst $name] swapMaster [[ord::get_db] findMaster $master]}
    remove {remove_from_chain $node}
  }
  return 1
}

# CLOCK BALANCE
# The tree was balanced on placement estimates, which put the slice clock pins up to 30 ps away from their
# extracted arrival and left the top's registers spread over 70 ps at SS. Here each pass measures the tree on
# extracted parasitics, picks a target, and walks the tree from the root down. A node whose whole subtree is
# early gets a chain of delay cells ahead of its input. A node whose whole subtree is late loses delay from a
# chain that an earlier pass gave it. Every chain is then measured and corrected twice, a tree level at a time,
# because a cell's delay depends on what it drives and on the slew that the node then sees. The first pass aims at
# the latest arrival, since delay can only be added there. The second aims at the middle of the spread, so that
# the chains that overshot come back while the early subtrees go forward.
# No regular Vt cell is offered. Chains of them sped up at FF by some 30 ps more than the slices' low Vt tree, so
# that registers balanced at SS came early at FF.
set trim_masters [list $delay_buffer BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL]
set chains [dict create]
set inserted 0
set tolerance 3.0

proc balance {pass port} {
  global block trim_masters chains tolerance parent depth registers sinks earliest latest base_in base_out cell_delay
  global routed_cells
  set routed_cells [concat {*}[dict values $chains]]
  measure_tree $port
  set values [sink_values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  # A node's input counts from the start of its chain, so that a chain from an earlier pass is part of the change.
  set base_in [dict create]
  set base_out [dict create]
  dict for {node level} $depth {
    set inst [$block findInst $node]
    set chain [chain_of $node]
    set start [expr {[llength $chain] ? "[lindex $chain 0]/A" : [pin_name [input_iterm $inst]]}]
    dict set base_in $node [late $start]
    dict set base_out $node [late [pin_name [output_pin $inst]]]
  }

  # The first pass aims at the latest sink. A later one aims at the middle of the spread, or higher where a sink
  # would stay late even with every chain above it removed.
  set target $high
  if {$pass > 1} {
    set target [expr {($low + $high) / 2}]
    dict for {node node_sinks} $sinks {
      set reducible 0.0
      for {set above $node} {$above ne ""} {set above [dict get $parent $above]} {
        set chain [chain_of $above]
        if {[llength $chain]} {
          set reducible [expr {$reducible + [late [pin_name [input_iterm [$block findInst $above]]]] - \
            [late "[lindex $chain 0]/A"]}]
        }
      }
      set target [expr {max($target, [tcl::mathfunc::max {*}$node_sinks] - $reducible)}]
    }
  }
  utl::report [format "Clock balance pass %d of %s: sinks from %.1f to %.1f ps at SS, target %.1f ps" $pass $port \
    $low $high $target]

  # Delay cells measured once a pass, each ahead of one of the earliest leaves.
  set leaves {}
  dict for {node pins} $registers {
    if {[dict exists $depth $node] && [llength [chain_of $node]] == 0} {
      lappend leaves [list [dict get $latest $node] $node]
    }
  }
  set leaves [lmap item [lsort -real -index 0 $leaves] {lindex $item 1}]
  set cell_delay [dict create]
  set trial [lrange $leaves 0 [expr {[llength $trim_masters] - 1}]]
  foreach master $trim_masters leaf $trial {
    add_to_chain $leaf $master
  }
  foreach master $trim_masters leaf $trial {
    dict set cell_delay $master [shift_at $leaf]
  }
  foreach leaf $trial {
    remove_from_chain $leaf
  }
  dict for {master delay} $cell_delay {
    utl::report [format "Delay cell %s: %.1f ps" $master $delay]
  }
  set step [dict get $cell_delay [lindex $trim_masters 0]]

  set shift [dict create "" 0.0]
  foreach level [lsort -integer -unique [dict values $depth]] {
    set wanted [dict create]
    dict for {node node_level} $depth {
      if {$node_level != $level} continue
      set above [dict get $shift [dict get $parent $node]]
      dict set shift $node $above
      set late_end [expr {[dict get $latest $node] + $above}]
      set early_end [expr {[dict get $earliest $node] + $above}]
      if {$late_end < -1e8} continue
      if {$late_end < $target - $tolerance} {
        set change [expr {$target - $late_end}]
        for {set count 0} {$count < int(($change - $step / 2) / $step)} {incr count} {
          add_to_chain $node [lindex $trim_masters 0]
        }
      } elseif {$early_end > $target + $tolerance && [llength [chain_of $node]]} {
        set change [expr {$target - $early_end}]
      } else {
        continue
      }
      dict set wanted $node $change
    }

    for {set round 0} {$round < 4} {incr round} {
      set changed 0
      dict for {node change} $wanted {
        set error [expr {$change - [shift_at $node]}]
        if {abs($error) <= $tolerance || $round == 3} continue
        incr changed [correct_chain $node $error]
      }
      if {$changed == 0} break
    }
    dict for {node change} $wanted {
      set done [shift_at $node]
      dict set shift $node [expr {[dict get $shift $node] + $done}]
      utl::report [format "Balance pass %d %s: %+.1f ps wanted, %+.1f ps done, chain of %d" $pass $node $change $done \
        [llength [chain_of $node]]]
    }
  }
}

# LEGALIZE AND ROUTE
# Only new and resized cells move. The trunk and taps keep their places.
proc reroute {before stage} {
  global block out_dir platform_dir
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "Adjust: [dict size $touched] nets to reroute"
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_adjust.rpt
  eco_detailed_route -output_drc $out_dir/reports/adjust_drc.rpt -output_maze $out_dir/maze.log -verbose 1
  if {[check_antennas -report_file $out_dir/reports/antennas.rpt] > 0} {
    utl::error FLW 6 "Antenna violations after detailed routing, see $out_dir/reports/antennas.rpt"
  }
  write_db $out_dir/$stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$stage.spef
  read_parasitics $stage
}

# The APB clock is balanced alike. Its stock tree reached registers by the south pins through leaves split along
# the spine, 60 ps after the rest, and the flat skew read 116 ps at SS.
set balanced_ports [list $clock_port $apb_clock_port]
proc report_spread {label} {
  global balanced_ports
  foreach port $balanced_ports {
    measure_tree $port
    set values [sink_values]
    utl::report [format "Clock balance %s, %s: sinks from %.1f to %.1f ps at SS" $label $port \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

for {set pass 1} {$pass <= 2} {incr pass} {
  if {$pass > 1} {
    set before [snapshot]
    global_route -start_incremental
  }
  foreach port $balanced_ports {
    balance $pass $port
  }
  reroute $before adjust
  report_spread "after pass $pass, routed"
}

# CLOCK TRIM
# A delay cell moves a leaf by 20 ps or more, so the routed passes leave leaves up to 10 ps off their target. A
# clock buffer swapped to another threshold voltage keeps its footprint, pins and wires, so each leaf and tap is
# trimmed by such swaps along the part of the tree that feeds it alone, with no further routing. Extraction has
# dropped the router's patches from the database in memory, so the swaps are written out as a list, and
# flow/top_trim.tcl applies them to the routed database in a session of its own.
set trim_swaps [dict create]
proc vt_variants {master} {
  if {![regexp {^(BUF.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return {}
  }
  set found {}
  foreach other {L R SL} {
    if {$other ne $vt && [[ord::get_db] findMaster $stem$other] ne "NULL"} {
      lappend found $stem$other
    }
  }
  return $found
}

proc node_value {node} {
  global registers slices slice_latency
  set values {}
  if {[dict exists $registers $node]} {
    set values [lmap pin [dict get $registers $node] {late $pin}]
  }
  if {[dict exists $slices $node]} {
    set values [concat $values [lmap pin [dict get $slices $node] {expr {[late $pin] + $slice_latency}}]]
  }
  return [mean $values]
}

proc trim {port} {
  global block registers slices parent children tolerance trim_swaps
  measure_tree $port
  set values [sink_values]
  set target [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  set swaps 0
  foreach node [lsort -unique [concat [dict keys $registers] [dict keys $slices]]] {
    if {$node eq ""} continue
    if {abs($target - [node_value $node]) <= $tolerance} continue
    set path [list $node]
    for {set above [dict get $parent $node]} {$above ne ""} {set above [dict get $parent $above]} {
      if {[llength [dict get $children $above]] != 1 || [dict exists $registers $above] ||
          [dict exists $slices $above]} break
      lappend path $above
    }
    for {set step 0} {$step < 8} {incr step} {
      set best [list "" "" [expr {abs($target - [node_value $node])}]]
      foreach name $path {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        foreach variant [vt_variants $master] {
          $inst swapMaster [[ord::get_db] findMaster $variant]
          set error [expr {abs($target - [node_value $node])}]
          $inst swapMaster [[ord::get_db] findMaster $master]
          if {$error < [lindex $best 2] - 0.5} {
            set best [list $name $variant $error]
          }
        }
      }
      lassign $best name variant error
      if {$name eq ""} break
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $variant]
      dict set trim_swaps $name $variant
      incr swaps
      if {$error <= $tolerance} break
    }
    set error [expr {[node_value $node] - $target}]
    if {abs($error) > $tolerance} {
      utl::report [format "Clock trim of %s: %s stays %+.1f ps off" $port $node $error]
    }
  }
  utl::report [format "Clock trim of %s: target %.1f ps, %d swaps" $port $target $swaps]
}

foreach port $balanced_ports {
  trim $port
}
report_spread "after the trim"
set handle [open $out_dir/clock_trim.txt w]
dict for {name master} $trim_swaps {
  puts $handle [list $name $master]
}
close $handle
report_stage adjust
measure_tree $clock_port

# Arrivals after routing, at the slice clock pins and as each leaf's mean.
set report [open $out_dir/reports/clock_balance.rpt w]
puts $report [format "slice register latency %.1f ps" $slice_latency]
dict for {node pins} $slices {
  foreach pin $pins {
    puts $report [format "%-44s %7.1f ps" $pin [expr {[late $pin] + $slice_latency}]]
  }
}
dict for {node pins} $registers {
  puts $report [format "%-44s %7.1f ps  %d registers" $node [mean [lmap pin $pins {late $pin}]] [llength $pins]]
}
measure_tree $apb_clock_port
dict for {node pins} $registers {
  puts $report [format "%-44s %7.1f ps  %d registers of %s" $node [mean [lmap pin $pins {late $pin}]] \
    [llength $pins] $apb_clock_port]
}
close $report
