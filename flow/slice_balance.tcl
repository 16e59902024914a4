set checkpoint [expr {[info exists ::env(BALANCE_STAGE)] ? $::env(BALANCE_STAGE) : "start"}]
set moves [expr {[info exists ::env(BALANCE_MOVES)] ? $::env(BALANCE_MOVES) : "size"}]
set pass [expr {$moves eq "size" ? "balance" : "trim"}]
source flow/load.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$checkpoint.spef
}
set_dont_use [get_lib_cells $dont_use_cells]

# CLOCK BALANCE
# The plan's 30 ps inside a slice is counted as flat timing counts it: for every two clock pins, the one's late
# arrival less the other's early arrival, less the spread at the last buffer output that their paths share. Release
# 1.0 trimmed the tree by threshold voltage alone, balanced at SS, and the slower flavours do not scale alike at FF.
# Here each clock buffer and gate may take another drive strength, on its own threshold voltage or on SLVT, and
# every change is judged at SS and FF together. The cells keep their nets, so the wires of the routed slice serve as
# its parasitics until flow/eco_route.tcl routes the changed nets. BALANCE_MOVES=vt allows threshold voltage changes
# alone, which keep every pin and wire, for a last pass on the routed result.
set target [expr {[info exists ::env(BALANCE_TARGET)] ? $::env(BALANCE_TARGET) : 27.5}]   ;# ps, worst pair
set port_limit 1.5                           ;# ps, port register clock arrival against release 1.0
set port_weight [expr {[info exists ::env(BALANCE_PORT_WEIGHT)] ? $::env(BALANCE_PORT_WEIGHT) : 2000.0}]
set slew_limit 55.0                          ;# ps, clock pin slew at SS
set candidate_leaves 8
set group_size 6
set max_changes [expr {[info exists ::env(BALANCE_STEPS)] ? $::env(BALANCE_STEPS) : 80}]
set sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# TREE
# Nodes are the buffers and gates below the clock pin, each with its children and the clock pins it drives.
proc output_pin {inst} {
  foreach name {GCLK Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc walk {net node} {
  global parent children sinks order
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[[$inst getMaster] isBlock] ? "NULL" : [output_pin $inst]}]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$output eq "NULL"} {
      dict lappend sinks $node $pin
      continue
    }
    set name [$inst getName]
    dict set parent $name $node
    dict lappend children $node $name
    if {[$output getNet] ne "NULL"} {
      walk [$output getNet] $name
    }
    lappend order $name
  }
}

foreach name {parent children sinks} {
  set $name [dict create]
}
set order {}
walk [[$block findBTerm $clock_port] getNet] ""
set all_sinks {}
dict for {node pins} $sinks {
  lappend all_sinks {*}$pins
}
utl::report "Clock balance: [llength $order] clock cells, [llength $all_sinks] clock pins"

set sink_vertex [dict create]
foreach pin $all_sinks {
  dict set sink_vertex $pin [lindex [[get_pins $pin] vertices] 0]
}
set node_vertex [dict create]
foreach node $order {
  set output [output_pin [$block findInst $node]]
  if {[$output getNet] eq "NULL"} continue
  dict set node_vertex $node [lindex [[get_pins "$node/[[$output getMTerm] getName]"] vertices] 0]
}

# ARRIVALS
# The rising clock arrival at a vertex, late and early, for each corner from the tag of its path.
proc arrivals {vertex} {
  global clock_port
  set found [dict create]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\d+ (\\S+) \\S+ $clock_port \\^ \\(clock prop\\)" [$path tag] -> scene]} continue
      set time [sta::time_sta_ui [$path arrival]]
      set key $scene,$side
      if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  return $found
}

