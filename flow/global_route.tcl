set clock_tree_built 1
source flow/common.tcl
open_checkpoint 11_cts
free_scan_enable

set kind [expr {$level in $partitions ? "partition" : "top"}]
set_routing_layers -signal $routing_layers($kind) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers($kind) $routing_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/12_grt_congestion.rpt

# ANTENNAS
# The kit's LEF holds no antenna rules, so the check is expected to be empty. It is run so that a
# changed LEF would show.
check_antennas -report_file $report_dir/12_grt_antennas.rpt

# TIMING REPAIR
# Repairs on the global routes' wires, then the routes of the changed nets again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/12_grt_congestion_final.rpt

report_stage 12_grt global_routing
save_checkpoint 12_grt
write_guides $build_dir/12_grt.guide
