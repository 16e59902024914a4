foreach variable {VIEW MODE CORNER TOP_MODEL_DIR} {
  if {![info exists ::env($variable)]} {
    puts "ERROR top_model_boundary: $variable is not set"
    exit 1
  }
}
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(TOP_MODEL_DIR)
set started [clock seconds]

proc fail {text} {
  puts "ERROR top_model_boundary: $::view $::mode $::corner: $text"
  if {[info exists ::results]} {
    close $::results
    file delete $::results_name.part
  }
  exit 1
}

if {$view ni {model flat compare}} {
  fail "VIEW must be model, flat or compare"
}
if {$corner ni {slow typical fast}} {
  fail "CORNER must be slow, typical or fast"
}
set bound [expr {[info exists ::env(TOP_MODEL_BOUND_PS)] ? $::env(TOP_MODEL_BOUND_PS) : 2.0}]
if {![string is double -strict $bound] || $bound < 0} {
  fail "TOP_MODEL_BOUND_PS is '$bound', not a number of ps"
}
set results_name [file join $out_dir ${mode}_${corner}_VIEW.txt]
set port_groups {src pix apb scan rst}

# COMPARISON
# The difference is the view's slack less the flat slack, so a positive difference is optimism of the view.
proc read_results {session} {
  global mode corner results_name
  set name [string map [list VIEW $session] $results_name]
  if {![file exists $name]} {
    fail "$name does not exist, run the $session session first"
  }
  set data [dict create file $name conditions {} ports {} slacks {}]
  set counts {SOURCE 5 CONDITION 8 PORT 10}
  set handle [open $name]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    set key [lindex $fields 0]
    if {![dict exists $counts $key] || [llength $fields] != [dict get $counts $key]} {
      fail "$name: cannot parse '$line'"
    }
    if {[lrange $fields 1 3] ne [list $session $mode $corner]} {
      fail "$name holds a line of another session: $line"
    }
    switch $key {
      SOURCE {
        dict set data source [lindex $fields 4]
      }
      CONDITION {
        dict set data conditions [lindex $fields 4] [lrange $fields 5 7]
      }
      PORT {
        lassign [lrange $fields 4 end] number port direction check edge slack
        if {$check ni {setup hold} || $edge ni {rise fall}
            || ($slack ne "untimed" && ![string is double -strict $slack])} {
          fail "$name: cannot parse '$line'"
        }
        dict set data ports $port $direction
        dict set data slacks [list $port $number $check $edge] $slack
      }
    }
  }
  close $handle
  if {[dict size [dict get $data conditions]] == 0 || [dict size [dict get $data ports]] == 0} {
    fail "$name holds no condition or no port"
  }
  puts "top_model_boundary: [dict size [dict get $data ports]] ports at [dict size [dict get $data conditions]]\
    conditions from $name"
  return $data
}

proc condition_text {conditions number} {
  lassign [dict get $conditions $number] input clock load
  return "condition $number (input $input ps, clock $clock ps, load $load fF)"
}

