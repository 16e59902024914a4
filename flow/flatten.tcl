yosys -import
set build_dir $::env(BUILD_DIR)
set ::env(LEVEL) top
source flow/kit.tcl
source flow/top.cfg.tcl

# CELLS
# Kit cells and SRAMs stay black boxes, read from the slow views for their ports only.
foreach lib [concat [cell_libs slow $vts] $macro_libs] {
  read_liberty -lib $lib
}

# LEVELS
read_verilog $build_dir/slice/final.v
read_verilog $build_dir/top/final.v
hierarchy -check -top $design
flatten
stat
write_verilog -noattr $build_dir/flat/$design.v
