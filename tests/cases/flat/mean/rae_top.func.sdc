# Clock of the reduced rae_top (ps), with the port delays counted from the mean clock arrival
create_clock -name clk -period 1250 [get_ports clk]
set outside [at_mean_arrival clk]
set_input_delay 100 {*}$outside [get_ports d]
set_output_delay 0 {*}$outside [get_ports q]
