source eco/b0_common.tcl

# A partition's B0 views, made as A0's are, from its B0 database and extraction. The flow's own view
# script reads A0's folder.
set build_dir $eco_dir
if {![info exists ::env(CORNER)]} {
  read_db $build_dir/14_final.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# TIMING VIEW
# One corner to a session, and no driving cell in the arcs, since the top's cells drive the inputs.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/14_final.odb
read_spef $build_dir/$level.spef
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
