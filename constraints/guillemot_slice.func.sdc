# CLOCK
create_clock -name clk_pix -period 889 [get_ports clk_pix]
set_clock_uncertainty -setup 27 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# MODE
# Function mode holds both scan controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist only at the typical corner, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# SPINE PORTS
# One budget serves all eight placements. A spine register drives every input and registers every output
# next to the slice, and each side gets about half of the 862 ps left after uncertainty.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk_pix]
set spine_inputs [get_ports {rst_pix_n fill_* seq_* cfg_* coef_* scan_in*}]
set spine_outputs [get_ports {out_* scan_out*}]
set_input_delay {*}$spine -max 400 $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max 400 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs
