# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]

# MODE
# The flip-flops take their functional inputs in the capture cycle.
set_case_analysis 0 [get_ports scan_en]
# In test mode the raw reset bypasses the synchroniser, so that the tester drives it.
set_case_analysis 1 [get_ports test_mode]

source constraints/mrg_split_ports.sdc
