source flow/common.tcl
open_checkpoint 6_pdn

# ROUTING LAYERS
set kind [expr {$level in $partitions ? "partition" : "top"}]
set_routing_layers -signal $routing_layers($kind) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers($kind) $routing_adjustment

# REGISTER PORT
# The register port is held to the west region, beside its pins and clock. Left free, it spread into port 0's
# channel, where the read port's landing and scheduler already fill the routing (run engine-36).
if {$level eq "mrg_engine"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west_edge [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lindex [$inst getLocation] 0
  }]]
  set region [odb::dbRegion_create $block west_region]
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {$west_edge - [ord::microns_to_dbu $macro_halo]}] [$core yMax]
  set held 0
  foreach inst [$block getInsts] {
    if {[string match u_register_port/* [$inst getName]]} {
      $region addInst $inst
      incr held
    }
  }
  puts "register port: $held cells held to the west region"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density($kind)

# The region has done its work once the port is placed. Kept as a fence, it would keep the buffers that
# later stages add on the port's nets out of the rows among its cells, where they are inserted, and
# legalisation then leaves them overlapping (engine-37, setup round).
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

report_stage 7_gpl
save_checkpoint 7_gpl
