set clock_tree_built 1
source flow/common.tcl
source flow/top_clock.tcl
open_checkpoint 13_drt
free_scan_enable

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers(top) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers(top) $routing_adjustment

read_extracted 13_drt $build_dir/13_eco.spef
report_stage 13_eco_before extracted

set before [standing_cells]

# CLOCK BALANCE
# The routed wires to the south roots, around the partitions, came out about 70 ps faster than their
# estimate, so the branches are balanced again on the extracted wires.
set partition_insts {}
foreach partition $partitions {
  foreach inst [macros_of $partition] {
    lappend partition_insts [list $partition $inst]
  }
}
set delay_count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
set added [balance_branches $partition_insts 0]
set balance [balance_report $partition_insts $added]
puts [join $balance \n]
file mkdir $report_dir
set report [open $report_dir/13_eco_balance.rpt w]
puts $report [join $balance \n]
close $report

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
# Setup and hold are repaired after this round, one corner to a session, as sign-off times them.
place_changed $before

# ROUTES OF CHANGED CELLS
unroute_changed $before
global_route -end_incremental
route_eco 13_eco

save_checkpoint 13_drt
read_extracted 13_drt $build_dir/13_eco.spef
report_stage 13_eco extracted
