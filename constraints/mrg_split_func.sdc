# CLOCKS
set core_period 1111
create_clock -name clk -period $core_period [get_ports clk]

# MODE
# No flip-flop takes its scan input in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchroniser drives the logic in functional mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/mrg_split_ports.sdc
