# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]

# MODE
# Every scan flip-flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# In test mode the raw reset bypasses the synchroniser, so that the tester drives it.
set_case_analysis 1 [get_ports test_mode]

source constraints/mrg_lane_ports.sdc
