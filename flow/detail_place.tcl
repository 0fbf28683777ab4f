source flow/common.tcl
open_checkpoint 7_gpl

# DETAILED PLACEMENT
estimate_parasitics -placement
detailed_placement
improve_placement
check_placement -verbose

report_stage 8_dpl
save_checkpoint 8_dpl
