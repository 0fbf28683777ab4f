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
# The constraints are read again once the extracted wires are in, so that the port budgets count
# from the routed clock arrival.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$level.spef
read_spef $build_dir/$level.spef
read_constraints
free_scan_enable

report_stage 14_final extracted
