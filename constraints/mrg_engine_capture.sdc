# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Capture mode: the flip-flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Capture mode: the raw resets bypass the synchronisers, as the tester drives them.
set_case_analysis 1 [get_ports test_mode]

source constraints/mrg_engine_ports.sdc
