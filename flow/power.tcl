set clock_tree_built 1
source flow/common.tcl
read_libraries {typical}
read_db $build_dir/14_final.odb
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
set feed_pitch 1.08
set supply_voltage 0.7
set sources $build_dir/ir_sources.csv
set file [open $sources w]
set count 0
foreach bpin [[$block findBTerm VDD] getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    for {set x [expr {$x0 + $feed_pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $feed_pitch}]} {
      puts $file [format "%.3f, %.3f, 0.288, %.3f" $x $y $supply_voltage]
      incr count
    }
  }
}
close $file
puts "Feed points on M6: $count"

# STATIC DROP
check_drop $sources $supply_voltage $ir_drop_budget
