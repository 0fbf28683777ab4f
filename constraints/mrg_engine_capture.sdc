# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# The scan enable is left free, so that its fall after the last shift edge is timed as data at the
# test period, setup and hold, at the scan flip-flops and the clock gates' test enables. The shift
# paths that it also opens are timed at the same period in shift.
# In test mode the raw resets bypass the synchronisers, so that the tester drives them.
set_case_analysis 1 [get_ports test_mode]

source constraints/mrg_engine_ports.sdc
