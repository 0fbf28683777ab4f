source flow/common.tcl
open_checkpoint 3_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu $::dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc edge_range {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# The clock enters at the centre of the north edge, where the top's branch ends.
proc place_clock_pin {} {
  place_pin -pin_name clk -layer M5 -location [list [expr {$::die_width / 2.0}] $::die_height] \
    -force_to_die_boundary
}

set pin_spacing 2

switch $level {
  mrg_lane {
    set horizontal $pin_layers_horizontal(partition)
    set vertical $pin_layers_vertical(partition)

    # WRITE PORT
    # East edge, above the upper row of buffers, so that the read data that enters the port channel
    # from the north turns straight into the lane and leaves the rest of the channel free.
    set row_top 0
    foreach inst [macros_of fakeram7_64x256] {
      set row_top [expr {max($row_top, [lindex [box_um $inst] 3])}]
    }
    set_io_pin_constraint -pin_names [ports wr_* credit*] \
      -region right:[edge_range [expr {$row_top + $macro_halo}] $die_height]
    # The 265 write pins fit that stretch only a track apart.
    set pin_spacing 1

    # RECORD OUTPUT
    set_io_pin_constraint -pin_names [ports out_*] -region bottom:*

    # DESCRIPTORS, RESET AND SCAN
    set_io_pin_constraint -pin_names [ports desc_* rst_n scan_* test_mode] -region top:*
    place_clock_pin
  }

  mrg_split {
    set horizontal $pin_layers_horizontal(partition)
    set vertical $pin_layers_vertical(partition)
    set half [expr {$die_width / 2.0}]

    # Runs 0-3 come and go over the west half of the north edge, runs 4 and up over the east half.
    # The per-run buses hold one field a run, run 0 lowest.
    set runs [llength [macros_of fakeram_256x128]]
    set west {}
    set east {}
    foreach bus {bound_corank} {
      set width [expr {[llength [ports $bus*]] / $runs}]
      lappend west {*}[bus_bits $bus 0 [expr {4 * $width - 1}]]
      lappend east {*}[bus_bits $bus [expr {4 * $width}] [expr {$runs * $width - 1}]]
    }
    lappend west {*}[ports wr0_*]
    lappend east {*}[ports wr1_*]
    set_io_pin_constraint -pin_names $west -region top:[edge_range 0 $half]
    set_io_pin_constraint -pin_names $east -region top:[edge_range $half $die_width]
    set_io_pin_constraint -pin_names [ports job_start length_* request_* fetch_* bound_valid bound_ready \
      bound_straddle bound_error rst_n scan_* test_mode] -region top:*
    place_clock_pin
  }

  mrg_engine {
    set horizontal $pin_layers_horizontal(top)
    set vertical $pin_layers_vertical(top)
    set lanes [lsort -real -index 1 [lmap inst [macros_of mrg_lane] {list $inst [lindex [box_um $inst] 0]}]]
    set lanes [lmap item $lanes {lindex $item 0}]

    # READ PORTS
    # Each port's pins spread over the north edge centred on its channel between two lanes.
    foreach port {0 1} {
      set west_lane [box_um [lindex $lanes [expr {2 * $port}]]]
      set east_lane [box_um [lindex $lanes [expr {2 * $port + 1}]]]
      set centre [expr {([lindex $west_lane 2] + [lindex $east_lane 0]) / 2.0}]
      set from [expr {$centre - $read_port_span / 2.0}]
      set to [expr {$centre + $read_port_span / 2.0}]
      set_io_pin_constraint -pin_names [ports axi${port}_*] -region top:[edge_range $from $to]
    }

    # RECORD STREAMS
    # Stream k leaves straight south of lane k.
    foreach lane $lanes stream {0 1 2 3} {
      lassign [box_um $lane] x0 y0 x1 y1
      set_io_pin_constraint -pin_names [ports rec${stream}_*] -region bottom:[edge_range $x0 $x1]
    }

    # REGISTER PORT, CLOCKS, RESETS AND SCAN
    set_io_pin_constraint -pin_names [ports csr_* clk reg_clk rst_n reg_rst_n scan_* test_mode] \
      -region left:*
  }
}

place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 2.0 \
  -min_distance $pin_spacing -min_distance_in_tracks

report_stage 4_pins 0
save_checkpoint 4_pins
