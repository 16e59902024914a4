set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
} else {
  foreach stage {final place global_place} {
    set odb_file $build_dir/$level/$stage.odb
    if {[file exists $odb_file]} break
  }
}
set ::env(BUILD_DIR) $build_dir
source flow/kit.tcl
source flow/$level.cfg.tcl
puts "check_floorplan: level $level, settings flow/$level.cfg.tcl, database $odb_file"
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
source scripts/scan_trace.tcl

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc report_item {passed item text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# Die edge that a port sits on.
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Centre of an instance's signal pins, relative to the instance's own centre.
proc pin_offset {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# OUTLINE AND UTILIZATION
if {$level eq "slice"} {
  # The flow sizes the core from the synthesized cells and the macros, before scan flops and taps are added,
  # so the same netlist is read here.
  set netlist $build_dir/slice/synth.v
  puts "check_floorplan: reading cell areas from $netlist"
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set cell_area 0.0
  set macro_area 0.0
  foreach {line master_name} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $text] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error CHK 1 "$netlist uses $master_name, which no library in $odb_file holds"
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cell_area == 0.0 || $macro_area == 0.0} {
    utl::error CHK 2 "No cells or no macros found in $netlist"
  }
  set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  report_item [expr {abs($start - 53.0) <= 1.0 && $utilization == 0.53}] utilization \
    [format "%.1f%% at the start (%.1f um2 cells, %.1f um2 macros, core %.1f um2), 53 +- 1 required, flow setting %.2f" \
      $start $cell_area $macro_area [expr {$core_width * $core_height}] $utilization]

  set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
  report_item [expr {$aspect <= 1.05}] "core shape" \
    [format "%.3f x %.3f um, aspect %.3f, at most 1.05 required" $core_width $core_height $aspect]
} else {
  set ratio [expr {$die_width / $die_height}]
  report_item [expr {abs($ratio - 2.0) <= 0.002}] outline \
    [format "%.3f x %.3f um, ratio %.4f, 2:1 required" $die_width $die_height $ratio]

  set columns [lsort -real -index 0 [lmap inst $macros {list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMin]]}]]
  set widest 0.0
  foreach row {north south} {
    set edges {}
    foreach column $columns {
      if {([lindex $column 2] > $die_height / 2) == ($row eq "north")} {
        lappend edges $column
      }
    }
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set gap [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  report_item [expr {$widest <= 12.0 && $slice_channel <= 12.0}] channels \
    [format "widest %.3f um between slices, flow setting %.3f um, at most 12 required" $widest $slice_channel]
}

# MACRO ORIENTATION
set core_center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  lassign [pin_offset $inst] offset_x offset_y
  if {$level eq "slice"} {
    # Pins must point from the macro towards the middle of the core, where the logic is.
    set toward [expr {$core_center_x - ([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$offset_x * $toward > 0}]
    set passed [expr {$orientation in {R0 MY} && $facing}]
    set text "$orientation, pins [expr {$offset_x < 0 ? "west" : "east"}], logic to the [expr {$toward < 0 ? "west" : "east"}]"
  } else {
    set north [expr {([$box yMin] + [$box yMax]) / 2.0 > $die_center_y}]
    set wanted [expr {$north ? "R0" : "MX"}]
    set facing [expr {$north ? $offset_y < 0 : $offset_y > 0}]
    set passed [expr {$orientation eq $wanted && $facing}]
    set text "[expr {$north ? "north" : "south"}] row, $orientation ($wanted required), ports [expr {$facing ? "face" : "turn away from"}] the spine"
  }
  report_item $passed orientation "[$inst getName]: $text"
}

# KEEPOUTS
# Rows stop short of every macro by its halo, so no legalized cell can stand there.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      incr rows
    }
  }
  set text [format "[$inst getName]: %d rows within %.3f um" $rows $macro_halo]
  set passed [expr {$rows == 0}]

  # Slice SRAMs also keep a strip along the pin edge for hold buffers.
  if {$level eq "slice"} {
    lassign [pin_offset $inst] offset_x offset_y
    set strip 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] || [$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
      if {$offset_x > 0 && [$area xMin] == [$box xMax] + $halo || $offset_x < 0 && [$area xMax] == [$box xMin] - $halo} {
        set strip [expr {max($strip, [microns [$area getDX]])}]
      }
    }
    append text [format ", hold strip %.3f um (%.3f required)" $strip $hold_strip]
    set passed [expr {$passed && $strip >= $hold_strip - 0.001}]
  }
  report_item $passed keepout $text
}

# PINS
if {$level eq "slice"} {
  set side_rules {* south}
} else {
  set side_rules {src_* west pix_* east apb_* south scan_* south test_mode south clk_* south rst_* south}
}
set misplaced {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set side [port_side $bterm]
  dict incr counts $side
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  }
}
report_item [expr {[llength $misplaced] == 0}] "pin sides" \
  "[join [lmap {side count} $counts {expr {"$count $side"}}] {, }]; misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "none"}]"

