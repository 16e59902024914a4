set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set synchronizers {}
set handle [open $out_dir/synchronizers.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} {
    lappend synchronizers $line
  }
}
close $handle

# A flop keeps its name, D, CLK and QN nets when it becomes a scan flop. SI stays open until the chains are
# stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {$name in $synchronizers} continue
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "Scan flops: $swapped swapped, [llength $synchronizers] synchronizer flops kept"
