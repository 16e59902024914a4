set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
source flow/kit.tcl
source flow/$level.cfg.tcl

read_db $out_dir/final.odb
write_def $out_dir/final.def

# Every cell of the design comes from its library's GDS, and the slice from its own final GDS at the top.
set cell_gds {}
foreach vt $vts {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds
}
set lefs [concat [list $tech_lef] [cell_lefs $vts] $macro_lefs $block_lefs]
exec $::env(PYTHON_EXE) flow/stream.py $design $out_dir/final.def $out_dir/final.gds \
  $platform_dir/KLayout/asap7.lyt $lefs [concat $cell_gds $block_gds] >@ stdout 2>@ stderr