proc compare_sessions {} {
  global mode corner bound port_groups
  set model [read_results model]
  set flat [read_results flat]
  if {[dict exists $model source]} {
    puts "top_model_boundary: view [dict get $model source]"
  }

  # Same conditions on both sides
  set conditions [dict get $model conditions]
  if {$conditions ne [dict get $flat conditions]} {
    foreach session {model flat} data [list $model $flat] {
      dict for {number values} [dict get $data conditions] {
        puts "ERROR top_model_boundary: compare $mode $corner: $session condition $number $values"
      }
    }
    fail "the model and flat sessions used different conditions"
  }
  foreach number [dict keys $conditions] {
    puts "CONDITION $mode $corner [condition_text $conditions $number]"
  }

  # Match the ports
  # The view's supply pins are signal pins in Liberty, and the flat netlist has none, so a port of one session
  # only is accepted while it is untimed there.
  set status 0
  set one_side {}
  set ports [lsort -dictionary -unique [concat [dict keys [dict get $model ports]] [dict keys [dict get $flat ports]]]]
  set compared {}
  foreach port $ports {
    if {![dict exists $model ports $port] || ![dict exists $flat ports $port]} {
      lassign [expr {[dict exists $model ports $port] ? {model flat} : {flat model}}] session other
      set timed [dict filter [dict get [set $session] slacks] script {key slack} {
        expr {[lindex $key 0] eq $port && $slack ne "untimed"}
      }]
      if {[dict size $timed] > 0} {
        puts "ERROR top_model_boundary: compare $mode $corner: $port is timed in the $session session and is no\
          port in the $other session"
        set status 1
      } else {
        lappend one_side "$port ($session only)"
      }
      continue
    }
    set direction [dict get $model ports $port]
    if {$direction ne [dict get $flat ports $port]} {
      puts "ERROR top_model_boundary: compare $mode $corner: $port is an $direction in the view and an\
        [dict get $flat ports $port] flat"
      set status 1
      continue
    }
    if {![regexp {^([a-z]+)_} $port -> group] || $group ni $port_groups} {
      set group ""
    }
    lappend compared $port $group $direction
  }

  # Compare the slacks
  set extremes [dict create]
  set sizes [dict create]
  set count 0
  set over 0
  set one_sided 0
  set untimed 0
  set worst ""
  foreach {port group direction} $compared {
    foreach number [dict keys $conditions] {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          set key [list $port $number $check $edge]
          foreach session {model flat} data [list $model $flat] {
            if {![dict exists $data slacks $key]} {
              fail "[dict get $data file] has no $check $edge slack of $port at condition $number"
            }
          }
          set view_slack [dict get $model slacks $key]
          set flat_slack [dict get $flat slacks $key]
          if {$view_slack eq "untimed" && $flat_slack eq "untimed"} {
            incr untimed
            continue
          }
          if {$view_slack eq "untimed" || $flat_slack eq "untimed"} {
            puts "ERROR top_model_boundary: compare $mode $corner: $port $check $edge is timed on one side only at\
              [condition_text $conditions $number], view $view_slack, flat $flat_slack"
            incr one_sided
            continue
          }
          if {$group eq ""} {
            fail "$port is timed and belongs to none of the port groups $port_groups"
          }
          incr count
          dict incr sizes [list $group $direction $check]
          set difference [expr {$view_slack - $flat_slack}]
          set entry [list $difference $port $edge $number $view_slack $flat_slack]
          foreach sense {optimistic pessimistic} sign {1 -1} {
            set extreme [list $group $direction $check $sense]
            if {$sign * $difference > 0 && (![dict exists $extremes $extreme]
                || $sign * $difference > $sign * [lindex [dict get $extremes $extreme] 0])} {
              dict set extremes $extreme $entry
            }
          }
          if {$worst eq "" || $difference > [lindex $worst 0]} {
            set worst [list $difference $port $check $edge $number]
          }
          if {$difference > $bound} {
            puts [format "ERROR top_model_boundary: compare %s %s: %s %s %s at %s, view %.1f ps, flat %.1f ps,\
              optimistic by %.1f ps, more than %.1f ps" $mode $corner $port $check $edge \
              [condition_text $conditions $number] $view_slack $flat_slack $difference $bound]
            incr over
          }
        }
      }
    }
  }
  if {$count == 0} {
    fail "no slack is timed on both sides"
  }

  # Largest difference by group
  foreach group $port_groups {
    foreach direction {input output} {
      foreach check {setup hold} {
        if {![dict exists $sizes [list $group $direction $check]]} continue
        set text {}
        foreach sense {optimistic pessimistic} {
          if {![dict exists $extremes [list $group $direction $check $sense]]} {
            lappend text "$sense nowhere"
            continue
          }
          lassign [dict get $extremes [list $group $direction $check $sense]] difference port edge number view_slack flat_slack
          lappend text [format "%s by up to %+.1f ps at %s %s, condition %s (view %.1f, flat %.1f)" $sense $difference \
            $port $edge $number $view_slack $flat_slack]
        }
        puts [format "GROUP     %-5s %-7s %-4s %-6s %-5s %5d slacks, %s" $mode $corner $group $direction $check \
          [dict get $sizes [list $group $direction $check]] [join $text ", "]]
      }
    }
  }
  if {[llength $one_side] > 0} {
    puts "ONE SIDE  $mode $corner: [llength $one_side] ports, untimed: [join $one_side {, }]"
  }
  set result [expr {$status || $over || $one_sided ? "FAIL" : "PASS"}]
  puts [format "top_model_boundary: compare %s %s %s, %d of %d slacks optimistic by more than %.1f ps, worst %+.1f ps at\
    %s %s %s condition %s, %d slacks timed on one side only, %d untimed on both, %d ports, %d conditions" $mode $corner \
    $result $over $count $bound {*}$worst $one_sided $untimed [expr {[llength $compared] / 3}] [dict size $conditions]]
  return [expr {$result eq "PASS"}]
}

