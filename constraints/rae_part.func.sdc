# rae_part, functional mode (ps, fF)

# clk
create_clock -name clk -period 1250 [get_ports clk]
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

# Test pins held in functional mode: scan shift off, reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads of the top's channel
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every functional port meets a register of the top in the channel: a fan-out register for the
# inputs, a reduction or control register for the outputs. Across at most 12 um of channel and the
# partition edge the top needs about 50 ps clock-to-output and 100 ps of buffered wire, so it gets
# 40% of the period (500 ps) and the partition keeps 750 ps for its pin buffer and pin register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 500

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
