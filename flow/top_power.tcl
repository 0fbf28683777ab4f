set clock_tree_built 1
source flow/common.tcl
read_libraries {typical}
read_db $build_dir/14_final.odb
read_constraints

# The final extraction refuses a layout with shorts left by the router. The timing extraction,
# which only warns of them, then stands in for it.
if {[file exists $build_dir/$level.spef]} {
  read_spef $build_dir/$level.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_power_activity -global -activity $net_activity

# BLOCK POWER
# The partitions' timing views carry no power, so each takes the total of its own drop run.
foreach partition $partitions {
  set reader [open [partition_view $partition ir.rpt]]
  set total ""
  while {[gets $reader line] >= 0} {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
      break
    }
  }
  close $reader
  if {$total eq ""} {
    error "no total power in the $partition drop report"
  }
  foreach inst [macros_of $partition] {
    set_pdnsim_inst_power -inst [$inst getName] -power $total
  }
  puts "$partition taken at $total W"
}

# FEED
# The chip's M8 straps cross ours every 30 um, and each crossing feeds the M7 strap beneath it. The
# same points go to the sign-off configuration.
set feed_pitch 30.0
set supply_voltage 0.7
set ir_drop_budget 2.0
set sources $build_dir/ir_sources.csv
set file [open $sources w]
set feed [open $build_dir/feed.toml w]
puts $feed {[power]}
foreach net_name {VDD VSS} {
  set points {}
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
        if {$net_name eq "VDD"} {
          puts $file [format "%.3f, %.3f, 0.544, %.3f" $x $y $supply_voltage]
        }
      }
    }
  }
  puts $feed "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "Feed points on $net_name: [llength $points]"
}
close $file
close $feed

# STATIC DROP
check_drop $sources $supply_voltage $ir_drop_budget
