# TAPS
# place_changed leaves every cell that it locked as placed, the taps too, and a later detailed
# placement may then move them. B0's rounds moved two of the top's taps by 0.1 um on engine-38, where
# the frozen outline allows none to move.
proc fix_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      $inst setPlacementStatus FIRM
    }
  }
}

# RESIZED CELLS
# place_changed holds every standing cell in place, and a cell that a round gave a wider master then
# overlaps its neighbour (a delay cell swapped for a pad buffer did). Cells whose master changed are
# placed with the new ones.
proc unlock_resized {standing} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [lindex [dict get $standing $name] 1] ne [[$inst getMaster] getName]} {
      dict unset standing $name
    }
  }
  return $standing
}

# LOADS OF A NET
# A net's input pins, in the net's own order, each with its distance from the driver: the Manhattan
# distance between the two instances' lower left corners, in database units.
proc net_loads {net} {
  set driver [driver_of $net]
  set driver_x [[$driver getBBox] xMin]
  set driver_y [[$driver getBBox] yMin]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)}]]
    }
  }
  return $loads
}

proc load_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The worst transition at a net's loads, and the distance to its farthest load.
proc net_slew_and_reach {net} {
  set worst 0.0
  set reach 0
  foreach load [net_loads $net] {
    lassign $load iterm distance
    set worst [expr {max($worst, [get_property [load_pin $iterm] slew_max])}]
    set reach [expr {max($reach, $distance)}]
  }
  return [list $worst $reach]
}

# FAR LOADS
# Repeaters evenly spaced toward a net's farthest load, each taking only the loads beyond it. On engine-39
# one clock repeater midway, taking every load, drove a near delay cell behind it as well, and the 58 um
# from the driver to it, laid in short jogs, reached 95 ps against 80.
proc repeat_far_loads {net cell name count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [driver_of $net]
  set driver_x [[$driver getBBox] xMin]
  set driver_y [[$driver getBBox] yMin]
  set reach 0
  foreach load [net_loads $net] {
    lassign $load iterm distance
    if {$distance > $reach} {
      set reach $distance
      set far_box [[$iterm getInst] getBBox]
    }
  }
  set far_x [$far_box xMin]
  set far_y [$far_box yMin]

  # The farthest repeater first, so that each nearer one takes the next as a load: the loads are read
  # again for each, since the one before took its far loads off the net.
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set far_pins {}
    foreach load [net_loads $net] {
      lassign $load iterm distance
      if {$distance > $fraction * $reach} {
        lappend far_pins [load_pin $iterm]
      }
    }
    set x [expr {($driver_x + $fraction * ($far_x - $driver_x)) / $dbu}]
    set y [expr {($driver_y + $fraction * ($far_y - $driver_y)) / $dbu}]
    insert_buffer -load_pins $far_pins -buffer_cell $cell -location [list $x $y] -buffer_name $name \
      -net_name ${name}_net
  }
}

# HOLD CELLS ON A PATH
# The hold cells that a path passes through, each with its delay on the path (the arrival at its output
# less that at its input), in the path's order, which runs from the end back to the start.
proc is_hold_cell {name} {
  return [string match hold* $name]
}

proc hold_stages {path} {
  set stages {}
  set output_arrival ""
  foreach pin [$path pins] {
    if {[regexp {^(.*)/(Y|A)$} [get_full_name $pin] -> inst pin_name] && [is_hold_cell $inst]} {
      set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      if {$pin_name eq "Y"} {
        set output_arrival $arrival
      } elseif {$output_arrival ne ""} {
        lappend stages [list $inst [expr {$output_arrival - $arrival}]]
      }
    }
  }
  return $stages
}

# OPENING AND CLOSING A ROUND
# A closing round reads the routed checkpoint at the corners it repairs, with its extracted wires, and
# returns the standing cells, so that only the cells it changes are placed and routed again.
proc open_round {corners round} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/13_drt.odb
  set_level_routing_layers
  read_extracted 13_drt $build_dir/$round.spef
  report_stage ${round}_before extracted
  set standing [standing_cells]
  global_route -start_incremental
  return $standing
}

# The changed cells are placed, their nets and any further nets given lose their wires and are routed
# again, and the checkpoint is saved and extracted.
proc close_round {standing round {nets_to_reroute {}}} {
  global build_dir
  place_changed [unlock_resized $standing]
  fix_taps
  unroute_changed $standing
  foreach net $nets_to_reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_eco $round
  save_checkpoint 13_drt
  read_extracted 13_drt $build_dir/$round.spef
  report_stage $round extracted
}
