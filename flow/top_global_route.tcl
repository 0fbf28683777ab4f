set clock_tree_built 1
source flow/common.tcl
source $::env(HOLD_REPAIR)
open_checkpoint 11_cts
free_scan_enable
set_level_routing_layers

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/12_grt_congestion.rpt

# ANTENNAS
# The kit's LEF holds no antenna rules, so the check is expected to be empty. It is run so that a
# changed LEF would show.
check_antennas -report_file $report_dir/12_grt_antennas.rpt

# TIMING REPAIR
# Hold is padded only at the ends that miss the margin. The router's default repair also pads ends
# that meet it, and on the top it put 10,919 buffers on 848 failing ends (run record engine-39).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold_only $hold_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/12_grt_congestion_final.rpt

report_stage 12_grt global_routing
save_checkpoint 12_grt
write_guides $build_dir/12_grt.guide
