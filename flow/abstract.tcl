set clock_tree_built 1
source flow/common.tcl

# HAND-OFF
# The hand-off reads a level's routed files from VIEW_DIR, its A0 folder or its b0/ folder, and times a top
# on the partition views of its own revision, given as partition and folder pairs.
if {[info exists ::env(VIEW_DIR)]} {
  set build_dir $::env(VIEW_DIR)
}
if {[info exists ::env(PARTITION_VIEW_DIRS)]} {
  set partition_view_dirs $::env(PARTITION_VIEW_DIRS)
  proc partition_view {partition name} {
    return [dict get $::partition_view_dirs $partition]/$name
  }
}

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  # Every layer that the level uses is closed over its outline, so the level above crosses it only on
  # higher layers.
  read_db $build_dir/14_final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# TIMING VIEW
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/14_final.odb
read_spef $build_dir/$level.spef

# The cells outside drive the level's inputs, so the view must not count the constraints' driver into
# its arcs. set_driving_cell is skipped while they are read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
