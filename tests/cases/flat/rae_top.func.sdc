# Clock of the reduced rae_top (ps)
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
