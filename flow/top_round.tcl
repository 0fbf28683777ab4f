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
