set clock_tree_built 1
source flow/common.tcl
open_checkpoint 12_grt
free_scan_enable

# DETAILED ROUTE
# The top routes up to M7, the layer on which it crosses the partitions. M1 serves only for pin access.
route_eco 13_drt

# ANTENNAS
# The kit's LEF holds no antenna rules, so repair_antennas has nothing to act on. The check is kept
# so that a changed LEF would show.
check_antennas -report_file $report_dir/13_drt_antennas.rpt

# The routed database is saved ahead of extraction, which drops the router's patches.
save_checkpoint 13_drt

read_extracted 13_drt $build_dir/13_drt.spef
report_stage 13_drt extracted