if {$view eq "compare"} {
  exit [expr {[compare_sessions] ? 0 : 1}]
}

proc input_file {name} {
  if {![file exists $name]} {
    fail "$name does not exist"
  }
  puts "top_model_boundary: reading $name"
  return $name
}

proc env_file {variable default} {
  set name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  return [input_file [string map [list MODE $::mode CORNER $::corner] $name]]
}

# TABLE TEMPLATES
# The view's lu_table_template groups, with the timing types of the arcs whose tables use each. Comments and
# line continuations are dropped first, so that a group or attribute can span lines.
proc liberty_templates {name {head_only 0}} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  if {$head_only && [regexp -indices {\mcell\s*\(} $text found]} {
    set text [string range $text 0 [expr {[lindex $found 0] - 1}]]
  }
  regsub -all {\\\n} $text " " text
  regsub -all {/\*.*?\*/} $text " " text
  set templates [dict create]
  set users [dict create]
  set stack {}
  set statement ""
  foreach token [regexp -all -inline {"[^"]*"|[\{\};]|[^"\{\};]+} $text] {
    if {$token eq "\{"} {
      if {![regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$} $statement -> group argument]} {
        fail "$name: cannot parse the group '[string trim $statement]'"
      }
      set parent [lindex $stack end 0]
      lappend stack [list $group $argument]
      if {$group eq "timing"} {
        set timing_type combinational
        set tables {}
      } elseif {$parent eq "timing" && $argument ni {"" scalar}} {
        lappend tables $argument
      }
      set statement ""
    } elseif {$token eq "\}"} {
      if {[llength $stack] == 0} {
        fail "$name: a group closes that never opened"
      }
      if {[lindex $stack end 0] eq "timing"} {
        foreach table [lsort -unique $tables] {
          dict lappend users $table $timing_type
        }
      }
      set stack [lrange $stack 0 end-1]
      set statement ""
    } elseif {$token eq ";"} {
      lassign [lindex $stack end] group argument
      if {$group eq "timing" && [regexp {^\s*timing_type\s*:\s*(\w+)\s*$} $statement -> type]} {
        set timing_type $type
      } elseif {$group eq "lu_table_template"} {
        if {[regexp {^\s*(variable_[123])\s*:\s*(\w+)\s*$} $statement -> key value]} {
          dict set templates $argument $key $value
        } elseif {[regexp {^\s*(index_[123])\s*\((.*)\)\s*$} $statement -> key value]} {
          set values [regexp -all -inline {[^\s",]+} $value]
          foreach value $values {
            if {![string is double -strict $value]} {
              fail "$name: template $argument has '$value' in its $key"
            }
          }
          dict set templates $argument $key $values
        }
      }
      set statement ""
    } else {
      append statement $token
    }
  }
  if {!$head_only && [llength $stack] != 0} {
    fail "$name ends inside the group [lindex $stack end 0]"
  }
  return [list $templates $users]
}

# Each dimension's index points, as a union over the templates that the view's arcs use. A transition of the
# clock pin is the input_net_transition of a clock-to-output or clock tree arc; of any other arc it is the data
# input's.
proc view_indices {name} {
  lassign [liberty_templates $name] templates users
  set indices [dict create input {} clock {} load {}]
  dict for {template types} $users {
    if {![dict exists $templates $template]} {
      fail "$name: the template $template is used but not defined"
    }
    set clock_arcs [llength [lsearch -all -regexp $types {^(rising_edge|falling_edge|(min|max)_clock_tree_path)$}]]
    foreach number {1 2 3} {
      if {![dict exists $templates $template variable_$number]} continue
      if {![dict exists $templates $template index_$number]} {
        fail "$name: template $template has no index_$number"
      }
      set variable [dict get $templates $template variable_$number]
      switch $variable {
        constrained_pin_transition { set dimensions input }
        related_pin_transition { set dimensions clock }
        total_output_net_capacitance { set dimensions load }
        input_net_transition {
          set dimensions {}
          if {$clock_arcs > 0} {
            lappend dimensions clock
          }
          if {$clock_arcs < [llength $types]} {
            lappend dimensions input
          }
        }
        default {
          fail "$name: template $template is over $variable, which no condition sets"
        }
      }
      foreach dimension $dimensions {
        dict set indices $dimension [concat [dict get $indices $dimension] [dict get $templates $template index_$number]]
      }
    }
  }
  return [dict map {dimension values} $indices {lsort -real -unique [lmap value $values {format %.6g $value}]}]
}

# LIBERTY VIEW AND CONDITIONS
# Both sessions read the indices from the view, so that they take the same conditions.
set ::env(BUILD_DIR) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/top.cfg.tcl
puts "top_model_boundary: $view session, mode $mode, corner $corner"
set view_file [env_file TOP_VIEW $build_dir/top/guillemot_CORNER.lib]
set indices [view_indices $view_file]

# A view written as single values, as write_timing_model writes it, has no table over a transition. Such a
# dimension takes the index of the kit's register library, to find out how far the view's one value holds.
set kit_lib [lsearch -inline [cell_libs $corner $vts] *_SEQ_*]
foreach dimension {input clock load} variable {constrained_pin_transition related_pin_transition
    total_output_net_capacitance} {
  if {[llength [dict get $indices $dimension]] > 0} continue
  lassign [liberty_templates $kit_lib 1] templates
  set values {}
  dict for {template data} $templates {
    foreach number {1 2 3} {
      if {[dict exists $data variable_$number] && [dict get $data variable_$number] eq $variable} {
        set values [concat $values [dict get $data index_$number]]
      }
    }
  }
  if {[llength $values] == 0} {
    fail "neither the view nor $kit_lib has a table over $variable"
  }
  dict set indices $dimension [lsort -real -unique $values]
  puts "NOTE top_model_boundary: the view has no table over $variable, so the $dimension condition takes\
    the index of [file tail $kit_lib]"
}

set points [dict create]
set bases [dict create]
dict for {dimension index} $indices {
  set values [lindex $index 0]
  foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
    lappend values [expr {($low + $high) / 2.0}] $high
  }
  dict set points $dimension [lmap value $values {format %.6g $value}]
  dict set bases $dimension [format %.6g [lindex $index [expr {([llength $index] - 1) / 2}]]]
  puts "top_model_boundary: $dimension index {$index}, base [dict get $bases $dimension]"
}

