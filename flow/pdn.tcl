source flow/common.tcl
open_checkpoint 5_taps

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer values} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
    -spacing [dict get $values spacing] -pitch [dict get $values pitch] -offset [dict get $values offset]
}

if {$level in $partitions} {
  # PARTITION GRID
  # Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  straps core M5 $strap_m5
  straps core M6 $strap_m6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # MEMORY GRIDS
  # Denser M5 straps over each memory pick up its M4 supply bars and join the M6 straps.
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo 0
  straps memories M5 $macro_strap_m5
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
} else {
  # TOP GRID
  # Rails and M5 and M6 straps where the top has cells, and M7 straps over the whole strip,
  # which are the top's supply pins.
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  straps core M5 $strap_m5
  straps core M6 $strap_m6
  straps core M7 $strap_m7
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

  # PARTITIONS
  # The M7 straps land on each partition's M6 supply pins. Vias of the default pitch break the V6 spacing rule.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [join $partitions |] -halo 0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

pdngen

if {$level ni $partitions} {
  # MIDDLE STRAPS
  # The drop analysis draws a partition's whole current at the middle of each of its M6 pins, 1.4 um or
  # more from the nearest strap of the grid above. So a pair of M7 straps also runs over the middle of
  # each partition, with vias to every M6 pin of its net, and is made a pin like the other M7 straps.
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round([dict get $strap_m7 width] * $dbu)}]
  set spacing [expr {round([dict get $strap_m7 spacing] * $dbu)}]
  set via [lsearch -inline -glob [lmap item [$block getVias] {$item getName}] via6_7_*]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach shape [$pin getBoxes] {
        if {[$shape getTechLayer] ne $m7} {
          continue
        }
        lappend straps [list [$shape xMin] [$shape xMax]]
        set bottom [$shape yMin]
        set top [$shape yMax]
      }
    }
  }
  foreach inst [concat {*}[lmap partition $partitions {macros_of $partition}]] {
    if {[$inst getOrient] ni {R0 MY}} {
      error "[$inst getName] is placed [$inst getOrient]; its M6 pins are read for R0 or MY only"
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach net_name {VDD VSS} side {-1 1} {
      set x [expr {$middle + $side * ($width + $spacing) / 2}]
      foreach strap $straps {
        if {$x + $width / 2 + $spacing > [lindex $strap 0] && $x - $width / 2 - $spacing < [lindex $strap 1]} {
          error "the $net_name strap over [$inst getName] at x = [expr {double($x) / $dbu}] um is too close to another"
        }
      }
      set net [$block findNet $net_name]
      set wire [lindex [$net getSWires] 0]
      odb::dbSBox_create $wire $m7 [expr {$x - $width / 2}] $bottom [expr {$x + $width / 2}] $top STRIPE
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $wire [$block findVia $via] $x $y STRIPE
          }
        }
      }
      set pin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $pin $m7 [expr {$x - $width / 2}] $bottom [expr {$x + $width / 2}] $top
      $pin setPlacementStatus FIRM
    }
  }
}

report_stage 6_pdn 0
save_checkpoint 6_pdn