# Each clock pin's branching points: the node and the child below it that leads to the pin.
set branches [dict create]
proc collect_branches {node trail} {
  global children sinks branches
  set entries [expr {[dict exists $children $node] ? [llength [dict get $children $node]] : 0}]
  if {[dict exists $sinks $node]} {
    incr entries [llength [dict get $sinks $node]]
  }
  if {[dict exists $sinks $node]} {
    foreach pin [dict get $sinks $node] {
      dict set branches $pin [expr {$entries > 1 && $node ne "" ? [concat $trail [list [list $node $pin]]] : $trail}]
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      collect_branches $child [expr {$entries > 1 && $node ne "" ? [concat $trail [list [list $node $child]]] : $trail}]
    }
  }
}
collect_branches "" {}

# The worst pair of each corner, {skew node late_pin early_pin}, and the excess over the target summed over every
# pin and branching point, which guides the moves. A node's late and early ends come from different children, each a
# buffer below it or a clock pin on its own net.
proc worst_pairs {} {
  global order children sinks sink_vertex node_vertex branches target
  sta::find_timing_cmd 0
  set times [dict create]
  dict for {pin vertex} $sink_vertex {
    dict set times $pin [arrivals $vertex]
  }
  set result [dict create]
  set pin_excess [dict create]
  foreach scene {slow fast} {
    set late [dict create]
    set early [dict create]
    set ends [dict create]
    set worst {-1e9}
    foreach node [concat $order [list ""]] {
      set lates {}
      set earlies {}
      if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
          if {![dict exists $late $child]} continue
          lappend lates [concat [dict get $late $child] $child]
          lappend earlies [concat [dict get $early $child] $child]
        }
      }
      if {[dict exists $sinks $node]} {
        foreach pin [dict get $sinks $node] {
          set arrival [dict get $times $pin]
          if {[dict size $arrival] < 4} continue
          lappend lates [list [dict get $arrival $scene,max] $pin $pin]
          lappend earlies [list [dict get $arrival $scene,min] $pin $pin]
        }
      }
      if {[llength $lates] == 0} continue
      set lates [lsort -real -decreasing -index 0 $lates]
      set earlies [lsort -real -increasing -index 0 $earlies]
      dict set late $node [lrange [lindex $lates 0] 0 1]
      dict set early $node [lrange [lindex $earlies 0] 0 1]
      if {[llength $lates] < 2 || $node eq ""} continue
      if {[lindex $lates 0 2] ne [lindex $earlies 0 2]} {
        set pair [list [lindex $lates 0] [lindex $earlies 0]]
      } elseif {[lindex $lates 0 0] - [lindex $earlies 1 0] >= [lindex $lates 1 0] - [lindex $earlies 0 0]} {
        set pair [list [lindex $lates 0] [lindex $earlies 1]]
      } else {
        set pair [list [lindex $lates 1] [lindex $earlies 0]]
      }
      set spread [arrivals [dict get $node_vertex $node]]
      if {[dict size $spread] < 4} {
        utl::error FLW 50 "Clock balance: $node has no clock arrival at each corner"
      }
      set spread [expr {[dict get $spread $scene,max] - [dict get $spread $scene,min]}]
      set skew [expr {[lindex $pair 0 0] - [lindex $pair 1 0] - $spread}]
      if {$skew > [lindex $worst 0]} {
        set worst [list $skew $node [lindex $pair 0 1] [lindex $pair 1 1]]
      }
      dict set ends $node [list [lrange $lates 0 1] [lrange $earlies 0 1] $spread]
    }

    set excess 0.0
    dict for {pin trail} $branches {
      set arrival [dict get $times $pin]
      if {[dict size $arrival] < 4} continue
      set pin_late [dict get $arrival $scene,max]
      set pin_early [dict get $arrival $scene,min]
      foreach step $trail {
        lassign $step node child
        lassign [dict get $ends $node] lates earlies spread
        set partner_early [lindex $earlies [expr {[lindex $earlies 0 2] eq $child ? 1 : 0}] 0]
        set partner_late [lindex $lates [expr {[lindex $lates 0 2] eq $child ? 1 : 0}] 0]
        foreach over [list [expr {$pin_late - $partner_early - $spread - $target}] \
            [expr {$partner_late - $pin_early - $spread - $target}]] {
          if {$over > 0} {
            set excess [expr {$excess + $over}]
            if {![dict exists $pin_excess $pin] || [lindex [dict get $pin_excess $pin] 0] < $over} {
              dict set pin_excess $pin [list $over $node]
            }
          }
        }
      }
    }
    dict set result $scene $worst
    dict set result excess_$scene $excess
  }
  dict set result times $times
  dict set result pins $pin_excess
  return $result
}

