source flow/common.tcl
open_checkpoint 6_pdn

# ROUTING LAYERS
set kind [expr {$level in $partitions ? "partition" : "top"}]
set_routing_layers -signal $routing_layers($kind) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers($kind) $routing_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

report_stage 7_gpl
save_checkpoint 7_gpl