proc at_fraction {values fraction} {
  return [lindex $values [expr {round($fraction * ([llength $values] - 1))}]]
}

# The input transition and the output load are swept together with the clock pin at its base point, as no
# input's slack depends on the load and no output's on the input transition. The clock transition is then swept
# with both of the others running the other way, which also takes each table to its far corners.
set input_values [dict get $points input]
set clock_values [dict get $points clock]
set load_values [dict get $points load]
set rows {}
set steps [expr {max([llength $input_values], [llength $load_values])}]
for {set step 0} {$step < $steps} {incr step} {
  set fraction [expr {$steps > 1 ? double($step) / ($steps - 1) : 0.0}]
  lappend rows [list [at_fraction $input_values $fraction] [dict get $bases clock] [at_fraction $load_values $fraction]]
}
set steps [llength $clock_values]
for {set step 0} {$step < $steps} {incr step} {
  set fraction [expr {$steps > 1 ? double($step) / ($steps - 1) : 0.0}]
  lappend rows [list [at_fraction $input_values [expr {1 - $fraction}]] [lindex $clock_values $step] \
    [at_fraction $load_values [expr {1 - $fraction}]]]
}
set conditions [dict create]
set number 0
foreach row $rows {
  if {$row in [dict values $conditions]} continue
  dict set conditions [incr number] $row
}

# RESULTS
# The results are written under a temporary name and renamed at the end, so that a session that stops leaves
# no file for the comparison to read.
set results_name [string map [list VIEW $view] $results_name]
file mkdir $out_dir
file delete $results_name
set results [open $results_name.part w]
puts $results "# written by scripts/top_model_boundary.tcl, $view session, $mode mode, $corner corner"

proc record {fields} {
  set line [join [concat [lindex $fields 0] $::view $::mode $::corner [lrange $fields 1 end]]]
  puts $::results $line
  return $line
}

record [list SOURCE $view_file]
dict for {number row} $conditions {
  puts [record [concat CONDITION $number $row]]
}

# LIBRARIES
# One corner a session. The model session also reads the view, whose cell stands for the whole top.
suppress_msg 1140 1212
set libs [cell_libs $corner $vts]
if {$view eq "flat"} {
  set libs [concat $libs $macro_libs]
} else {
  lappend libs $view_file
}
foreach lib $libs {
  read_liberty [input_file $lib]
}

