create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports in_data]
set_input_delay {*}$core -min 0 [get_ports in_data]
set_output_delay {*}$core -max 500 [get_ports out_data]
set_output_delay {*}$core -min 0 [get_ports out_data]
