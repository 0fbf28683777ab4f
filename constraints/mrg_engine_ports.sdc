# CLOCK QUALITY
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# READ PORTS
set read_inputs [get_ports {axi*_arready axi*_rvalid axi*_rdata* axi*_rid* axi*_rresp* axi*_rlast}]
set read_outputs [get_ports {axi*_arvalid axi*_araddr* axi*_arlen* axi*_arsize* axi*_arburst* axi*_arid* axi*_rready}]
set_input_delay {*}$core -max 500 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 500 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs

# RECORD STREAMS
set_input_delay {*}$core -max 445 [get_ports rec*_ready]
set_input_delay {*}$core -min 0 [get_ports rec*_ready]
set_output_delay {*}$core -max 445 [get_ports {rec*_valid rec*_data* rec*_last rec*_empty}]
set_output_delay {*}$core -min 0 [get_ports {rec*_valid rec*_data* rec*_last rec*_empty}]

# REGISTER PORT
set_input_delay {*}$register -max 5000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$register -max 5000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata*}]

# SCAN AND TEST CONTROL
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 778 [list {*}$core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -min 0 [list {*}$core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max 778 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 7000 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 7000 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

# RESETS
# The raw core reset is asynchronous and feeds only reset synchronisers, so it is bounded by one core period rather than budgeted. In test mode it bypasses them and the bound is the test period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The register port reset is bounded by its own clock period for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Each partition synchronises the raw core reset itself, and its path from the pin to the synchroniser
# (under 50 ps in lane-10) must fit in the same period. The partitions' timing models give rst_n a
# negative setup, which would let the top spend the whole period and more, so the top stops 100 ps
# short at their pins. The flat timing check times the whole path against the period.
set_max_delay [expr {$core_period - 100}] -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_lane0/rst_n u_lane1/rst_n u_lane2/rst_n u_lane3/rst_n u_split/rst_n}]

# CLOCK CROSSINGS
# reg_clk and clk are asynchronous and meet only at synchronisers, so a crossing is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The phase between the two clocks is arbitrary, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Status returns to the register port through synchronisers, under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The phase between the two clocks is arbitrary, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
