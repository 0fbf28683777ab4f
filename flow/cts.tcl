source flow/common.tcl
open_checkpoint 10_stitch

set block [ord::get_db_block]
set_level_routing_layers

# PORT BUFFERS
buffer_input_ports

# MEMORY CLOCKS
# The memories come off the clock while the tree is built. Left on, they get a tree of their own that
# reaches them well before the registers.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend memories [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]

# MEMORY CLOCKS ON THE TREE
# Each memory gets a buffer of its own, fed by the net that feeds its nearest leaf buffer, so that it is
# clocked with the registers around it. A memory farther from that leaf than the reach gets a second
# buffer beside the leaf, which drives the long wire in place of the tree.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set leaves {}
set visited [dict create]
set pending {}
foreach memory $memories {
  lappend pending [lindex $memory 1]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    set feeds_sinks 0
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $inst && ![is_tree_cell [$load getInst]]} {
        set feeds_sinks 1
      }
    }
    if {$feeds_sinks} {
      lappend leaves $inst
    }
    lappend pending $output_net
  }
}
if {![llength $leaves]} {
  error "no leaf buffer found on the clock tree"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {master name input x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block "${name}_clock"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set dbu [$block getDbUnitsPerMicron]
foreach memory $memories {
  lassign $memory inst clock_net
  set clock_pin [$inst findITerm clk]
  lassign [pin_centre $clock_pin] x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [pin_centre [$leaf findITerm Y]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set tap [[$nearest findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  if {$best > $sram_clock_reach * $dbu} {
    lassign [pin_centre [$nearest findITerm A]] leaf_x leaf_y
    set tap [add_clock_buffer $sram_clock_driver "clock_driver_$name" $tap $leaf_x $leaf_y]
  }
  $clock_pin connect [add_clock_buffer $sram_clock_buffer "clock_buffer_$name" $tap $x $y]
  puts [format "%s clocked from beside %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr {double($best) / $dbu}]]
}
detailed_placement

# TIMING REPAIR
# Both corners are loaded, so hold is repaired where the fast corner needs it, with setup kept at the slow one.
repair_after_tree
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

report_stage 11_cts
save_checkpoint 11_cts
