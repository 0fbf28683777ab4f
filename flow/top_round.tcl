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
