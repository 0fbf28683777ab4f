set clock_tree_built 1
source flow/common.tcl
source flow/top_round.tcl

# One round at the slow corner after the closing rounds, for the few read-data ends that the last fast
# round's pad buffers put over the setup limit.
set round $::env(ROUND)
read_libraries {slow}
read_db $build_dir/13_drt.odb
set_level_routing_layers

read_extracted 13_drt $build_dir/$round.spef
report_stage ${round}_before extracted
set before [standing_cells]
global_route -start_incremental

# LONG PAD WIRES
# Where detailed placement found no room beside the end, the last pad buffer drives a long wire, and on
# engine-39 that stage took 68 ps of a read-data end that missed by 3 ps. On each missing end the
# slowest pad buffer stage gets a stronger driver, which gains about three times at the slow corner
# what it gives up at the fast one.
set trim_cell BUFx4_ASAP7_75t_R
set trimmed {}
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
  # A path lists its pins from the end back to the start.
  set slowest ""
  set slowest_delay 0.0
  set output_arrival ""
  foreach pin [[$end path] pins] {
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {[regexp {^(hold\d+)/(A|Y)$} [get_full_name $pin] -> inst pin_name]} {
      if {$pin_name eq "Y"} {
        set output_arrival $arrival
      } elseif {$output_arrival ne "" && $output_arrival - $arrival > $slowest_delay} {
        set slowest $inst
        set slowest_delay [expr {$output_arrival - $arrival}]
      }
    }
  }
  if {$slowest ne "" && $slowest ni $trimmed} {
    lappend trimmed $slowest
  }
}
foreach inst $trimmed {
  replace_cell $inst $trim_cell
}
puts "Pad buffers given a stronger driver: [llength $trimmed] ($trimmed)"

place_changed [unlock_resized $before]
fix_taps
unroute_changed $before
global_route -end_incremental
route_eco $round

save_checkpoint 13_drt
read_extracted 13_drt $build_dir/$round.spef
report_stage $round extracted
