yosys -import

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
set rtl_dir $::env(RTL_DIR)
source flow/kit.tcl
source flow/$level.cfg.tcl
file mkdir $out_dir/reports

# LIBRARIES
set slow_libs [cell_libs slow $vts]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set sources {}
foreach pattern $rtl_files {
  regsub {^rtl/} $pattern {} pattern
  lappend sources {*}[lsort [glob -nocomplain $rtl_dir/$pattern]]
}
set slang_args {}
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
read_slang -D SYNTHESIS --keep-hierarchy --top $design {*}$slang_args {*}$sources
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire

# Mark the synchronizer flops before mapping adds flops of the same kind, so the scan swap can leave them out.
setattr -set synchronizer 1 sync_bit*/t:DFF* reset_sync*/t:DFF*

# MAPPING
set primary_vt [lindex $vts 0]
dfflibmap -liberty [lindex [cell_libs slow $primary_vt] end] {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[dict get $vt_tags $primary_vt]"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_delay_target -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# CELLS PER UNIT
set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
set unit_cells [dict create]
set unit_area [dict create]
foreach module [lsort [tee -q -s result.string select -list-mod *]] {
  set unit [lindex [split $module {$}] 0]
  set text [tee -q -s result.string stat {*}$stat_args $module]
  regexp {(\d+)\s+\S+\s+cells} $text -> cells
  regexp {Chip area for module \S+: ([0-9.]+)} $text -> area
  if {![dict exists $unit_cells $unit]} {
    dict set unit_cells $unit 0
    dict set unit_area $unit 0.0
  }
  dict incr unit_cells $unit $cells
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set report [open $out_dir/reports/synth_units.rpt w]
puts $report [format "%-24s %8s %10s" unit cells area_um2]
dict for {unit cells} $unit_cells {
  puts $report [format "%-24s %8d %10.1f" $unit $cells [dict get $unit_area $unit]]
}
close $report

# NETLIST
flatten
opt_clean -purge

# A hardened block is linked by name alone, so its instances carry no parameters.
foreach name $blackboxes {
  set params {}
  foreach {match param} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$name]] {
    lappend params $param
  }
  foreach param [lsort -unique $params] {
    setparam -unset $param t:$name
  }
}
set vt_tag [dict get $vt_tags $primary_vt]
hilomap -singleton -hicell ${tie_high}_$vt_tag H -locell ${tie_low}_$vt_tag L
splitnets
opt_clean -purge
tee -q -o $out_dir/reports/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

set handle [open $out_dir/synchronizers.txt w]
foreach cell [tee -q -s result.string select -list a:synchronizer] {
  puts $handle [string map {\\ {}} [lindex [split $cell /] end]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
