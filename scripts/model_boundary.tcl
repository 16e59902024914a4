foreach variable {VIEW MODE CORNER MODEL_DIR} {
  if {![info exists ::env($variable)]} {
    puts "ERROR model_boundary: $variable is not set"
    exit 1
  }
}
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(MODEL_DIR)

proc fail {text} {
  puts "ERROR model_boundary: $::view $::mode $::corner: $text"
  if {[info exists ::results]} {
    close $::results
    file delete $::results_name.part
  }
  exit 1
}

if {$view ni {model flat compare}} {
  fail "VIEW must be model, flat or compare"
}
set corner_checks {slow setup typical {setup hold} fast hold}
if {![dict exists $corner_checks $corner]} {
  fail "no check is taken at corner $corner, only setup at slow and typical and hold at typical and fast"
}
set checks [dict get $corner_checks $corner]
set sides {setup max hold min}
set results_name [file join $out_dir ${mode}_${corner}_VIEW.txt]

# COMPARISON
# The difference is the model's slack less the flat slack, so a positive difference is optimism of the model.
# Pins whose worst path in either view starts or ends at a block port are kept apart in the table, because each
# view puts the port budgets on its own reference register.
proc read_results {name} {
  if {![file exists $name]} {
    fail "$name does not exist, run that session first"
  }
  set lines {}
  set handle [open $name]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    set counts {CLOCK 13 REFERENCE 10 LATENCY 10 PIN 12 SLEW 9 LOAD 9}
    set key [lindex $fields 0]
    if {![dict exists $counts $key] || [llength $fields] != [dict get $counts $key]} {
      fail "$name: cannot parse '$line'"
    }
    set value [lindex $fields [dict get {CLOCK 6 REFERENCE 7 LATENCY 7 PIN 8 SLEW 6 LOAD 6} $key]]
    if {![string is double -strict $value] && "$key $value" ni {"PIN untimed" "SLEW none"}} {
      fail "$name: cannot parse '$line'"
    }
    lappend lines $fields
  }
  close $handle
  return $lines
}

proc signed {value} {
  return [format "%+.1f" $value]
}

# Least, median and largest of {pin value ...} pairs
proc spread {entries} {
  set sorted [lsort -real -index 1 $entries]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  set median [lindex $sorted $middle 1]
  if {$count % 2 == 0} {
    set median [expr {($median + [lindex $sorted $middle-1 1]) / 2.0}]
  }
  return [list [lindex $sorted 0] $median [lindex $sorted end]]
}

