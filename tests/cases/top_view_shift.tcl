# Deliberate test bug: writes a copy of a Liberty view with every value of one pin's table moved by a number of
# ps, for top_model_boundary.tcl to reject. Arguments: view in, view out, pin, timing type, table, shift.
if {[llength $argv] != 6} {
  puts "usage: tclsh top_view_shift.tcl VIEW_IN VIEW_OUT PIN TIMING_TYPE TABLE SHIFT"
  exit 1
}
lassign $argv view_in view_out pin timing_type table shift

proc stop {text} {
  puts "top_view_shift: $text"
  exit 1
}

proc group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $at
        }
      }
    }
  }
  stop "a group opened at character $open does not close"
}

# Every group of a kind within a range of the text, as pairs of its opening and closing brace.
proc groups {text first last pattern} {
  set found {}
  set at $first
  while {[regexp -start $at -indices $pattern[string cat {\s*\{}] $text match] && [lindex $match 1] < $last} {
    set open [lindex $match 1]
    set close [group_end $text $open]
    lappend found [list $open $close]
    set at [expr {$close + 1}]
  }
  return $found
}

set handle [open $view_in]
set text [read $handle]
close $handle

set name [string map {[ \\[ ] \\]} $pin]
set pins [groups $text 0 [string length $text] "\\mpin\\s*\\(\\s*\"?$name\"?\\s*\\)"]
if {[llength $pins] != 1} {
  stop "$view_in has [llength $pins] pins $pin, one expected"
}
lassign [lindex $pins 0] pin_open pin_close
set tables {}
foreach timing [groups $text $pin_open $pin_close {\mtiming\s*\(\s*\)}] {
  lassign $timing open close
  if {![regexp "timing_type\\s*:\\s*$timing_type\\s*;" [string range $text $open $close]]} continue
  set tables [concat $tables [groups $text $open $close "\\m$table\\s*\\(\[^)\]*\\)"]]
}
if {[llength $tables] != 1} {
  stop "$pin has [llength $tables] $timing_type $table tables, one expected"
}

lassign [lindex $tables 0] open close
set body [string range $text $open $close]
if {![regexp -indices {values\s*\(([^)]*)\)} $body -> range]} {
  stop "the $timing_type $table of $pin has no values"
}
set values [string range $body {*}$range]
set count 0
set shifted ""
foreach {all before number} [regexp -all -inline {([^0-9eE.+-]*)([-+0-9.eE]+)} $values] {
  append shifted $before [format %.5f [expr {$number + $shift}]]
  incr count
}
regexp {[^-+0-9.eE]*$} $values tail
append shifted $tail
set body [string replace $body {*}$range $shifted]
set text [string replace $text $open $close $body]

set handle [open $view_out w]
puts -nonewline $handle $text
close $handle
puts "top_view_shift: $pin $timing_type $table moved by $shift ps, $count entries, view in $view_out"
