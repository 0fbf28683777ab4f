# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# The flip-flops take their functional inputs in the capture cycle.
set_case_analysis 0 [get_ports scan_en]
# In test mode the raw resets bypass the synchronisers, so that the tester drives them.
set_case_analysis 1 [get_ports test_mode]

source constraints/mrg_engine_ports.sdc
