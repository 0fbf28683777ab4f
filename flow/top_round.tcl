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
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)}]
    if {[$iterm isInputSignal] && $distance > $reach} {
      set reach $distance
      set far_x [$box xMin]
      set far_y [$box yMin]
    }
  }

  # The farthest repeater first, so that each nearer one takes the next as a load.
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set far_pins {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)}]
      if {[$iterm isInputSignal] && $distance > $fraction * $reach} {
        lappend far_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set x [expr {($driver_x + $fraction * ($far_x - $driver_x)) / $dbu}]
    set y [expr {($driver_y + $fraction * ($far_y - $driver_y)) / $dbu}]
    insert_buffer -load_pins $far_pins -buffer_cell $cell -location [list $x $y] -buffer_name $name \
      -net_name ${name}_net
  }
}
