set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit [expr {[info exists ::env(SLICE_SKEW_LIMIT)] ? $::env(SLICE_SKEW_LIMIT) : 30.0}]
set port_limit [expr {[info exists ::env(PORT_SHIFT_LIMIT)] ? $::env(PORT_SHIFT_LIMIT) : 2.0}]
set failures 0

proc report_item {passed item text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-6s %-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $item $text]
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "slice_skew: $variable names no file that exists"
  }
  puts "slice_skew: reading $::env($variable)"
  return $::env($variable)
}

# DESIGN
# The slice alone, from a written database and its extracted parasitics, in a session of one corner, with the
# slice's own constraints and the driving cell that they give the clock port.
set ::env(BUILD_DIR) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source flow/kit.tcl
source flow/slice.cfg.tcl
suppress_msg 1140 1212
foreach lib [concat [cell_libs $corner $vts] $macro_libs] {
  read_liberty $lib
}
read_db [input_file SLICE_ODB]
read_spef [input_file SLICE_SPEF]
set ::clock_tree_built 1
read_sdc constraints/guillemot_slice.$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# SKEW INSIDE THE SLICE
source scripts/clock_pairs.tcl
# In shift mode the gated registers' clock gates are held by case analysis, as in flat timing, so only function
# mode needs every clock pin reached.
set sinks [dict create]
set missing 0
foreach pin [all_registers -clock_pins -clock $clock_port] {
  set late [rise_arrival $pin $clock_port max]
  set early [rise_arrival $pin $clock_port min]
  if {$late eq "" || $early eq ""} {
    incr missing
    continue
  }
  set path [lreverse [lmap step [[sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max] pins] {get_full_name $step}]]
  dict set sinks [get_full_name $pin] [list $late $early $path]
}
report_item [expr {$missing == 0 || $mode ne "func"}] "clock pins" \
  "[dict size $sinks] reached, $missing not reached"
lassign [tree_skew $sinks $clock_port] worst node late_pin early_pin
set skew [sta::time_sta_ui $worst]
report_item [expr {$skew <= $skew_limit}] "skew $clock_port" \
  [format "%.2f ps below %s, at most %.0f ps, late %s (%.2f ps), early %s (%.2f ps)" $skew $node $skew_limit \
    $late_pin [sta::time_sta_ui [lindex [dict get $sinks $late_pin] 0]] \
    $early_pin [sta::time_sta_ui [lindex [dict get $sinks $early_pin] 1]]]

# PORT REGISTERS
# The registers on port paths, whose clock arrivals the slice's timing model carries to the top, are listed, and
# held against a reference list where one is given.
set port_cells [dict create]
foreach object [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[catch {get_cells -of_objects $object} cell] == 0 && [llength $cell] == 1} {
    dict set port_cells [get_full_name $cell] 1
  }
}
set ports [dict create]
dict for {pin data} $sinks {
  if {[dict exists $port_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
    dict set ports $pin [list [sta::time_sta_ui [lindex $data 0]] [sta::time_sta_ui [lindex $data 1]]]
  }
}
if {[dict size $ports] == 0} {
  report_item 0 "port registers" "none found"
}
if {[info exists ::env(PORT_LIST)]} {
  set handle [open $::env(PORT_LIST) w]
  dict for {pin times} $ports {
    puts $handle [list $pin {*}$times]
  }
  close $handle
}
if {[info exists ::env(PORT_REFERENCE)]} {
  set handle [open [input_file PORT_REFERENCE]]
  set reference [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    dict set reference [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  set shift 0.0
  set at ""
  foreach pin [lsort -unique [concat [dict keys $reference] [dict keys $ports]]] {
    if {![dict exists $reference $pin] || ![dict exists $ports $pin]} {
      report_item 0 "port registers" "$pin is on one list only"
      continue
    }
    foreach now [dict get $ports $pin] before [dict get $reference $pin] {
      if {abs($now - $before) > $shift} {
        set shift [expr {abs($now - $before)}]
        set at $pin
      }
    }
  }
  report_item [expr {$shift <= $port_limit}] "port registers" \
    [format "%d clock pins within %.2f ps of the reference (at most %.1f ps), largest at %s" [dict size $ports] \
      $shift $port_limit $at]
}

if {$failures} {
  puts "slice_skew: $mode $corner FAIL, $failures items"
  exit 1
}
puts "slice_skew: $mode $corner PASS"
