source flow/common.tcl
open_checkpoint 8_dpl

set kind [expr {$level in $partitions ? "partition" : "top"}]
set_routing_layers -signal $routing_layers($kind) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers($kind) $routing_adjustment

# DESIGN REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# TIMING REPAIR
# Setup only: hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# LEGALISATION
detailed_placement
check_placement -verbose

report_stage 9_repair
save_checkpoint 9_repair

# CONGESTION
# A trial global route for overflow; its routes are not kept.
tee -file $report_dir/9_repair.rpt -append \
  [list global_route -allow_congestion -congestion_report_file $report_dir/9_repair_congestion.rpt]
