# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Functional mode: the flip-flops never take their scan inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronisers drive the logic.
set_case_analysis 0 [get_ports test_mode]

source constraints/mrg_engine_ports.sdc
