set clock_tree_built 1
source flow/common.tcl
source flow/top_round.tcl

# One round at the slow corner after the closing rounds, for the few read-data ends that the last fast
# round's pad buffers put over the setup limit.
set round $::env(ROUND)
set before [open_round {slow} $round]

# LONG PAD WIRES
# Where detailed placement found no room beside the end, the last pad buffer drives a long wire, and on
# engine-39 that stage took 68 ps of a read-data end that missed by 3 ps. On each missing end the
# slowest pad buffer stage gets a stronger driver, which gains about three times at the slow corner
# what it gives up at the fast one.
set trim_cell BUFx4_ASAP7_75t_R
set trimmed {}
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
  set slowest ""
  set slowest_delay 0.0
  foreach stage [hold_stages [$end path]] {
    lassign $stage inst delay
    if {$delay > $slowest_delay} {
      set slowest $inst
      set slowest_delay $delay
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

close_round $before $round
