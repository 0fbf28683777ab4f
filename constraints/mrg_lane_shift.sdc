# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift mode: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the raw reset bypasses the synchroniser, as the tester drives it.
set_case_analysis 1 [get_ports test_mode]

source constraints/mrg_lane_ports.sdc
