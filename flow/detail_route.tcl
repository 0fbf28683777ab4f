set clock_tree_built 1
source flow/common.tcl
open_checkpoint 12_grt
free_scan_enable

# DETAILED ROUTE
# M1 serves only for pin access. The routed database is saved ahead of extraction, which drops the
# router's patches.
lassign $detail_routing_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/13_drt_drc.rpt -verbose 1
check_antennas -report_file $report_dir/13_drt_antennas.rpt
save_checkpoint 13_drt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 13_drt extracted