# NETLISTS
if {$view eq "model"} {
  set cells [get_lib_cells -quiet */guillemot]
  if {[llength $cells] != 1} {
    fail "$view_file gives [llength $cells] cells named guillemot, one expected"
  }
  set ports {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      fail "the view's pin [$port name] is of direction $direction"
    }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        if {![regexp {\[([0-9]+)\]$} [[$members next] name] -> bit]} {
          fail "the bus [$port name] has a member without an index"
        }
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    } elseif {[string match {*\[*} [$port name]]} {
      fail "the view's pin [$port name] is a bus bit outside a bus group"
    }
    lappend ports [list [$port name] $direction $range]
  }
  $iterator finish

  set wrapper [file join $out_dir ${mode}_${corner}_wrapper.v]
  set handle [open $wrapper w]
  puts $handle "module guillemot_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  guillemot u_guillemot ([join [lmap port $ports {string cat . [lindex $port 0] ( [lindex $port 0] )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design guillemot_view
} else {
  read_verilog [env_file SLICE_NETLIST $build_dir/slice/final.v]
  read_verilog [env_file TOP_NETLIST $build_dir/top/final.v]
  link_design guillemot
  set slices [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == guillemot_slice"] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    fail "found [llength $slices] slice instances, 8 expected"
  }
  set top_spef [env_file TOP_SPEF $build_dir/top/final.spef]
  set slice_spef [env_file SLICE_SPEF $build_dir/slice/final.spef]
}

# PARASITICS
# In the order of flat timing: the top, then each slice.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path $slice $::slice_spef
  }
}

if {$view eq "flat"} {
  read_parasitics
}

# CONSTRAINTS
# The mode's own SDC, read before the tree is taken as built, so that every port delay counts from the clock
# edge at the block's pin as in the view. The driving cell and the port loads are left out, because each
# condition sets its own. The case-analysis ports are noted on the way, as they are not compared.
set sdc [input_file constraints/guillemot.$mode.sdc]
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set session_sdc [file join $out_dir ${mode}_${corner}_$view.sdc]
set handle [open $session_sdc w]
set dropped 0
set constants {}
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    set constants [concat $constants $names]
  }
  puts $handle $line
}
close $handle
if {$dropped != 2} {
  fail "$sdc has $dropped set_driving_cell and set_load lines, 2 expected"
}
set clock_tree_built 0
read_sdc $session_sdc
if {$view eq "flat"} {
  set slice_sdc [input_file constraints/guillemot_slice.$mode.sdc]
  set handle [open $slice_sdc]
  foreach line [split [read $handle] \n] {
    if {[string match "set_timing_derate *fakeram*" $line]} {
      puts "top_model_boundary: from $slice_sdc: $line"
      eval $line
    }
  }
  close $handle
}
set_propagated_clock [all_clocks]

# PORTS
set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
set data_inputs {}
set outputs {}
set compared {}
set unconnected {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set connected [[sta::find_pin $name] connected_pin_iterator]
  set loaded 0
  while {[$connected has_next]} {
    if {[[$connected next] is_leaf]} {
      set loaded 1
    }
  }
  $connected finish
  if {!$loaded} {
    lappend unconnected $name
  }
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend outputs $port
  }
  if {$name ni $constants} {
    lappend compared $port
  }
}
puts "top_model_boundary: [llength $data_inputs] data inputs, [llength $outputs] outputs, clocks at\
  [join $clock_ports {, }], constants [join $constants {, }], [llength $compared] ports compared"
if {[llength $unconnected] > 0} {
  puts "top_model_boundary: [llength $unconnected] ports reach no cell and count as untimed: [join $unconnected {, }]"
}
if {[llength $clock_ports] == 0 || [llength $compared] == 0} {
  fail "no clock or no port to compare"
}

