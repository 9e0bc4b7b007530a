# rae_part, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical timing view only, so it is derated 10% each way at both corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Reset bypass held on in shift mode. scan_en is not held: it has an input delay with the other
# scan inputs below, so that its paths to the scan flops' and clock gates' SE pins are timed at the
# shift clock's 10 ns, for setup and for hold.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads of the top's channel
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Shift runs at 10 ns and the top's scan ports take 4 ns, so the channel keeps the same 40% share
# (4000 ps) as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 4000

# Estimates
set estimate_inputs [get_ports {est_valid est_addr[*] est_port[*] est_data[*]}]
set_input_delay {*}$outside -max $top_share $estimate_inputs
set_input_delay {*}$outside -min 0 $estimate_inputs

# Walk and configuration
set control_inputs [get_ports {rst_n walk_start sum_read cfg_samples[*] cfg_ports[*]}]
set_input_delay {*}$outside -max $top_share $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Sums and walk status
set result_outputs [get_ports {walk_done sum_valid sum_hyp[*] sum_value[*]}]
set_output_delay {*}$outside -max $top_share $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $top_share $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
