# rae_top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Shift mode holds test_mode high for the whole pattern load, and both resets inactive: a pattern
# load never resets the registers that it shifts through (the scan flush simulation ties rst_n and
# presetn to 1 the same way). scan_en is not held: it has an input delay against both clocks below,
# so that its paths to the SE pins of the scan flops and clock gates are timed at 10 ns, for setup
# and for hold.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk: scan chains of the partitions and of the top's clk registers
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 4000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# Scan enable: it reaches the scan flops and clock gates of both domains
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

# clk: functional ports
set clk_inputs [get_ports {est_valid est_data[*] est_side[*] rpt_ready}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports {est_ready rpt_valid rpt_data[*] rpt_last rf_valid rf_branch_en[*] rf_rank_cap[*]}]
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# pclk: the pclk chain and APB
set pclk_inputs [get_ports {scan_in[35] psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set pclk_outputs [get_ports {scan_out[35] prdata[*] pready pslverr}]
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Crossings between clk and pclk
# The clocks stay asynchronous in test. Timing still sees the functional paths into each flop's
# D pin, with the crossings of functional mode among them, so each direction is bounded to one
# shift period and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
