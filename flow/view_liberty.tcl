# TABLES
# A tables file holds one Tcl dict: the level's design name, the index values, and for each pin its clock and
# arcs. Constraint and delay tables are lists of rows, one row for each value of index_1.
proc read_tables {name} {
  set handle [open $name]
  set tables [read $handle]
  close $handle
  foreach key {design index pins} {
    if {![dict exists $tables $key]} {
      error "view_liberty: $name has no $key"
    }
  }
  return $tables
}

proc write_tables {tables name} {
  set handle [open $name.part w]
  puts $handle $tables
  close $handle
  file rename -force $name.part $name
}

proc combine_rows {operator first second} {
  lmap row_first $first row_second $second {
    lmap value_first $row_first value_second $row_second {
      format %.4f [tcl::mathfunc::$operator $value_first $value_second]
    }
  }
}

proc largest_difference {first second} {
  set largest 0.0
  foreach row_first $first row_second $second {
    foreach value_first $row_first value_second $row_second {
      set largest [expr {max($largest, abs($value_first - $value_second))}]
    }
  }
  return $largest
}

# MODES TOGETHER
# The sign-off of the level above reads one view a corner for both modes. Each constraint takes the larger value
# of the two modes, each early clock tree path the smaller and each late one the larger. A delay arc is the same
# path in both modes, so the larger value is kept and the difference is reported.
proc merge_tables {first second} {
  if {[dict get $first index] ne [dict get $second index] || [dict get $first design] ne [dict get $second design]} {
    error "view_liberty: the tables have different designs or indices"
  }
  set merged $first
  set notes {}
  dict for {pin data} [dict get $second pins] {
    if {![dict exists $first pins $pin]} {
      error "view_liberty: pin $pin is in one mode's tables only"
    }
    set other [dict get $first pins $pin]
    if {[dict exists $other clock] && [dict exists $data clock] && [dict get $other clock] ne [dict get $data clock]} {
      error "view_liberty: $pin is related to [dict get $other clock] in one mode and [dict get $data clock] in the other"
    }
    dict for {arc edges} $data {
      if {$arc in {clock limit capacitance}} continue
      if {![dict exists $other $arc]} {
        dict set merged pins $pin $arc $edges
        if {[dict exists $data clock]} {
          dict set merged pins $pin clock [dict get $data clock]
        }
        continue
      }
      dict for {edge rows} $edges {
        if {![dict exists $other $arc $edge]} {
          dict set merged pins $pin $arc $edge $rows
          continue
        }
        set rows_other [dict get $other $arc $edge]
        switch $arc {
          setup - hold - tree_max {
            set result [combine_rows max $rows_other $rows]
          }
          tree_min {
            set result [combine_rows min $rows_other $rows]
          }
          early_delay - early_transition {
            set result [combine_rows min $rows_other $rows]
          }
          delay {
            set result [combine_rows max $rows_other $rows]
            set difference [largest_difference $rows_other $rows]
            if {$difference > 0.5} {
              lappend notes [format "%s %s %s differs by %.2f ps between the modes" $pin $arc $edge $difference]
            }
          }
          transition {
            set result [combine_rows max $rows_other $rows]
          }
          default {
            error "view_liberty: unknown arc $arc at $pin"
          }
        }
        dict set merged pins $pin $arc $edge $result
      }
    }
  }
  dict for {pin data} [dict get $first pins] {
    if {![dict exists $second pins $pin]} {
      error "view_liberty: pin $pin is in one mode's tables only"
    }
  }
  return [list $merged $notes]
}

# LIBERTY
proc index_text {values} {
  return "\"[join [lmap value $values {format %.4f $value}] {, }]\""
}

