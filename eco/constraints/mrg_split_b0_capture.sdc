source constraints/mrg_split_capture.sdc

# STEPPING B0
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
