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

report_stage 6_pdn 0
save_checkpoint 6_pdn
