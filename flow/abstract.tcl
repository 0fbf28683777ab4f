set stage $::env(PARTITION_VIEW_STAGE)
set clock_tree_built [expr {[scan $stage %d] >= 11}]
source flow/common.tcl

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  # Every layer that the partition uses is closed over its outline, so the top crosses it on M7 alone.
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# TIMING VIEW
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/$stage.odb
set routed [expr {$stage eq "14_final"}]
if {$routed} {
  read_spef $build_dir/$level.spef
}

# The top's own cells drive the partition's inputs, so the view must not count the constraints' driver
# into its arcs. set_driving_cell is skipped while they are read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

if {!$routed} {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
