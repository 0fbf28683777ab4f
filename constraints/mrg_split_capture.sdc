# CLOCKS
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]

# MODE
# The scan enable is left free, so that its fall after the last shift edge is timed as data at the
# test period, setup and hold, at the scan flip-flops and the clock gates' test enables. The shift
# paths that it also opens are timed at the same period in shift.
# In test mode the raw reset bypasses the synchroniser, so that the tester drives it.
set_case_analysis 1 [get_ports test_mode]

source constraints/mrg_split_ports.sdc
