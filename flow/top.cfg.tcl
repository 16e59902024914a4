# DESIGN
set design guillemot
set rtl_files {
  rtl/guillemot.sv
  rtl/top_*.sv
  rtl/guillemot_slice.sv
  rtl/slice_*.sv
  rtl/sram_line_bank.sv
  rtl/sram_coef_table.sv
  rtl/clock_gate.sv
  rtl/sync_bit.sv
  rtl/reset_sync.sv
}
set blackboxes {guillemot_slice}
set sdc_func constraints/guillemot.func.sdc

# LIBRARIES
set vts {LVT RVT SLVT}
set block_lefs [list $::env(BUILD_DIR)/slice/guillemot_slice.lef]
set block_gds [list $::env(BUILD_DIR)/slice/final.gds]
set block_libs [list \
  slow [list $::env(BUILD_DIR)/slice/guillemot_slice_slow.lib] \
  typical [list $::env(BUILD_DIR)/slice/guillemot_slice_typical.lib] \
  fast [list $::env(BUILD_DIR)/slice/guillemot_slice_fast.lib]]

# SYNTHESIS
set synth_delay_target 750          ;# ps, ABC's goal below the 889 ps period

# FLOORPLAN
set slice_channel 11.664            ;# um between slice columns, at most 12
set side_margin 11.232               ;# um, least room west and east of the slices; it sets the die height and so the spine
set north_margin 2.16
set south_margin 4.32
set core_margin 1.08
set macro_halo 1.08
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch 0.384
set pin_depth 0.216
set source_width 30.0               ;# um of spine west of the first slice edge for the source logic

# POWER GRID
set grid_pin_layer M9

# PLACEMENT
set place_density 0.55
set async_resets {rst_pix_n clk_pix rst_apb_n clk_apb}
set scan_chains {clk_pix {32 33 34} clk_apb {35}}
set scan_controls_hold_only 1

# CLOCK TREE
set clock_port clk_pix
set apb_clock_port clk_apb
set clock_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L  ;# low Vt like the slices' tree, so that both speed up alike at FF
set delay_step 20                   ;# ps, one delay buffer at SS
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set cluster_size 20
set cluster_diameter 30             ;# um
set leaf_span 40                    ;# um, widest leaf net after the builder
set setup_margin 0                  ;# ps
set hold_margin 5                   ;# ps
set slew_margin 20                  ;# percent, for the routed nets between the south pins and the spine
set early_hold_ports {src_valid src_data* src_sof src_eol pix_line_req pix_frame_req}
set early_hold 15                   ;# ps, see read_constraints
set eco_design_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}   ;# for repair_design on routed nets, see the ECO
set channel_procs flow/top_channels.tcl
set slice_early_derate 0.90         ;# on the slices' arcs in the ECO, for the hold that flat timing reads

# ROUTING
set route_top_layer M7

# VIEWS
set abstract_source final
