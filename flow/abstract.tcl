set clock_tree_built 1
source flow/common.tcl

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  # Every layer that the partition uses is closed over its outline, so the top crosses it on M7 alone.
  read_db $build_dir/14_final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# TIMING VIEW
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/14_final.odb
read_spef $build_dir/$level.spef

# The top's own cells drive the partition's inputs, so the view must not count the constraints' driver
# into its arcs. set_driving_cell is skipped while they are read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