# ROUTING LAYERS
set wanted_layer [expr {$level eq "slice" ? "M6" : "M7"}]
set tech [ord::get_db_tech]
set db_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set highest_pin ""
set highest_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest_level} {
        set highest_level [$layer getRoutingLevel]
        set highest_pin [$layer getName]
      }
    }
  }
}
report_item [expr {$route_top_layer eq $wanted_layer && $db_layer eq $wanted_layer && $highest_level <= [[$tech findLayer $wanted_layer] getRoutingLevel]}] \
  "routing layers" "flow setting $route_top_layer, database $db_layer, highest signal pin on $highest_pin, $wanted_layer required"

# SCAN CHAINS
set synchronizer_file $build_dir/$level/synchronizers.txt
puts "check_floorplan: reading synchronizer flops from $synchronizer_file"
set handle [open $synchronizer_file]
set synchronizers [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle

set on_chain [dict create]
set chain_count 0
dict for {clock bits} $scan_chains {
  foreach bit $bits {
    incr chain_count
    set chain [trace_chain $block $bit]
    if {[dict get $chain problem] ne ""} {
      report_item 0 "scan chain $bit" [dict get $chain problem]
      continue
    }
    set flops [dict get $chain flops]
    set inversions [dict get $chain inversions]
    set clocks {}
    set enables {}
    foreach flop $flops {
      if {[dict exists $on_chain [$flop getName]]} {
        report_item 0 "scan chain $bit" "shares [$flop getName] with chain [dict get $on_chain [$flop getName]]"
      }
      dict set on_chain [$flop getName] $bit
      dict set clocks [port_name [lindex [follow [[$flop findITerm CLK] getNet] 1] 0]] 1
      dict set enables [port_name [lindex [follow [[$flop findITerm SE] getNet]] 0]] 1
    }

    # The flop next to scan_out is the end of the chain, and the one next to scan_in its start.
    set last [expr {[llength $flops] ? [[lindex $flops 0] getName] : ""}]
    set ends_on_first_stage [expr {[lsearch -exact $synchronizers $last] >= 0 && [string match *u_stage_0 $last]}]
    set holds_synchronizer 0
    foreach flop $flops {
      if {[lsearch -exact $synchronizers [$flop getName]] >= 0} {
        set holds_synchronizer 1
      }
    }
    set passed [expr {[llength $flops] > 0 && [llength $flops] <= 1000 && [dict keys $clocks] eq [list $clock] \
      && [dict keys $enables] eq {scan_en} && !$ends_on_first_stage && !$holds_synchronizer}]
    report_item $passed "scan chain $bit" [format "%d flops, clock %s (%s required), enable %s, %s inversion count, last flop %s%s" \
      [llength $flops] [join [dict keys $clocks] /] $clock [join [dict keys $enables] /] \
      [expr {$inversions % 2 ? "odd" : "even"}] $last [expr {$holds_synchronizer ? ", holds a synchronizer flop" : ""}]]
  }
}
set chain_target 4
report_item [expr {$chain_count == $chain_target}] "scan chain count" "$chain_count chains, $chain_target required"

# Every flop but a synchronizer's or a spare's must be on exactly one chain. Spare flops (release 1.3) have no
# scan input and their clock and data are tied.
set left_out {}
set flop_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} continue
  incr flop_count
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {![dict exists $on_chain [$inst getName]] && [lsearch -exact $synchronizers [$inst getName]] < 0} {
    lappend left_out [$inst getName]
  }
}
report_item [expr {[llength $left_out] == 0}] "scan coverage" \
  "[dict size $on_chain] of $flop_count flops on chains, [llength $synchronizers] synchronizer flops and $spare_flops spare flops kept off, [llength $left_out] left out [lrange $left_out 0 4]"

# Each slice chain passes through the top on buffers only, scan_in[4k + j] to pin j of slice k and back.
if {$level eq "top"} {
  set broken {}
  foreach inst $macros {
    regexp {u_slice_(\d+)$} [$inst getName] -> slice
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {4 * $slice + $chain}]
      lassign [follow [[$inst findITerm "scan_in\[$chain\]"] getNet]] source inversions
      if {[port_name $source] ne "scan_in\[$bit\]" || $inversions} {
        lappend broken "[$inst getName]/scan_in\[$chain\]"
      }
      set source [lindex [follow [[$block findBTerm "scan_out\[$bit\]"] getNet]] 0]
      if {![is_pin $source] || [$source getInst] ne $inst \
        || [[$source getMTerm] getName] ne "scan_out\[$chain\]"} {
        lappend broken "scan_out\[$bit\]"
      }
    }
  }
  report_item [expr {[llength $macros] == 8 && [llength $broken] == 0}] "slice scan links" \
    "[expr {8 * 4}] chains through [llength $macros] slices, broken: [expr {[llength $broken] ? [join $broken {, }] : "none"}]"
}

if {$failures} {
  puts "check_floorplan: $level FAIL, $failures items"
  exit 1
}
puts "check_floorplan: $level PASS"
