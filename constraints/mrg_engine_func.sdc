# CLOCKS
set core_period 1111
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# No flip-flop takes its scan input in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers drive the logic in functional mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/mrg_engine_ports.sdc

# SCAN INPUTS
# With scan_en held low no flip-flop takes its scan input, so the scan ports' setup is timed only in the
# shift mode, at the test clocks' 10 ns. Their hold check stays, for the 1 ns clock tree needs padding there.
set_false_path -setup -from [get_ports {scan_in[*]}]
