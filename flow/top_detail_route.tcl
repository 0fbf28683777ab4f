set clock_tree_built 1
source flow/common.tcl
open_checkpoint 12_grt
free_scan_enable

# DETAILED ROUTE
# The top routes up to M7, the layer on which it crosses the partitions. M1 serves only for pin access.
set bottom [lindex $detail_routing_layers 0]
set top [lindex [split $routing_layers(top) -] end]
# A run that stops converging can be ended cleanly by creating the stop file, and the violations left
# are then saved with the database.
set stop_file $build_dir/13_drt.stop
file delete $stop_file
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/13_drt_drc.rpt -droute_stop_file $stop_file -verbose 1

# ANTENNAS
# The kit's LEF holds no antenna rules, so repair_antennas has nothing to act on. The check is kept
# so that a changed LEF would show.
check_antennas -report_file $report_dir/13_drt_antennas.rpt

# The routed database is saved ahead of extraction, which drops the router's patches.
save_checkpoint 13_drt

read_extracted 13_drt $build_dir/13_drt.spef
report_stage 13_drt extracted
