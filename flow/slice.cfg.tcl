# DESIGN
set design guillemot_slice
set rtl_files {
  rtl/guillemot_slice.sv
  rtl/slice_*.sv
  rtl/sram_line_bank.sv
  rtl/sram_coef_table.sv
  rtl/clock_gate.sv
  rtl/sync_bit.sv
  rtl/reset_sync.sv
}
set blackboxes {}
set sdc_func constraints/guillemot_slice.func.sdc

# LIBRARIES
set vts {LVT RVT SLVT}
set block_lefs {}
set block_gds {}
set block_libs {slow {} typical {} fast {}}

# SYNTHESIS
set synth_delay_target 750          ;# ps, ABC's goal below the 889 ps period

# FLOORPLAN
set utilization 0.53
set core_margin 1.08                ;# um between die edge and rows
set macro_halo 1.08                 ;# um of row cut around every macro
set hold_strip 2.16                 ;# um of buffer-only room along a macro pin edge
set pin_layer M5
set pin_pitch 0.384                 ;# um, eight M5 tracks
set pin_depth 0.216

# POWER GRID
set grid_pin_layer M6

# PLACEMENT
set place_density 0.62
set async_resets {}
set early_hold_ports {}
set scan_chains {clk_pix {0 1 2 3}}  ;# clock domain and its scan_in, scan_out bits

# CLOCK TREE
set clock_port clk_pix
set clock_layer M5
# SLVT, since the 5% derate inside the slice grows with its latency; flow/slice_trim.tcl slows early branches.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set cluster_size 20
set cluster_diameter 30             ;# um
set setup_margin 0                  ;# ps
set hold_margin 12                  ;# ps, flat timing reads the slice's hold 4 to 6 ps worse

# ROUTING
set route_top_layer M6

# VIEWS
set abstract_source final
