# CLOCK QUALITY
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]   ;# typical view only
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 778

# RUN BUFFER WRITES
set_input_delay {*}$outside -max $budget [get_ports {wr_valid wr_run* wr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {wr_valid wr_run* wr_data*}]
set_output_delay {*}$outside -max $budget [get_ports credit*]
set_output_delay {*}$outside -min 0 [get_ports credit*]

# SEGMENT DESCRIPTORS
set_input_delay {*}$outside -max $budget [get_ports {desc_valid desc_count*}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_count*}]
set_output_delay {*}$outside -max $budget [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# RECORD OUTPUT
set_input_delay {*}$outside -max $budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max $budget [get_ports {out_valid out_data* out_last out_empty}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_last out_empty}]

# SCAN AND TEST CONTROL
set_input_delay {*}$outside -max $budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# The raw reset is asynchronous and feeds only the reset synchroniser, so it is bounded rather than budgeted.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
