create_clock -name clk -period 1.250000 [get_ports {clk}]
set_input_delay 0.100000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_part_3/pin_d/CLK}] [get_ports {d}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_part_4/pin_d/CLK}] [get_ports {q}]
