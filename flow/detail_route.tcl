set clock_tree_built 1
source flow/common.tcl
open_checkpoint 12_grt
free_scan_enable

# DETAILED ROUTE
# M1 serves only for pin access.
lassign $detail_routing_layers bottom top
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report_dir/13_drt_drc.rpt]
detailed_route {*}$route_options

# REPAIR ON ROUTED WIRES
# Long nets that detour around the memories can come out slower than their global routes showed.
# They are buffered on the extracted wires, and the changed nets are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Input ports' hold counts from the mean clock arrival, which moves once the tree's wires are
# extracted: the split partition's job inputs lost 11 ps of their margin between global
# route and here. The constraints are read again on the extracted wires and hold is repaired.
read_constraints
free_scan_enable
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route {*}$route_options

# The routed database is saved ahead of extraction, which drops the router's patches.
check_antennas -report_file $report_dir/13_drt_antennas.rpt
save_checkpoint 13_drt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 13_drt extracted
