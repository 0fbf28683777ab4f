set clock_tree_built 1
source flow/common.tcl

# The level's routed files are read from VIEW_DIR, the level's A0 build folder or its b0/ folder.
set build_dir $::env(VIEW_DIR)

# PARTITION VIEWS
# A top is timed on the partition views of its own revision, given as partition and folder pairs.
if {[info exists ::env(PARTITION_VIEW_DIRS)]} {
  set partition_view_dirs $::env(PARTITION_VIEW_DIRS)
  proc partition_view {partition name} {
    return [dict get $::partition_view_dirs $partition]/$name
  }
}

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  read_db $build_dir/14_final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# TIMING VIEW
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/14_final.odb
read_spef $build_dir/$level.spef

# The integrator's own cells drive the ports, so the constraints' driving cell is left out of the arcs.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
