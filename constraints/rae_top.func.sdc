# rae_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan shift and the reset bypass are off in functional mode, so both test pins are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk: estimate link
set est_inputs [get_ports {est_valid est_data[*] est_side[*]}]
set_input_delay {*}$clk_outside -max 500 $est_inputs
set_input_delay {*}$clk_outside -min 0 $est_inputs
set_output_delay {*}$clk_outside -max 500 [get_ports est_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports est_ready]

# clk: report link
set_input_delay {*}$clk_outside -max 560 [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rpt_ready]
set rpt_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$clk_outside -max 560 $rpt_outputs
set_output_delay {*}$clk_outside -min 0 $rpt_outputs

# clk: RF command
set rf_outputs [get_ports {rf_valid rf_branch_en[*] rf_rank_cap[*]}]
set_output_delay {*}$clk_outside -max 680 $rf_outputs
set_output_delay {*}$clk_outside -min 0 $rf_outputs

# pclk: APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous at the pins and reach only the first flop of their own
# rae_reset_sync in this mode. Both are bounded to one period of their own clock and have no
# hold check, since the synchronizer takes the edge in any cycle.
# Their input delays name the clock alone: with a reference pin, the max_delay below would count
# the reference register's clock arrival into the launch in spite of -ignore_clock_latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous. Every path between them ends in rae_sync or in data that
# rae_cfg_cdc holds still until its synchronized handshake qualifies it. Each direction is
# bounded to one clk period, which keeps the held data well ahead of the handshake, and has
# no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan chains, chain 35 on pclk and the others on clk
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
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[35]}]
# scan_in reaches only scan inputs, which scan_en holds off in this mode, and scan_out shows
# the last flop of each chain, which nothing reads outside shift. The shift constraints time both.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Scan enable
# The case analysis above holds it at 0 in this mode. The flow's scan-enable step lifts that case
# analysis and repairs the enable's hold against these delays, the shift mode's own, as the
# partition's constraints already let it do there.
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]
