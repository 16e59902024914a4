set checkpoint adjust
source flow/load.tcl
set block [ord::get_db_block]

# CLOCK TRIM
set handle [open $out_dir/clock_trim.txt]
set swaps 0
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    utl::error FLW 10 "Clock trim names $name and $master, which do not both exist"
  }
  $inst swapMaster $cell
  incr swaps
}
close $handle
utl::report "Clock trim: $swaps buffers swapped"
write_db $out_dir/adjust.odb

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/adjust.spef
}
report_stage adjust_trimmed
