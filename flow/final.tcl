set clock_tree_built 1
source flow/common.tcl
open_checkpoint 13_drt
free_scan_enable

# FILL
# Plain fillers only: decap cells added after routing can break the spacing to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL DATABASE
save_checkpoint 14_final
write_verilog $build_dir/$level.v

# PARASITICS
read_extracted 14_final $build_dir/$level.spef

report_stage 14_final extracted
