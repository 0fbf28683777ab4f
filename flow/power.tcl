set clock_tree_built 1
source flow/common.tcl

# The drop check runs in OpenROAD, whose grid analysis sign-off uses, so it reads the final DEF.
read_libraries {typical}
read_lefs
read_def $build_dir/14_final.def
read_spef $build_dir/$level.spef
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ACTIVITY
# Every net toggles at one rate. Activity propagated from the inputs grows without bound through
# the comparators' XOR trees and put single gates at 90 uW.
set_power_activity -global -activity $net_activity

# MEMORY POWER
# The memories' views carry no real power, so each is taken at the specification's figure.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $memory_power
  }
}

# FEED
# The budget counts from the partition's M6 supply pins, so sources stand close together along every
# M6 pin, standing in for the whole pin.
set supply_voltage 0.7
foreach net_name {VDD VSS} voltage [list $supply_voltage 0.0] {
  write_feed_points $net_name M6 1.08 0.288 $voltage $build_dir/ir_sources_$net_name.csv
}

# STATIC DROP
check_drop $supply_voltage $ir_drop_budget
