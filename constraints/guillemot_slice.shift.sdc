# CLOCK
create_clock -name clk_pix -period 10000 [get_ports clk_pix]
set_clock_uncertainty -setup 27 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# MODE
# Shift mode holds both scan controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# PORTS
# The top gives its pins 4 ns in shift mode. The slice allows another 0.5 ns for the wires from there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]
set inputs [get_ports {rst_pix_n fill_* seq_* cfg_* coef_* scan_in*}]
set outputs [get_ports {out_* scan_out*}]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 $outputs
set_output_delay {*}$outside -min 0 $outputs
