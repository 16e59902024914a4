# CONTEXT OF THE SLICE'S OUTPUTS
# The nets that the top hangs on each slice output, from the top's netlist and extracted parasitics: the pi model
# that OpenSTA reduces each net to at the slice pin, and the largest Elmore delay from the pin to the net's loads.
# Wires are the same at every corner, so one session serves all.
foreach variable {TOP_NETLIST TOP_SPEF SLICE_VIEW CONTEXT_OUT} {
  if {![info exists ::env($variable)]} {
    puts "ERROR slice_context: $variable is not set"
    exit 1
  }
}
set corner typical
set ::env(BUILD_DIR) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source flow/kit.tcl
source flow/top.cfg.tcl
suppress_msg 1140 1212
foreach lib [concat [cell_libs $corner $vts] $macro_libs [list $::env(SLICE_VIEW)]] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design guillemot
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/guillemot.func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max

set slices [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == guillemot_slice"] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "ERROR slice_context: found [llength $slices] slice instances, 8 expected"
  exit 1
}
set handle [open $::env(CONTEXT_OUT).part w]
puts $handle "# written by flow/slice_context.tcl from $::env(TOP_NETLIST) and $::env(TOP_SPEF)"
puts $handle "# the pi model is OpenSTA's reduction at the slice pin, less the slice view's pin capacitance"
puts $handle "# port instance near_fF resistance_ohm far_fF total_fF elmore_ps"
set count 0
foreach slice $slices {
  set names [lsort -dictionary [lmap pin [get_pins -of_objects [get_cells $slice] -filter "direction == output"] \
    {get_full_name $pin}]]
  foreach name $names {
    set pin [get_pins $name]
    set port [lindex [split $name /] end]
    set net [$pin net]
    if {$net eq "NULL"} continue
    set largest 0.0
    set loads 0
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {$load eq $pin || [$load is_hierarchical]} continue
      set elmore [sta::find_elmore $pin $load rise max]
      if {$elmore eq ""} {
        puts "ERROR slice_context: no Elmore delay from $name to [get_full_name $load]"
        exit 1
      }
      set largest [expr {max($largest, $elmore)}]
      incr loads
    }
    $iterator finish
    set pi [sta::find_pi_elmore $pin rise max]
    if {[llength $pi] != 3 || $loads == 0} {
      puts "ERROR slice_context: no pi model or no load at $name ($pi, $loads loads)"
      exit 1
    }
    lassign $pi near resistance far
    # The slice view's own capacitance at the pin is not the level above's
    set pin_capacitance [get_property [get_lib_pins guillemot_slice/$port] capacitance]
    if {![string is double -strict $pin_capacitance]} {
      puts "ERROR slice_context: no capacitance of guillemot_slice/$port in $::env(SLICE_VIEW)"
      exit 1
    }
    set near [expr {max(0.0, $near - $pin_capacitance * 1e-15)}]
    puts $handle [format "%s %s %.4f %.2f %.4f %.4f %.3f" $port $slice [expr {$near * 1e15}] $resistance \
      [expr {$far * 1e15}] [expr {($near + $far) * 1e15}] [expr {$largest * 1e12}]]
    incr count
  }
}
close $handle
file rename -force $::env(CONTEXT_OUT).part $::env(CONTEXT_OUT)
puts "slice_context: $count slice output pins written to $::env(CONTEXT_OUT)"
