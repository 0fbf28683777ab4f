set clock_tree_built 1
source flow/common.tcl

# One corner is loaded, as in sign-off. With both loaded, the port budgets' reference register is the
# one nearest the mean arrival at both corners at once, which stood 48 ps early at the slow corner
# and 82 ps early at the fast one on engine-27.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/13_drt.odb
set round 13_close_$corner

set_routing_layers -signal $routing_layers(top) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers(top) $routing_adjustment

read_extracted 13_drt $build_dir/$round.spef
report_stage ${round}_before extracted
set before [standing_cells]
global_route -start_incremental

# SETUP
if {$corner eq "slow"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set close_setup_margin 10
  repair_timing -setup -setup_margin $close_setup_margin -skip_cell_moves
}

# HOLD
# Hold was padded to the flow's margin at the tree and at global route. Here only the ends that miss a
# few picoseconds get delay cells, one at a time ahead of the end: hold repair, asked for three such
# ends, added 3,271 cells.
if {$corner eq "fast"} {
  set close_hold_margin 3
  unset_dont_use [get_lib_cells $hold_cells]
  set hold_count 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $close_hold_margin]
    if {![llength $paths]} {
      break
    }
    foreach path $paths {
      insert_buffer -load_pins [list [$path endpoint]] -buffer_cell $scan_delay_cell \
        -buffer_name hold -net_name hold_net
      incr hold_count
    }
  }
  set_dont_use [get_lib_cells $hold_cells]
  puts "Hold delay cells: $hold_count"
}

place_changed $before
unroute_changed $before
global_route -end_incremental
route_eco $round

save_checkpoint 13_drt
read_extracted 13_drt $build_dir/$round.spef
report_stage $round extracted