# A port register more than the limit away from release 1.0 weighs as much as port_weight ps of excess for each ps.
proc objective {pairs} {
  global base_times port_limit port_weight
  set shift [port_shift [dict get $pairs times] $base_times]
  return [expr {[dict get $pairs excess_slow] + [dict get $pairs excess_fast] + $port_weight * max(0.0, $shift - $port_limit)}]
}

# PORT REGISTERS
# The registers on port paths keep their clock arrival, so that the slice's timing model stays as the top was
# balanced to it.
set port_pins [dict create]
set port_cells [dict create]
# The flow leaves scan_en and test_mode free, which sign-off holds constant, so they are left out here.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_en|test_mode)$}]
foreach object [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $object} cell] == 0 && [llength $cell] == 1} {
    dict set port_cells [get_full_name $cell] 1
  }
}
foreach pin $all_sinks {
  if {[dict exists $port_cells [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]} {
    dict set port_pins $pin 1
  }
}
utl::report "Clock balance: [dict size $port_pins] port register clock pins"
sta::find_timing_cmd 0
set unclocked {}
dict for {pin vertex} $sink_vertex {
  if {[dict size [arrivals $vertex]] < 4} {
    lappend unclocked $pin
  }
}
puts "Clock balance: [llength $unclocked] clock pins without a rising $clock_port arrival at each corner: [lrange $unclocked 0 5]"
if {[llength $unclocked] > 0} {
  set paths [[dict get $sink_vertex [lindex $unclocked 0]] path_iterator rise max]
  while {[$paths has_next]} {
    puts "TAG [[$paths next] tag]"
  }
  $paths finish
}

proc port_shift {times base} {
  global port_pins
  set shift 0.0
  foreach pin [dict keys $port_pins] {
    dict for {key time} [dict get $times $pin] {
      set shift [expr {max($shift, abs($time - [dict get $base $pin $key]))}]
    }
  }
  return $shift
}

proc worst_clock_slew {} {
  global all_sinks
  set worst 0.0
  foreach pin $all_sinks {
    set slew [get_property [get_pins $pin] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# The clock buffer that drives the clock pin at the capture end of the worst hold path.
proc hold_partner {} {
  global block
  utl::redirectStringBegin
  report_checks -path_delay min -format end -digits 2
  set text [utl::redirectStringEnd]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> cell pin master]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      if {$inst eq "NULL"} {
        return ""
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk CLK}} {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getFirstDriverInst] ne "NULL"} {
            return [[$net getFirstDriverInst] getName]
          }
        }
      }
      return ""
    }
  }
  return ""
}

