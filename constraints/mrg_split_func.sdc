# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]

# MODE
# Functional mode: the flip-flops never take their scan inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchroniser drives the logic.
set_case_analysis 0 [get_ports test_mode]

source constraints/mrg_split_ports.sdc
