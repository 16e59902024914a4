source flow/view_liberty.tcl

# BOTH MODES
set names $::env(VIEW_TABLES)
set tables [read_tables [lindex $names 0]]
foreach name [lrange $names 1 end] {
  lassign [merge_tables $tables [read_tables $name]] tables notes
  foreach note $notes {
    puts "merge_views: $note"
  }
}

# The skeleton of the first mode, under the library name of the merged view.
set skeleton $::env(VIEW_SKELETON)
set library $::env(VIEW_LIBRARY)
set handle [open $skeleton]
set text [read $handle]
close $handle
if {![regsub {^library \([^)]*\)} $text "library ($library)" text]} {
  error "merge_views: $skeleton does not begin with a library group"
}
set renamed $::env(VIEW_OUT).skeleton
set handle [open $renamed w]
puts -nonewline $handle $text
close $handle
write_view $renamed $tables $::env(VIEW_OUT)
file delete $renamed
puts "merge_views: [llength $names] modes into $::env(VIEW_OUT)"
