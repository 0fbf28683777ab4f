source flow/common.tcl
open_checkpoint 10_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers(top) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers(top) $routing_adjustment

# PORT BUFFERS
buffer_input_ports

# PARTITION CLOCK PINS
# The partitions come off the clock while the tree is built, and are hung on it afterwards at the
# point that matches their own insertion delay.
set partition_insts {}
foreach partition $partitions {
  foreach inst [macros_of $partition] {
    set clock_pin [$inst findITerm clk]
    lappend partition_insts [list $partition $inst]
    $clock_pin disconnect
  }
}

# CLOCK TREES
# clk and reg_clk each get a tree over the top's own registers and clock gates. The skew bound is the
# one that boundary paths to the partitions must keep.
set top_clock_skew_limit 20
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $top_clock_skew_limit
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION DELAYS
# Taken from each partition's slow view, midway between its earliest and latest register.
proc insertion_delay {partition} {
  set reader [open build/$partition/${partition}_slow.lib]
  set text [read $reader]
  close $reader
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
      error "no ${kind}_clock_tree_path in the $partition view"
    }
    set row [split $row ,]
    lappend values [lindex $row [expr {[llength $row] / 2}]]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_tree_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend found $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# FACING REGISTERS
# A top register faces the partition whose span, widened to the middle of the channels beside it,
# holds its x position. The west region goes with lane 0.
set spans {}
foreach item $partition_insts {
  set box [[lindex $item 1] getBBox]
  lappend spans [list [lindex $item 1] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set spans [lsort -real -index 1 $spans]
set bounds [dict create]
for {set i 0} {$i < [llength $spans]} {incr i} {
  set west [expr {$i == 0 ? -1e9 : ([lindex $spans [expr {$i - 1}] 2] + [lindex $spans $i 1]) / 2.0}]
  set east [expr {$i == [llength $spans] - 1 ? 1e9 : ([lindex $spans $i 2] + [lindex $spans [expr {$i + 1}] 1]) / 2.0}]
  dict set bounds [[lindex $spans $i 0] getName] [list $west $east]
}
set facing [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    continue
  }
  lassign [box_centre [$iterm getBBox]] x y
  dict for {partition span} $bounds {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      dict lappend facing $partition $name
    }
  }
}

# PARTITION CLOCKS ON THE TREE
# Each partition's clock pin gets a buffer of its own, fed from the tree buffer near the pin whose
# arrival comes closest below the partition's need. The search widens until one comes within 60 ps
# of it. Delay
# buffers are then added ahead of the pin until the partition's registers, at the pin's arrival plus
# the insertion delay, meet the mean of the registers facing it. They are of the tree's own kind, so
# that the branch keeps in step with the tree from corner to corner.
set tree [clock_tree_buffers [[$block findBTerm clk] getNet]]
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
set delay_cell [lindex $clock_buffers 0]
set tap_slack 60.0
set balance_report {}
foreach item $partition_insts {
  lassign $item partition inst
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  lassign [box_centre [$clock_pin getBBox]] pin_x pin_y
  set insertion [insertion_delay $partition]
  set arrivals [lmap pin [dict get $facing $name] {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$mean - $insertion}]

  set allowance 40.0
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    foreach radius {40 80 160 1e9} {
      set tap ""
      set best 0
      foreach buffer $tree {
        set early [expr {$target - $allowance - [arrival "[$buffer getName]/Y"]}]
        lassign [box_centre [$buffer getBBox]] x y
        if {$early < 0 || abs($x - $pin_x) + abs($y - $pin_y) > $radius} {
          continue
        }
        if {$tap eq "" || $early < $best} {
          set tap $buffer
          set best $early
        }
      }
      if {$tap ne "" && $best <= $tap_slack} {
        break
      }
    }
    if {$tap eq ""} {
      error "no tree buffer early enough for $name"
    }
    set feed [odb::dbInst_create $block $memory_master "clock_buffer_$name"]
    $feed setLocation [expr {round($pin_x * $dbu)}] [expr {round(($pin_y - 3.0) * $dbu)}]
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect [[$tap findITerm Y] getNet]
    set pin_net [odb::dbNet_create $block "clock_$name"]
    $pin_net setSigType CLOCK
    [$feed findITerm Y] connect $pin_net
    $clock_pin connect $pin_net
    estimate_parasitics -placement
    set late [expr {[arrival $name/clk] - $target}]
    if {$late <= 10.0 || $attempt == 3} {
      break
    }
    # Too late: try again from an earlier point of the tree.
    $clock_pin disconnect
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $pin_net
    set allowance [expr {$allowance + min($late, 40.0)}]
  }

  set added 0
  while {[arrival $name/clk] < $target - 10.0 && $added < 24} {
    set net_name [[$clock_pin getNet] getName]
    insert_buffer -net [get_nets $net_name] -buffer_cell $delay_cell \
      -buffer_name clock_delay_${name}_$added -net_name clock_delay_${name}_$added
    incr added
    estimate_parasitics -placement
  }
  set pin_arrival [arrival $name/clk]
  set registers [expr {$pin_arrival + $insertion}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  lappend balance_report [format "%-8s tap %-24s pin %6.1f ps + insertion %5.1f = %6.1f, facing %d registers %6.1f to %6.1f (mean %6.1f), %d delay buffers" \
    $name [$tap getName] $pin_arrival $insertion $registers [llength $arrivals] $earliest $latest $mean $added]
}
puts [join $balance_report \n]

repair_clock_nets
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Sourced again so that the port budgets count from the mean clock arrival at the registers.
set clock_tree_built 1
read_constraints
free_scan_enable

# TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

file mkdir $report_dir
set report [open $report_dir/11_cts_balance.rpt w]
puts $report [join $balance_report \n]
close $report

report_stage 11_cts
save_checkpoint 11_cts
