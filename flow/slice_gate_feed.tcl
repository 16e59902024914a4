set checkpoint start
source flow/load.tcl
set block [ord::get_db_block]

# WINDOW ROW GATES
# Release 1.0 hung the window rows' clock gates on the tree's root net, each behind a buffer, so a window register
# and an ungated register share nothing below the root buffer, and the 5% derate counts over all of their latency
# below it. Each gate now takes its clock from the register tree's first branching net, without its buffer. That
# branching stage and the gate's buffer take about the same time (23 and 26 ps at SS), so the rows keep their
# latency, and their pairs with the ungated registers share one buffer more.
remove_fillers
set feed [$block findNet clknet_0_clk_pix_regs]
set report [open $out_dir/reports/regate_cells.txt w]
set unwired [dict create [$feed getName] 1]
foreach row {0 1 2} {
  set buffer [$block findInst clkbuf_gate_u_window_g_row_${row}__u_gate_u_icg]
  set gate [$block findInst "u_window.g_row\\\[$row\\\].u_gate.u_icg"]
  if {$buffer eq "NULL" || $gate eq "NULL"} {
    utl::error FLW 54 "Gate feed: row $row has no gate buffer or clock gate"
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {[$output getITermCount] != 2} {
    utl::error FLW 55 "Gate feed: [$output getName] drives more than the clock gate of row $row"
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $clock_pin connect $feed
  dict set unwired [$input getName] 1
  puts $report [list removed clkbuf_gate_u_window_g_row_${row}__u_gate_u_icg]
}

# The two trunks lose their wires and are routed by flow/eco_route.tcl with every other wire held, at the LEF's
# spacing (see flow/slice_clock_eco.tcl).
foreach name [dict keys $unwired] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts $report [list spacing_rule_removed $name [[$net getNonDefaultRule] getName]]
    $net setNonDefaultRule NULL
  }
}
close $report
utl::report "Gate feed: the window rows' clock gates hang on [$feed getName]; nets to route: [dict keys $unwired]"
write_db $out_dir/regate.odb
