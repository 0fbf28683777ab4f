source flow/common.tcl

if {![info exists ::env(CORNER)]} {
  # LEF ABSTRACT
  # Every layer that the partition uses is closed over its outline, so the top crosses it on M7 alone.
  read_db $build_dir/9_repair.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# TIMING VIEW
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/9_repair.odb
read_constraints

# The top's own drivers time the partition's inputs, so the view is written with ideal input drive.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
