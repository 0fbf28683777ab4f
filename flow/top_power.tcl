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
set_power_activity -global -activity $net_activity

# BLOCK POWER
# A partition's view carries no power. Its drop report gives the power of its analysis, in which each
# memory draws the specification's 2 mW, and the memories' own power from their views. Sign-off counts
# a memory at both, so the partition is taken at the sum.
foreach partition $partitions {
  set reader [open [partition_view $partition ir.rpt]]
  set analysed ""
  set memories ""
  while {[gets $reader line] >= 0} {
    regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> memories
    regexp {^Total power\s+:\s+(\S+) W} $line -> analysed
  }
  close $reader
  if {$analysed eq "" || $memories eq ""} {
    error "no analysed or memory power in the $partition drop report"
  }
  set total [expr {$analysed + $memories}]
  foreach inst [macros_of $partition] {
    set_pdnsim_inst_power -inst [$inst getName] -power $total
  }
  puts [format "%s taken at %.1f mW" $partition [expr {1000.0 * $total}]]
}

# FEED
# The chip's M8 straps cross ours every 30 um, and each crossing feeds the M7 strap beneath it. The
# same points go to the sign-off configuration.
set supply_voltage 0.7
set feed [open $build_dir/feed.toml w]
puts $feed {[power]}
foreach net_name {VDD VSS} voltage [list $supply_voltage 0.0] {
  set points [write_feed_points $net_name M7 30.0 0.544 $voltage $build_dir/ir_sources_$net_name.csv]
  set entries [lmap point $points {format {["M7", %.3f, %.3f]} {*}$point}]
  puts $feed "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
}
close $feed

# STATIC DROP
# Both rails, each against the top's share of the limit.
set ir_drop_budget 2.0
check_drop $supply_voltage $ir_drop_budget
