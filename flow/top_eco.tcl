set clock_tree_built 1
source flow/common.tcl
source flow/top_clock.tcl
open_checkpoint 13_drt
free_scan_enable

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers(top) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers(top) $routing_adjustment

# EXTRACTED WIRES
# As in the final stage, the wires are read back from a SPEF and the constraints again after them, so
# that the port budgets count from the routed clock arrival and the round sees what the final report sees.
proc extracted_timing {} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/13_eco.spef
  read_spef $build_dir/13_eco.spef
  read_constraints
  free_scan_enable
}

extracted_timing
report_stage 13_eco_before extracted

# STANDING CELLS
# Every cell keeps its place unless the round changes it, so that only the nets of new, resized and
# moved cells are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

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
# The sign-off extraction has read a few picoseconds below the flow's, so setup is repaired with room.
set eco_setup_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves

# Hold was padded to the flow's margin at the tree and at global route. Here only the ends that miss a
# few picoseconds get delay cells, one at a time ahead of the end: hold repair, asked for three such
# ends, added 3,271 cells.
set eco_hold_margin 3
unset_dont_use [get_lib_cells $hold_cells]
set hold_count 0
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin]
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
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTES OF CHANGED CELLS
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $changed]"
global_route -end_incremental

# DETAILED ROUTE
set bottom [lindex $detail_routing_layers 0]
set top [lindex [split $routing_layers(top) -] end]
set stop_file $build_dir/13_eco.stop
file delete $stop_file
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/13_eco_drc.rpt -droute_stop_file $stop_file -verbose 1

save_checkpoint 13_drt
extracted_timing
report_stage 13_eco extracted