proc table_text {indent kind template index_1 index_2 rows} {
  set text "$indent$kind\($template\) \{\n"
  append text "$indent  index_1\([index_text $index_1]\);\n"
  if {$index_2 ne ""} {
    append text "$indent  index_2\([index_text $index_2]\);\n"
    set lines [lmap row $rows {string cat \" [join $row {, }] \"}]
    append text "$indent  values\([join $lines ", \\\n$indent    "]\);\n"
  } else {
    append text "$indent  values\(\"[join [lindex $rows 0] {, }]\"\);\n"
  }
  append text "$indent\}\n"
  return $text
}

proc pin_timing {data index indent} {
  set clock_index [dict get $index clock]
  set text ""
  foreach {arc type} {setup setup_rising hold hold_rising} {
    if {![dict exists $data $arc]} continue
    append text "${indent}timing() \{\n"
    append text "$indent  related_pin : \"[dict get $data clock]\";\n"
    append text "$indent  timing_type : $type;\n"
    foreach edge {rise fall} {
      if {[dict exists $data $arc $edge]} {
        append text [table_text "$indent  " ${edge}_constraint constraint_template [dict get $index input] \
          $clock_index [dict get $data $arc $edge]]
      }
    }
    append text "$indent\}\n"
  }
  # The early arc holds while the clock pin is high, which it always is just after its rising edge. Its
  # condition keeps it beside the late arc, and timers take the smaller of the two in early analysis.
  foreach {delay transition condition} {delay transition "" early_delay early_transition clock} {
    if {![dict exists $data $delay]} continue
    append text "${indent}timing() \{\n"
    append text "$indent  related_pin : \"[dict get $data clock]\";\n"
    append text "$indent  timing_type : rising_edge;\n"
    if {$condition eq "clock"} {
      append text "$indent  when : \"[dict get $data clock]\";\n"
    }
    foreach edge {rise fall} {
      if {[dict exists $data $delay $edge]} {
        append text [table_text "$indent  " cell_$edge delay_template $clock_index [dict get $index load] \
          [dict get $data $delay $edge]]
        append text [table_text "$indent  " ${edge}_transition delay_template $clock_index [dict get $index load] \
          [dict get $data $transition $edge]]
      }
    }
    append text "$indent\}\n"
  }
  foreach {arc type} {tree_min min_clock_tree_path tree_max max_clock_tree_path} {
    if {![dict exists $data $arc]} continue
    append text "${indent}timing() \{\n"
    append text "$indent  timing_sense : positive_unate;\n"
    append text "$indent  timing_type : $type;\n"
    foreach edge {rise fall} {
      append text [table_text "$indent  " cell_$edge tree_template $clock_index "" [list [dict get $data $arc $edge]]]
    }
    append text "$indent\}\n"
  }
  return $text
}

# The view keeps the cell, its pins, buses, area and pin capacitances as write_timing_model wrote them in the same
# session, and replaces every timing group, the table templates and the limits.
proc write_view {skeleton tables name} {
  set index [dict get $tables index]
  set pins [dict get $tables pins]
  set handle [open $skeleton]
  set lines [split [read $handle] \n]
  close $handle

  set templates "  lu_table_template(constraint_template) \{\n"
  append templates "    variable_1 : constrained_pin_transition;\n    variable_2 : related_pin_transition;\n"
  append templates "    index_1([index_text [dict get $index input]]);\n    index_2([index_text [dict get $index clock]]);\n  \}\n"
  append templates "  lu_table_template(delay_template) \{\n"
  append templates "    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
  append templates "    index_1([index_text [dict get $index clock]]);\n    index_2([index_text [dict get $index load]]);\n  \}\n"
  append templates "  lu_table_template(tree_template) \{\n"
  append templates "    variable_1 : input_net_transition;\n"
  append templates "    index_1([index_text [dict get $index clock]]);\n  \}\n"

  set output ""
  set depth 0
  set skip_depth -1
  set pin ""
  set pin_depth -1
  set templates_written 0
  set written {}
  foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    set before $depth
    set depth [expr {$depth + $opens - $closes}]
    if {$skip_depth >= 0} {
      if {$depth <= $skip_depth} {
        set skip_depth -1
      }
      continue
    }
    if {[regexp {^\s*cell\s*\(} $line]} {
      append output $templates
      set templates_written 1
    }
    if {[regexp {^\s*lu_table_template\(} $line] || ($pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line])} {
      set skip_depth $before
      if {$depth <= $skip_depth} {
        set skip_depth -1
      }
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> found]} {
      set pin $found
      set pin_depth $before
      append output $line\n
      continue
    }
    if {$pin ne "" && $depth == $pin_depth} {
      if {[dict exists $pins $pin]} {
        set data [dict get $pins $pin]
        append output [pin_timing $data $index [string repeat " " [expr {2 * $pin_depth + 2}]]]
        lappend written $pin
      }
      set pin ""
      set pin_depth -1
      append output $line\n
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
      if {[dict exists $pins $pin capacitance]} {
        lassign [dict get $pins $pin capacitance] early late
        set line [format "%scapacitance : %.4f;" $indent $late]
        foreach edge {rise fall} {
          append line [format "\n%s%s_capacitance : %.4f;\n%s%s_capacitance_range (%.4f, %.4f);" $indent $edge $late \
            $indent $edge $early $late]
        }
      }
      append output $line\n
      if {[dict exists $pins $pin limit]} {
        lassign [dict get $pins $pin limit] kind value
        append output "$indent$kind : [format %.4f $value];\n"
      }
      continue
    }
    append output $line\n
  }
  if {!$templates_written} {
    error "view_liberty: $skeleton has no cell"
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $written} {
      error "view_liberty: pin $pin of the tables is not in $skeleton"
    }
  }
  set handle [open $name.part w]
  puts -nonewline $handle [string trimright $output \n]\n
  close $handle
  file rename -force $name.part $name
}