# MOVES
# A buffer or gate below the shared node of a worst pair, or of a pin with a large excess, may take a drive strength
# up to two sizes either way, on its own threshold voltage or on SLVT.
proc variants {inst} {
  global sizes gate_sizes
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set list $sizes
  } elseif {[regexp {^(ICGx[0-9])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set list $gate_sizes
  } else {
    return {}
  }
  global moves
  set at [lsearch -exact $list $size]
  set names {}
  set others [expr {$moves eq "size" ? [lrange $list [expr {max(0, $at - 2)}] [expr {$at + 2}]] : [list $size]}]
  set tags [expr {$moves eq "size" ? [lsort -unique [list $vt SL]] : {L R SL}}]
  foreach other $others {
    foreach tag $tags {
      set name ${other}_ASAP7_75t_$tag
      if {$name ne $master && [[ord::get_db] findMaster $name] ne "NULL"} {
        lappend names $name
      }
    }
  }
  return $names
}

proc path_cells {pin node} {
  global parent
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set cells {}
  set current [expr {[dict exists $parent $inst] ? $inst : [driver_of $pin]}]
  while {$current ne "" && $current ne $node} {
    lappend cells $current
    set current [dict get $parent $current]
  }
  return $cells
}

proc driver_of {pin} {
  global sinks
  dict for {node pins} $sinks {
    if {$pin in $pins} {
      return $node
    }
  }
  return ""
}

# The first pass, on the released slice, writes the port registers' arrivals and the slack floors, and every later
# pass reads them, so that a pass on a changed or routed slice is held to release 1.0 as well.
set base [worst_pairs]
set setup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
set reference $out_dir/reports/balance_reference.txt
if {![file exists $reference]} {
  if {$checkpoint ne "start"} {
    utl::error FLW 56 "Clock balance: $reference, written from the released slice, is missing"
  }
  set base_times [dict get $base times]
  set setup_floor [expr {$setup_start - 2.0}]
  set hold_floor [expr {$hold_start - 0.5}]
  set handle [open $reference w]
  puts $handle [list floors $setup_floor $hold_floor]
  foreach pin [dict keys $port_pins] {
    puts $handle [list port $pin [dict get $base_times $pin]]
  }
  close $handle
} else {
  set base_times [dict create]
  set handle [open $reference]
  foreach line [split [string trim [read $handle]] \n] {
    switch -- [lindex $line 0] {
      floors {lassign [lrange $line 1 2] setup_floor hold_floor}
      port {dict set base_times [lindex $line 1] [lindex $line 2]}
    }
  }
  close $handle
  if {[dict size $base_times] != [dict size $port_pins]} {
    utl::error FLW 53 "Clock balance: $reference lists [dict size $base_times] port registers, the slice has [dict size $port_pins]"
  }
}
set pairs $base
set changes {}
set refused [dict create]
set report [open $out_dir/reports/$pass.txt w]
proc note {text} {
  global report
  puts $report $text
  flush $report
  utl::report $text
}
foreach scene {slow fast} {
  note [format "start %s: %.2f ps below %s, late %s, early %s" $scene {*}[dict get $pairs $scene]]
}
note [format "start: setup %.2f ps, hold %.2f ps, clock slew %.2f ps at SS, excess %.1f ps" $setup_start $hold_start [worst_clock_slew] [objective $pairs]]

for {set step 1} {$step <= $max_changes} {incr step} {
  set now [objective $pairs]
  if {$now <= 0} break
  set root [lindex [dict get $children ""] 0]
  set candidates [concat [list $root] [dict get $children $root]]
  foreach scene {slow fast} {
    lassign [dict get $pairs $scene] skew node late_pin early_pin
    note [format "step %d: %s %.2f ps below %s, late %s, early %s" $step $scene $skew $node $late_pin $early_pin]
    lappend candidates {*}[path_cells $late_pin $node] {*}[path_cells $early_pin $node]
  }
  set leaves 0
  set seen [dict create]
  foreach item [lsort -real -decreasing -index 1 [lmap {pin data} [dict get $pairs pins] {list $pin {*}$data}]] {
    lassign $item pin over node
    set cells [path_cells $pin $node]
    if {[dict exists $seen [lindex $cells 0]]} continue
    dict set seen [lindex $cells 0] 1
    lappend candidates {*}$cells
    if {[incr leaves] >= $candidate_leaves} break
  }
  set tried {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach variant [variants $inst] {
      if {[dict exists $refused $name,$variant]} continue
      $inst swapMaster [[ord::get_db] findMaster $variant]
      set trial [worst_pairs]
      set value [objective $trial]
      if {$value < $now - 0.5 && [worst_clock_slew] <= $slew_limit} {
        lappend tried [list $value $name $master $variant $trial]
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  if {[llength $tried] == 0} {
    note "step $step: no move lowers the excess"
    break
  }

  # The best move of each of the leading cells is taken, each in turn against the slice's own setup and hold, which
  # the clock shifts too. If together they gain nothing, only the best one stays. A move that breaks setup or hold
  # is not tried again.
  set tried [lsort -real -index 0 $tried]
  set group {}
  set used [dict create]
  foreach move $tried {
    set name [lindex $move 1]
    if {[dict exists $used $name]} continue
    dict set used $name 1
    lappend group $move
    if {[llength $group] == $group_size} break
  }
  set accepted {}
  foreach move $group {
    lassign $move value name master variant
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $variant]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      lappend accepted $move
      continue
    }
    # A move that breaks hold is tried once more with each variant of the buffer that clocks the worst hold
    # path's capture, so that launch and capture move together.
    set partner [hold_partner]
    set paired {}
    note "step $step: hold partner of $name: $partner"
    if {$hold < $hold_floor && $setup >= $setup_floor && $partner ne "" && $partner ne $name} {
      set partner_inst [$block findInst $partner]
      set partner_master [[$partner_inst getMaster] getName]
      foreach partner_variant [variants $partner_inst] {
        $partner_inst swapMaster [[ord::get_db] findMaster $partner_variant]
        set trial [worst_pairs]
        if {[objective $trial] < $now - 0.5 && [worst_clock_slew] <= $slew_limit} {
          set pair_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
          set pair_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
          if {$pair_setup >= $setup_floor && $pair_hold >= $hold_floor
              && ($paired eq "" || [objective $trial] < [lindex $paired 0])} {
            set paired [list [objective $trial] $partner $partner_master $partner_variant $trial]
          }
        }
        $partner_inst swapMaster [[ord::get_db] findMaster $partner_master]
      }
    }
    if {$paired ne ""} {
      $partner_inst swapMaster [[ord::get_db] findMaster [lindex $paired 3]]
      lappend accepted $move $paired
      note [format "step %d: %s %s -> %s taken with %s %s -> %s for hold" $step $name $master $variant \
        {*}[lrange $paired 1 3]]
      continue
    }
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    note [format "step %d: %s %s -> %s refused, setup %.2f ps, hold %.2f ps" $step $name $master $variant $setup $hold]
    dict set refused $name,$variant 1
  }
  set pairs [worst_pairs]
  if {[llength $accepted] > 0 && ([objective $pairs] > $now - 0.5 || [worst_clock_slew] > $slew_limit)} {
    # Together the moves gain nothing, so only the best of them is kept.
    foreach move [lrange $accepted 1 end] {
      lassign $move value name master variant
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    set accepted [lrange $accepted 0 0]
    set pairs [worst_pairs]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  }
  if {[llength $accepted] == 0} continue
  foreach move $accepted {
    lassign $move value name master variant
    lappend changes [list $name $master $variant]
    note [format "step %d: %s %s -> %s" $step $name $master $variant]
  }
  note [format "step %d: %d moves, SS %.2f ps, FF %.2f ps, excess %.1f ps, setup %.2f ps, hold %.2f ps, port registers within %.2f ps, %s" \
    $step [llength $accepted] [lindex [dict get $pairs slow] 0] [lindex [dict get $pairs fast] 0] [objective $pairs] \
    $setup $hold [port_shift [dict get $pairs times] $base_times] [clock format [clock seconds] -format %H:%M:%S]]
}

set setup_end [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_end [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach scene {slow fast} {
  note [format "end %s: %.2f ps below %s, late %s, early %s" $scene {*}[dict get $pairs $scene]]
}
note [format "end: setup %.2f ps, hold %.2f ps, clock slew %.2f ps at SS, %d buffers changed" $setup_end $hold_end \
  [worst_clock_slew] [llength $changes]]
close $report

set handle [open $out_dir/reports/${pass}_changes.txt w]
foreach change $changes {
  puts $handle $change
}
close $handle
