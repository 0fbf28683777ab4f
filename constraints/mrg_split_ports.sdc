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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]   ;# typical views only
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 778

# JOB
set_input_delay {*}$outside -max $budget [get_ports {job_start length_* request_*}]
set_input_delay {*}$outside -min 0 [get_ports {job_start length_* request_*}]

# WRITES FROM THE READ PORTS
set_input_delay {*}$outside -max $budget [get_ports {wr0_* wr1_*}]
set_input_delay {*}$outside -min 0 [get_ports {wr0_* wr1_*}]

# BRACKETING BLOCK REQUESTS
set_input_delay {*}$outside -max $budget [get_ports fetch_ready]
set_input_delay {*}$outside -min 0 [get_ports fetch_ready]
set_output_delay {*}$outside -max $budget [get_ports {fetch_valid fetch_run* fetch_block*}]
set_output_delay {*}$outside -min 0 [get_ports {fetch_valid fetch_run* fetch_block*}]

# BOUNDARIES
set_input_delay {*}$outside -max $budget [get_ports bound_ready]
set_input_delay {*}$outside -min 0 [get_ports bound_ready]
set_output_delay {*}$outside -max $budget [get_ports {bound_valid bound_corank* bound_straddle bound_error}]
set_output_delay {*}$outside -min 0 [get_ports {bound_valid bound_corank* bound_straddle bound_error}]

# SCAN AND TEST CONTROL
set_input_delay {*}$outside -max $budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# The raw reset is asynchronous and feeds only the reset synchroniser, so it is bounded rather than budgeted.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
