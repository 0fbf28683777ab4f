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
set feed_pitch 30.0
set supply_voltage 0.7
set ir_drop_budget 2.0
set feed [open $build_dir/feed.toml w]
puts $feed {[power]}
foreach net_name {VDD VSS} voltage [list $supply_voltage 0.0] {
  set points {}
  set sources [open $build_dir/ir_sources_$net_name.csv w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      for {set y [expr {$y0 + $feed_pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $feed_pitch}]} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
        puts $sources [format "%.3f, %.3f, 0.544, %.3f" $x $y $voltage]
      }
    }
  }
  close $sources
  puts $feed "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "Feed points on $net_name: [llength $points]"
}
close $feed

# STATIC DROP
# Both rails, each against the top's share of the limit.
file mkdir $report_dir
tee -file $report_dir/ir.rpt {report_power -scene typical}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failed 0
foreach net_name {VDD VSS} {
  set voltages $report_dir/ir_$net_name.csv
  tee -file $report_dir/ir.rpt -append [list analyze_power_grid -net $net_name -corner typical \
    -vsrc $build_dir/ir_sources_$net_name.csv -voltage_file $voltages]
  set worst 0.0
  set place ""
  set reader [open $voltages]
  gets $reader
  while {[gets $reader line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net_name eq "VDD" ? $supply_voltage - [lindex $fields end] : [lindex $fields end]}]
    if {$drop > $worst} {
      set worst $drop
      set place "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $reader
  set drop_percent [expr {100.0 * $worst / $supply_voltage}]
  set verdict [expr {$drop_percent <= $ir_drop_budget ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  tee -file $report_dir/ir.rpt -append [list puts [format "%s ir_drop: %s %.2f%% (%.2f mV) at %s against %.1f%%" \
    $verdict $net_name $drop_percent [expr {1000.0 * $worst}] $place $ir_drop_budget]]
}
if {$failed} {
  exit 1
}
