set corner $::env(CORNER)
set mode $::env(MODE)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 595.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
set slice_skew_limit [expr {[info exists ::env(SLICE_SKEW_LIMIT)] ? $::env(SLICE_SKEW_LIMIT) : 30.0}]
set failures 0

proc report_item {passed item text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-8s %-6s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $item $text]
}

proc input_file {variable} {
  set name [string map [list CORNER $::corner] $::env($variable)]
  if {![file exists $name]} {
    error "flat_timing: $variable names $name, which does not exist"
  }
  puts "flat_timing: reading $name"
  return $name
}

# LIBRARIES
# One corner a session, so that no clock latency of one corner is mixed into the other.
set ::env(BUILD_DIR) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source flow/kit.tcl
source flow/top.cfg.tcl
puts "flat_timing: mode $mode, corner $corner, $clocks clocks"
suppress_msg 1140 1212
foreach lib [concat [cell_libs $corner $vts] $macro_libs] {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog [input_file SLICE_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design guillemot
set slices [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == guillemot_slice"] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "flat_timing: found [llength $slices] slice instances, 8 expected"
}
read_spef [input_file TOP_SPEF]
set slice_spef [input_file SLICE_SPEF]
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# CONSTRAINTS
# The top constraints hold for the flat design. The SRAM derates stand only in the slice SDC, so they are
# taken from there.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc constraints/guillemot.$mode.sdc
puts "flat_timing: reading $sdc"
read_sdc $sdc
set slice_sdc constraints/guillemot_slice.$mode.sdc
set handle [open $slice_sdc]
foreach line [split [read $handle] \n] {
  if {[string match "set_timing_derate *fakeram*" $line]} {
    puts "flat_timing: from $slice_sdc: $line"
    eval $line
  }
}
close $handle
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# WHOLE DESIGN
foreach side {max min} item {"worst setup" "worst hold"} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    report_item 0 $item "no timed path"
    continue
  }
  set slack [get_property [lindex $ends 0] slack]
  report_item [expr {$slack >= 0}] $item \
    [format "%.1f ps at %s" $slack [get_full_name [get_property [lindex $ends 0] endpoint]]]
}
report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded

# SLEW ACROSS THE LEVELS
# Each level's sign-off holds its own nets to the kit's limits, but a net from the top into a slice ends at the
# slice's view, which has no limit, so only the flat design sees the slew at the cells inside.
set slews [sta::max_slew_violation_count]
report_item [expr {$slews == 0}] "max slew" "$slews pins over their limit"
if {$slews > 0} {
  report_check_types -max_slew -violators -digits 1
}

# BANK TO WINDOW
# Every path from a line bank's read data ends in the window register of its own slice, through the ring
# select only. In shift mode scan_en holds the window's clock gates open, which OpenSTA does not pass, so
# those paths are timed in func mode alone.
foreach slice $slices {
  set outputs [get_pins -of_objects [get_cells $slice/* -filter "ref_name == fakeram_256x64"] -filter "direction == output"]
  if {[llength $outputs] == 0} {
    error "flat_timing: no fakeram_256x64 read data found in $slice"
  }
  set text ""
  set passed 1
  set timed 0
  foreach side {max min} {
    set ends [find_timing_paths -through $outputs -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      append text [format "%s untimed  " [expr {$side eq "max" ? "setup" : "hold"}]]
      set passed 0
      continue
    }
    incr timed
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    append text [format "%s %.1f ps (%s)  " [expr {$side eq "max" ? "setup" : "hold"}] $slack $endpoint]
    set passed [expr {$passed && $slack >= 0 && [string match $slice/u_window.* $endpoint]}]
  }
  if {$mode ne "func" && $timed == 0} {
    puts [format "%-4s %-8s %-6s %-26s %s" NOTE $mode $corner "bank to window" "$slice: untimed in this mode"]
    continue
  }
  report_item $passed "bank to window" "$slice: [string trim $text]"
  report_checks -through $outputs -path_delay min_max -digits 1 -format full_clock_expanded
}

# INSERTION DELAY AND SKEW
# Insertion counts from the block clock pin, after the port's driving cell, to every flop and SRAM clock pin.
source scripts/clock_pairs.tcl

foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {$clocks ne "propagated"} {
    report_item 0 "insertion $clock" "not measured, the clocks are ideal before the tree is built"
    report_item 0 "skew $clock" "not measured, the clocks are ideal before the tree is built"
    continue
  }
  set port [sta::find_pin $clock]
  if {$port eq "NULL"} {
    error "flat_timing: clock $clock has no block pin of its name"
  }
  set port_late [rise_arrival $port $clock max]
  set port_early [rise_arrival $port $clock min]
  set late ""
  set early ""
  set missing 0
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set pin_late [rise_arrival $pin $clock max]
    set pin_early [rise_arrival $pin $clock min]
    if {$pin_early eq "" || $pin_late eq ""} {
      incr missing
      continue
    }
    set name [get_full_name $pin]
    set path [lreverse [lmap step [[sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max] pins] {get_full_name $step}]]
    if {[lindex $path 0] ne $clock} {
      error "flat_timing: the clock path of $name starts at [lindex $path 0], not at $clock"
    }
    dict set sinks $name [list $pin_late $pin_early $path]
    if {$late eq "" || $pin_late - $port_late > $late} {
      set late [expr {$pin_late - $port_late}]
      set late_pin $name
    }
    if {$early eq "" || $pin_early - $port_early < $early} {
      set early [expr {$pin_early - $port_early}]
      set early_pin $name
    }
  }
  if {[dict size $sinks] == 0} {
    report_item 0 "insertion $clock" "no clock pin reached"
    continue
  }
  set note [expr {$missing ? ", $missing clock pins not reached" : ""}]
  set insertion [sta::time_sta_ui $late]
  report_item [expr {$insertion <= $insertion_limit && ($missing == 0 || $mode ne "func")}] "insertion $clock" \
    [format "max %.1f ps at %s, min %.1f ps at %s, %d pins%s, at most %.0f ps" \
      $insertion $late_pin [sta::time_sta_ui $early] $early_pin [dict size $sinks] $note $insertion_limit]

  lassign [tree_skew $sinks $clock] worst node
  set skew [sta::time_sta_ui $worst]
  report_item [expr {$skew <= $skew_limit}] "skew $clock" \
    [format "%.1f ps below %s, at most %.0f ps (%.1f ps without the common spread)" $skew $node $skew_limit \
      [sta::time_sta_ui [expr {$late - $early}]]]

  foreach slice $slices {
    set inside [dict filter $sinks key $slice/*]
    if {[dict size $inside] == 0} continue
    lassign [tree_skew $inside $clock] worst node
    set skew [sta::time_sta_ui $worst]
    report_item [expr {$skew <= $slice_skew_limit}] "skew $clock in slice" \
      [format "%s: %.1f ps below %s, at most %.0f ps" $slice $skew $node $slice_skew_limit]
  }
}

if {$failures} {
  puts "flat_timing: $mode $corner FAIL, $failures items"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