# OUTPUT NETS
# After a set_load, OpenSTA times a net with parasitics wrongly until its SPEF is read again. Reading the top's
# SPEF alone after the slices' moves other slacks too (up to 140 ps on release 1.1), as the files share the nets
# that cross into a slice, and reading all nine takes most of a minute. So the output nets' part of the top SPEF
# is copied to a file of its own, read after each change of load, and the last condition is then timed again
# on a full reading.
proc write_spef_part {source nets target} {
  set wanted [dict create]
  foreach net $nets {
    dict set wanted $net 1
  }
  set names [dict create]
  set found 0
  set header 1
  set keep 1
  set input [open $source]
  set output [open $target.part w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set header 0
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set keep [dict exists $wanted [regsub -all {\\(.)} $name {\1}]]
      incr found $keep
    } elseif {$header && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
      if {[dict exists $wanted [regsub -all {\\(.)} $name {\1}]]} {
        dict set names $index $name
      }
    }
    if {$header || $keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$found != [llength $nets]} {
    fail "$source has $found of the [llength $nets] output nets"
  }
  file rename -force $target.part $target
}

if {$view eq "flat"} {
  set output_nets {}
  foreach port $outputs {
    set pin [sta::find_pin [get_full_name $port]]
    set net [[$pin term] net]
    if {$net eq "NULL"} {
      fail "the output [get_full_name $port] has no net"
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {!([$other is_leaf] || [$other is_top_level_port])} {
        fail "the output net [get_full_name $net] reaches the slice pin [get_full_name $other], whose SPEF is not\
          read again"
      }
    }
    $connected finish
    lappend output_nets [get_full_name $net]
  }
  set output_spef [file join $out_dir ${mode}_${corner}_outputs.spef]
  write_spef_part $top_spef $output_nets $output_spef
  puts "top_model_boundary: [llength $output_nets] output nets copied from $top_spef to $output_spef"
}

# CONDITIONS
# The conditions run in order of load, to change it as seldom as possible.
proc port_slacks {} {
  set found {}
  foreach port $::compared {
    set name [get_full_name $port]
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        set slack [expr {$name in $::unconnected ? "INF" : [get_property $port slack_${side}_$edge]}]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          set slack [format %.3f $slack]
        } elseif {$slack in {INF -INF} || [string is double -strict $slack]} {
          set slack untimed
        } else {
          fail "$name has the $check $edge slack '$slack'"
        }
        lappend found [list $name [get_property $port direction] $check $edge $slack]
      }
    }
  }
  return $found
}

set load ""
set timed 0
set order [lsort -real -index 1 [lmap {number row} $conditions {list $number [lindex $row 2]}]]
foreach entry $order {
  set number [lindex $entry 0]
  lassign [dict get $conditions $number] input_slew clock_slew condition_load
  set step_start [clock milliseconds]
  set_input_transition $input_slew $data_inputs
  set_input_transition $clock_slew [get_ports $clock_ports]
  if {$condition_load ne $load} {
    set load $condition_load
    set_load $load $outputs
    if {$view eq "flat"} {
      read_spef $output_spef
    }
  }
  set slacks [port_slacks]
  set count 0
  foreach slack $slacks {
    record [concat PORT $number $slack]
    if {[lindex $slack end] ne "untimed"} {
      incr count
    }
  }
  incr timed $count
  puts [format "top_model_boundary: %s %s %s, %s, %d slacks timed, %.1f s" $view $mode $corner \
    [condition_text $conditions $number] $count [expr {([clock milliseconds] - $step_start) / 1000.0}]]
}
if {$timed == 0} {
  fail "no port is timed at any condition"
}

if {$view eq "flat"} {
  set step_start [clock milliseconds]
  read_parasitics
  set differ 0
  foreach before $slacks after [port_slacks] {
    lassign $before name direction check edge slack
    set again [lindex $after end]
    if {($slack eq "untimed") != ($again eq "untimed") || ($slack ne "untimed" && abs($slack - $again) > 0.002)} {
      puts "ERROR top_model_boundary: flat $mode $corner: $name $check $edge at condition $number, $slack ps on the\
        output nets' SPEF and $again ps on every SPEF read again"
      incr differ
    }
  }
  if {$differ} {
    fail "$differ slacks of condition $number change when every SPEF is read again"
  }
  puts [format "top_model_boundary: flat %s %s, condition %s timed again on every SPEF read again, all %d slacks\
    agree, %.1f s" $mode $corner $number [llength $slacks] [expr {([clock milliseconds] - $step_start) / 1000.0}]]
}
close $results
file rename -force $results_name.part $results_name
puts [format "top_model_boundary: %s %s %s, %d conditions, %d ports, %d slacks timed, %.1f min, results in %s" $view \
  $mode $corner [dict size $conditions] [llength $compared] $timed [expr {([clock seconds] - $started) / 60.0}] $results_name]