proc compare_views {} {
  global mode corner checks results_name
  set bound [expr {[info exists ::env(MODEL_BOUND_PS)] ? $::env(MODEL_BOUND_PS) : 2.0}]
  if {![string is double -strict $bound] || $bound < 0} {
    fail "MODEL_BOUND_PS must be a number of ps at least 0, not '$bound'"
  }
  set status 0
  set clocks [dict create]
  set references [dict create]
  set latencies [dict create]
  set pins [dict create]
  set slews [dict create]
  set loads [dict create]
  foreach view {model flat} {
    set name [string map [list VIEW $view] $results_name]
    set counts [dict create]
    foreach fields [read_results $name] {
      set key [lindex $fields 0]
      if {[lindex $fields 1] ne $view || [lindex $fields 2] ne $mode || [lindex $fields 3] ne $corner} {
        fail "$name holds a line of another session: [join $fields]"
      }
      switch $key {
        CLOCK {
          dict set clocks $view [lindex $fields 4] [lrange $fields 5 end]
        }
        REFERENCE {
          dict set references $view [lindex $fields 4] [list [lindex $fields 5] [lindex $fields 7] [lindex $fields 9]]
        }
        LATENCY {
          dict set latencies $view [lindex $fields 4] [list [lindex $fields 5] [lindex $fields 7] [lindex $fields 9]]
        }
        PIN {
          lassign [lrange $fields 4 end] line_check slice port direction slack far start end
          if {$line_check ni $checks} {
            fail "$name times $line_check, this corner times [join $checks { and }]"
          }
          dict set pins [list $line_check $slice $port] $view [list $direction $slack $far $start $end]
          dict incr counts $line_check
        }
        SLEW {
          dict set slews $view [list [lindex $fields 4] [lindex $fields 5]] [lrange $fields 6 8]
        }
        LOAD {
          dict set loads $view [list [lindex $fields 4] [lindex $fields 5]] [lrange $fields 6 8]
        }
      }
    }
    foreach check $checks {
      if {![dict exists $counts $check]} {
        fail "$name holds no $check pin"
      }
      puts "model_boundary: [dict get $counts $check] $check pins from $name"
    }
  }

  # Slews come from the flat view and loads from the model view
  foreach table {slews loads} view {flat model} other {model flat} {
    set data [set $table]
    if {![dict exists $data $view]} {
      fail "the $view view holds no [string toupper [string range $table 0 end-1]] line"
    }
    if {[dict exists $data $other]} {
      fail "the $other view holds [string toupper [string range $table 0 end-1]] lines, which only the $view view writes"
    }
  }
  set slews [dict get $slews flat]
  set loads [dict get $loads model]

  # Same clocks in both views
  if {[dict get $clocks model] ne [dict get $clocks flat]} {
    dict for {view data} $clocks {
      dict for {clock text} $data {
        puts "ERROR model_boundary: $view clock $clock [join $text]"
      }
    }
    fail "the two views define different clocks"
  }
  dict for {clock text} [dict get $clocks model] {
    puts [format "CLOCK     %-6s %-7s %s %s, the same in both views" $mode $corner $clock [join $text]]
  }

  # Reference registers of the port budgets
  if {[lsort [dict keys [dict get $references model]]] ne [lsort [dict keys [dict get $references flat]]]} {
    fail "the views have reference registers for different clocks"
  }
  foreach check $checks {
    set edge [dict get {setup 2 hold 1} $check]
    dict for {clock data} [dict get $references model] {
      set flat [dict get $references flat $clock]
      puts [format "REFERENCE %-6s %-7s %-5s %-8s model %s %.1f ps, flat %s %.1f ps, flat less model %s ps" \
        $mode $corner $check $clock [lindex $data 0] [lindex $data $edge] [lindex $flat 0] [lindex $flat $edge] \
        [signed [expr {[lindex $flat $edge] - [lindex $data $edge]}]]]
    }
  }

  # Clock arrival at each slice's clock driver
  if {[lsort [dict keys [dict get $latencies model]]] ne [lsort [dict keys [dict get $latencies flat]]]} {
    fail "the views hold different slice instances"
  }
  foreach check $checks {
    set edge [dict get {setup 2 hold 1} $check]
    foreach slice [lsort -dictionary [dict keys [dict get $latencies model]]] {
      set model [dict get $latencies model $slice]
      set flat [dict get $latencies flat $slice]
      if {[lindex $model 0] ne [lindex $flat 0]} {
        fail "$slice is clocked by [lindex $model 0] in the model view and by [lindex $flat 0] flat"
      }
      puts [format "LATENCY   %-6s %-7s %-5s %-9s at %s: model %.1f ps, flat %.1f ps, model less flat %s ps" \
        $mode $corner $check $slice [lindex $model 0] [lindex $model $edge] [lindex $flat $edge] \
        [signed [expr {[lindex $model $edge] - [lindex $flat $edge]}]]]
    }
  }

  # Match the pins
  # The slice's Liberty view has VDD and VSS as signal pins, which the flat netlist lacks. A pin of one view only
  # is accepted when it is untimed.
  set groups [dict create]
  set compared [dict create]
  set untimed [dict create]
  set hidden [dict create]
  set directions [dict create]
  foreach key [lsort -dictionary [dict keys $pins]] {
    lassign $key check slice port
    set data [dict get $pins $key]
    foreach view {model flat} other {flat model} {
      if {![dict exists $data $other]} {
        if {[lindex [dict get $data $view] 1] ne "untimed"} {
          puts "ERROR model_boundary: $slice/$port is timed in the $view view and has no pin in the $other view ($check)"
          set status 1
        } else {
          dict lappend untimed [list $check $slice] "$port ($view view only)"
        }
      }
    }
    if {[dict size $data] != 2} continue
    lassign [dict get $data model] direction model_slack model_far model_start model_end
    lassign [dict get $data flat] flat_direction flat_slack flat_far flat_start flat_end
    if {$direction ne $flat_direction} {
      puts "ERROR model_boundary: $slice/$port is an $direction in the model view and an $flat_direction flat"
      set status 1
      continue
    }
    dict set directions [list $slice $port] $direction
    if {$model_slack eq "untimed" && $flat_slack eq "untimed"} {
      dict lappend untimed [list $check $slice] $port
      continue
    }
    if {$model_slack eq "untimed" || $flat_slack eq "untimed"} {
      puts "ERROR model_boundary: $slice/$port ($direction) is timed in one view only for $check, model $model_slack,\
        flat $flat_slack ($flat_start to $flat_end)"
      set status 1
      continue
    }
    set far [expr {"port" in [list $model_far $flat_far] ? "port" : "register"}]
    set difference [expr {$model_slack - $flat_slack}]
    dict lappend groups [list $check $slice $direction $far] [list $port $model_slack $flat_slack $difference]
    dict lappend compared $check [list $slice/$port $direction $model_slack $flat_slack $difference]
    if {$model_slack >= 0 && $flat_slack < 0} {
      dict lappend hidden $check "$slice/$port"
    }
  }
  if {$status} {
    fail "pins are unmatched between the views"
  }

  # Every slice input has its slew and every output its load
  dict for {pin direction} $directions {
    if {$direction eq "input" && ![dict exists $slews $pin]} {
      puts "ERROR model_boundary: [join $pin /] has no SLEW line in the flat view"
      set status 1
    }
    if {$direction eq "output" && ![dict exists $loads $pin]} {
      puts "ERROR model_boundary: [join $pin /] has no LOAD line in the model view"
      set status 1
    }
  }
  if {$status} {
    fail "slews or loads are missing"
  }

  set over 0
  set overall {}
  foreach check $checks {
    if {![dict exists $compared $check]} {
      fail "no pin is timed for $check in both views"
    }

    # Pins that neither view times, with the bits of a bus joined into ranges
    dict for {key ports} $untimed {
      lassign $key untimed_check slice
      if {$untimed_check ne $check} continue
      set names {}
      set buses [dict create]
      foreach port $ports {
        if {[regexp {^(.+)\[([0-9]+)\]$} $port -> base index]} {
          if {![dict exists $buses $base]} {
            lappend names $base
          }
          dict lappend buses $base $index
        } else {
          lappend names $port
        }
      }
      set text {}
      foreach name $names {
        if {![dict exists $buses $name]} {
          lappend text $name
          continue
        }
        set indices [lsort -integer [dict get $buses $name]]
        set first [lindex $indices 0]
        set last $first
        foreach index [concat [lrange $indices 1 end] end] {
          if {$index ne "end" && $index == $last + 1} {
            set last $index
            continue
          }
          lappend text [expr {$first == $last ? "$name\[$first\]" : "$name\[$last:$first\]"}]
          set first $index
          set last $index
        }
      }
      puts [format "UNTIMED   %-6s %-7s %-5s %-9s %d pins: %s" $mode $corner $check $slice [llength $ports] \
        [join $text ", "]]
    }

    # Table
    set extremes [dict create]
    foreach key [lsort -dictionary [dict keys $groups [list $check *]]] {
      lassign [lrange $key 1 end] slice direction far
      set entries [dict get $groups $key]
      set model [lindex [lsort -real -index 1 $entries] 0]
      set flat [lindex [lsort -real -index 2 $entries] 0]
      set largest [lindex $entries 0]
      foreach entry $entries {
        if {abs([lindex $entry 3]) > abs([lindex $largest 3])} {
          set largest $entry
        }
      }
      puts [format "BOUNDARY  %-6s %-7s %-5s %-9s %-6s %-8s model %6.1f at %-16s flat %6.1f at %-16s difference %6s\
        largest %6s at %-16s %3d pins" $mode $corner $check $slice $direction $far [lindex $model 1] [lindex $model 0] \
        [lindex $flat 2] [lindex $flat 0] [signed [expr {[lindex $model 1] - [lindex $flat 2]}]] \
        [signed [lindex $largest 3]] [lindex $largest 0] [llength $entries]]
      foreach entry $entries {
        set difference [lindex $entry 3]
        foreach sense {optimistic pessimistic} sign {1 -1} {
          if {$sign * $difference <= 0} continue
          if {![dict exists $extremes $far $sense] ||
              $sign * $difference > $sign * [lindex [dict get $extremes $far $sense] 0]} {
            dict set extremes $far $sense [list $difference $slice/[lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
          }
        }
      }
    }

    # Largest difference either way
    foreach far {register port} {
      set text {}
      foreach sense {optimistic pessimistic} {
        if {[dict exists $extremes $far $sense]} {
          lassign [dict get $extremes $far $sense] difference pin model flat
          lappend text [format "%s by up to %s ps at %s (model %.1f, flat %.1f)" $sense [signed $difference] $pin \
            $model $flat]
        } else {
          lappend text "$sense at no pin"
        }
      }
      puts [format "LARGEST   %-6s %-7s %-5s %-8s %s" $mode $corner $check $far [join $text ", "]]
    }
    set missed [expr {[dict exists $hidden $check] ? [dict get $hidden $check] : {}}]
    puts [format "HIDDEN    %-6s %-7s %-5s %d pins meet on the model and miss flat%s" $mode $corner $check \
      [llength $missed] [expr {[llength $missed] ? ": [join $missed]" : ""}]]

    # Pin groups over all instances
    # A group is the port name up to its first underscore, so rst_pix_n is rst, and its inputs and outputs are
    # kept apart.
    set families [dict create]
    foreach entry [dict get $compared $check] {
      lassign $entry pin direction model flat difference
      set port [lindex [split $pin /] end]
      dict lappend families [list [lindex [split $port _] 0] $direction] [list $pin $difference]
    }
    set prefixes [lsort -unique [lmap key [dict keys $families] {lindex $key 0}]]
    set keys {}
    foreach prefix [concat {fill seq cfg coef out scan rst} $prefixes] {
      foreach direction {input output} {
        set key [list $prefix $direction]
        if {[dict exists $families $key] && $key ni $keys} {
          lappend keys $key
        }
      }
    }
    foreach key $keys {
      lassign [spread [dict get $families $key]] least median largest
      puts [format "GROUP     %-6s %-7s %-5s %-5s %-6s optimism %6s ps at %-24s pessimism %6s ps at %-24s %4d pins" \
        $mode $corner $check {*}$key [signed [lindex $largest 1]] [lindex $largest 0] [signed [lindex $least 1]] \
        [lindex $least 0] [llength [dict get $families $key]]]
    }

    # Bound on the optimism
    foreach entry [lsort -real -decreasing -index 4 [dict get $compared $check]] {
      lassign $entry pin direction model flat difference
      lappend overall [list "$check at $pin" $difference]
      if {$difference > $bound} {
        puts [format "ERROR model_boundary: %s %s %s %s optimistic by %s ps, over the %.1f ps bound (model %.1f ps,\
          flat %.1f ps)" $pin $mode $corner $check [signed $difference] $bound $model $flat]
        incr over
      }
    }
  }

  # Slew into the slices and load on their outputs
  # Inputs that no check of the corner times and the clock pins are listed apart from the timed inputs, so that
  # the constant nets of a mode do not set the range.
  foreach table {slews loads} item {SLEW LOAD} unit {ps fF} direction {inputs outputs} {
    set kinds [dict create]
    dict for {pin data} [set $table] {
      lassign $data value far_pin kind
      if {$value eq "none"} {
        dict lappend kinds "$kind none" [join $pin /]
        continue
      }
      dict lappend kinds $kind [list [join $pin /] $value $far_pin]
    }
    foreach kind {timed untimed clock} {
      if {![dict exists $kinds $kind]} continue
      lassign [spread [dict get $kinds $kind]] least median largest
      set text [format "least %.1f %s, median %.1f %s, largest %.1f %s at %s" [lindex $least 1] $unit $median $unit \
        [lindex $largest 1] $unit [lindex $largest 0]]
      if {$item eq "SLEW"} {
        append text " ([lindex $largest 2])"
      }
      puts [format "%-9s %-6s %-7s %-7s %-7s %s, %d pins" $item $mode $corner $kind $direction $text \
        [llength [dict get $kinds $kind]]]
    }
    foreach kind {timed untimed clock} {
      if {![dict exists $kinds "$kind none"]} continue
      set names [lsort -dictionary [dict get $kinds "$kind none"]]
      puts [format "%-9s %-6s %-7s %-7s %-7s with no load inside the slice, %d pins: %s" $item $mode $corner $kind \
        $direction [llength $names] [join $names ", "]]
    }
  }

  # Summary
  lassign [spread $overall] least median largest
  puts [format "SUMMARY   %-6s %-7s optimism %s ps (%s), pessimism %s ps (%s), %d pins over the %.1f ps bound: %s" \
    $mode $corner [signed [lindex $largest 1]] [lindex $largest 0] [signed [lindex $least 1]] [lindex $least 0] \
    $over $bound [expr {$over ? "FAIL" : "PASS"}]]
  return [expr {$over > 0}]
}

if {$view eq "compare"} {
  exit [compare_views]
}

proc input_file {name} {
  if {![file exists $name]} {
    fail "$name does not exist"
  }
  puts "model_boundary: reading $name"
  return $name
}

proc env_file {variable default} {
  set name [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  return [input_file [string map [list CORNER $::corner] $name]]
}

# The results are written under a temporary name and renamed at the end, so that a session that stops leaves
# no file for the comparison to read.
set results_name [string map [list VIEW $view] $results_name]
file mkdir $out_dir
file delete $results_name
set results [open $results_name.part w]
puts $results "# written by scripts/model_boundary.tcl, $view view, $mode mode, $corner corner"

proc record {fields} {
  set line [join [concat [lindex $fields 0] $::view $::mode $::corner [lrange $fields 1 end]]]
  puts $::results $line
  puts $line
}

# LIBRARIES
# One corner a session, as in flat timing. In the model view the slice is a cell of its own Liberty view, which
# SLICE_VIEWS can take from another build.
set ::env(BUILD_DIR) [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/top.cfg.tcl
puts "model_boundary: $view view, mode $mode, corner $corner, [join $checks { and }]"
suppress_msg 1140 1212
set libs [concat [cell_libs $corner $vts] $macro_libs]
if {$view eq "model"} {
  if {[info exists ::env(SLICE_VIEWS)]} {
    if {[string first CORNER $::env(SLICE_VIEWS)] < 0} {
      fail "SLICE_VIEWS is $::env(SLICE_VIEWS), which has no CORNER in it for the corner's view"
    }
    lappend libs [string map [list CORNER $corner] $::env(SLICE_VIEWS)]
  } else {
    set libs [concat $libs [dict get $block_libs $corner]]
  }
}
foreach lib $libs {
  read_liberty [input_file $lib]
}

# NETLISTS AND PARASITICS
if {$view eq "flat"} {
  read_verilog [env_file SLICE_NETLIST $build_dir/slice/final.v]
}
read_verilog [env_file TOP_NETLIST $build_dir/top/final.v]
link_design guillemot
set slices [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == guillemot_slice"] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  fail "found [llength $slices] slice instances, 8 expected"
}
read_spef [env_file TOP_SPEF $build_dir/top/final.spef]
if {$view eq "flat"} {
  set slice_spef [env_file SLICE_SPEF $build_dir/slice/final.spef]
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# CONSTRAINTS
# Both views read the top constraints with the clock tree built. The SRAM derates are part of the slice, so
# the flat view takes them from the slice constraints, and the model view has them inside its arcs.
set ::clock_tree_built 1
read_sdc [input_file constraints/guillemot.$mode.sdc]
if {$view eq "flat"} {
  set slice_sdc [input_file constraints/guillemot_slice.$mode.sdc]
  set handle [open $slice_sdc]
  foreach line [split [read $handle] \n] {
    if {[string match "set_timing_derate *fakeram*" $line]} {
      puts "model_boundary: from $slice_sdc: $line"
      eval $line
    }
  }
  close $handle
}
set_propagated_clock [all_clocks]

# CLOCKS
# The latest (max) or earliest (min) arrival of the rising clock edge at a leaf pin.
proc rise_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "\\s$clock \\^ \\(clock (prop|ideal)\\)" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc arrivals {pin clock} {
  set early [rise_arrival $pin $clock min]
  set late [rise_arrival $pin $clock max]
  if {$early eq "" || $late eq ""} {
    fail "$clock does not reach [get_full_name $pin]"
  }
  return [format "early %.3f late %.3f" $early $late]
}

report_worst_slack -max
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set object [get_clocks $clock]
  set waveform [join [lmap time [$object waveform] {format %.1f [sta::time_sta_ui $time]}] /]
  set sources [join [lsort [lmap pin [$object sources] {get_full_name $pin}]] ,]
  record [list CLOCK $clock period [format %.1f [get_property $object period]] waveform $waveform \
    sources $sources propagated [$object is_propagated]]
}

# A clock's port budgets count from its port registers' reference where the constraints chose one, else from the
# register nearest the mean arrival of all registers. Either is measured in the session's own view.
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  dict set references $clock $label
}
foreach clock [array names ::clock_reference] {
  dict set references $clock [lindex $::clock_reference($clock) 0]
}
foreach clock [lsort [dict keys $references]] {
  set label [dict get $references $clock]
  set pin [sta::find_pin $label]
  if {$pin eq "NULL"} {
    fail "the reference register pin $label of $clock is not in the netlist"
  }
  record [list REFERENCE $clock $label [arrivals $pin $clock]]
}

# The slice's own insertion delay is inside the model's arcs, so the views are compared at the top's driver of
# each slice's clock pin, where only the load that the slice presents differs.
set clock_ports {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set connected [$pin connected_pin_iterator]
    set driver ""
    set is_clock 0
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf]} continue
      if {[sta::is_clock $other]} {
        set is_clock 1
      }
      if {[$other is_driver] && ![string match $slice/* [get_full_name $other]]} {
        set driver $other
      }
    }
    $connected finish
    if {!$is_clock} continue
    if {$driver eq ""} {
      fail "the clock pin [get_full_name $pin] has no driver at the top"
    }
    set clocks {}
    foreach clock [all_clocks] {
      if {[rise_arrival $driver [get_full_name $clock] max] ne ""} {
        lappend clocks [get_full_name $clock]
      }
    }
    if {[llength $clocks] != 1} {
      fail "[get_full_name $driver] carries the clocks {$clocks}, one expected"
    }
    record [list LATENCY $slice [get_full_name $driver] [arrivals $driver [lindex $clocks 0]]]
    lappend clock_ports [get_full_name $pin]
  }
}
if {[llength $clock_ports] != [llength $slices]} {
  fail "found the clock pins {$clock_ports}, one a slice expected"
}

# BOUNDARY PINS
# Every slice pin but the clock gets its worst path through the pin for each check of the corner. For an input
# that is the path to the first register inside, for an output the path from the last register inside. As a check
# on the path search, the leaf pins on the far side of the pin (inside the slice for an input, outside for an
# output) must have a slack exactly when it finds a path. Their slack is not compared, because a pin's slack is not
# exact where clock paths reconverge.
set timed 0
set timed_pins [dict create]
set worst [dict create]
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $slice/] end]
    if {$name in $clock_ports} continue
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      fail "$name is a pin of direction $direction"
    }

    foreach check $checks {
      set side [dict get $sides $check]
      set far_timed 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} continue
        if {[string match $slice/* [get_full_name $other]] != ($direction eq "input")} continue
        if {[get_property $other slack_$side] ne "INF"} {
          set far_timed 1
        }
      }
      $connected finish

      set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        if {$far_timed} {
          fail "$name has no $check path through it, but the pins beyond it are timed"
        }
        record [list PIN $check $slice $port $direction untimed none - -]
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if {!$far_timed} {
        fail "$name has a $check path through it, but no pin beyond it is timed"
      }
      set start [get_property $end startpoint]
      set stop [get_property $end endpoint]
      set far [expr {[[expr {$direction eq "input" ? $start : $stop}] is_top_level_port] ? "port" : "register"}]
      record [list PIN $check $slice $port $direction [format %.3f $slack] $far [get_full_name $start] \
        [get_full_name $stop]]
      incr timed
      dict set timed_pins $name 1
      set key [list $check $slice $direction $far]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $pin]
      }
    }
  }
  foreach check $checks {
    foreach direction {input output} {
      if {![dict exists $worst [list $check $slice $direction register]] &&
          ![dict exists $worst [list $check $slice $direction port]]} {
        fail "no $check path through any $direction of $slice"
      }
    }
  }
}

# SLEW INTO THE SLICES
# A hierarchical pin has no vertex in the flat view, so the slew that the top delivers at a slice input is taken
# as the worst of the leaf loads inside the slice on its net (rise or fall, max).
proc pin_kind {name} {
  if {$name in $::clock_ports} {
    return clock
  }
  return [expr {[dict exists $::timed_pins $name] ? "timed" : "untimed"}]
}

if {$view eq "flat"} {
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      set slew none
      set load -
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_leaf] || ![$other is_load] || ![string match $slice/* [get_full_name $other]]} continue
        set value [get_property $other slew_max]
        if {$slew eq "none" || $value > $slew} {
          set slew $value
          set load [get_full_name $other]
        }
      }
      $connected finish
      if {$slew ne "none"} {
        set slew [format %.3f $slew]
      }
      record [list SLEW $slice [string range $name [string length $slice/] end] $slew $load [pin_kind $name]]
    }
  }
}

# LOAD ON THE SLICE OUTPUTS
# In the model view a slice output is the driver of exactly the top's net, so its load is that net's wire and
# load pins. The output pin's own capacitance in the slice's view is taken off. An output that the top leaves
# open has no net and no load.
if {$view eq "model"} {
  set scene [sta::cmd_scene]
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      set net [$pin net]
      set load 0.0
      set fanout 0
      if {$net ne "NULL"} {
        set load [expr {[$net capacitance $scene max] - [[$pin liberty_port] capacitance $scene max]}]
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
            incr fanout
          }
        }
        $connected finish
      }
      record [list LOAD $slice [string range $name [string length $slice/] end] \
        [format %.3f [sta::capacitance_sta_ui $load]] $fanout [pin_kind $name]]
    }
  }
}
close $results
file rename -force $results_name.part $results_name

# WORST PATHS
dict for {key data} $worst {
  lassign $data slack pin
  puts [format "WORST     %-6s %-6s %-7s %-5s %-9s %-6s %-8s %6.1f ps at %s" $view $mode $corner {*}$key $slack \
    [get_full_name $pin]]
}
dict for {key data} $worst {
  report_checks -through [lindex $data 1] -path_delay [dict get $sides [lindex $key 0]] -digits 1 \
    -format full_clock_expanded
}
puts "model_boundary: $view $mode $corner, $timed pins timed, results in $results_name"
