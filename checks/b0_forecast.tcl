set step $::env(STEP)
set mode $::env(MODE)
set work $::env(B0_DIR)
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT)}]

# B0 LIMITS
set hold_uncertainty 10
set data_slew_limit 120.0
set clock_slew_limit 80.0
set trial_hold_margin 2
set trial_setup_margin 10
set hold_pad_cell BUFx2_ASAP7_75t_R

# LOADING
# The flat hierarchy is linked from every level's routed netlist and parasitics. A level is read from its
# routed database, with the partitions as views at the top.
if {$flat} {
  source checks/load_design.tcl
  set name flat
  set sdc_level $top
} else {
  source flow/common.tcl
  set corner $::env(CORNER)
  set name $level
  set sdc_level $level
  read_libraries [list $corner]
  foreach variable {DATABASE SPEF} {
    if {![file readable $::env($variable)]} {
      puts "Error: $variable $::env($variable) cannot be read"
      exit 1
    }
  }
  read_db $::env(DATABASE)
  if {$step ne "time"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use_cells
    # Nets added by an earlier trial step are not in the file and keep the placement's estimate.
    estimate_parasitics -placement
  }
  read_spef $::env(SPEF)
}
set tag "$name $mode $corner"
if {$step in {design hold check}} {
  append tag " ($::env(TRIAL) trial)"
}

# B0 CONSTRAINTS
# A0's constraints for the mode, then B0's hold uncertainty and transition limits.
file mkdir $work
set b0_sdc $work/${sdc_level}_${mode}_b0.sdc
set writer [open $b0_sdc w]
puts $writer "source constraints/${sdc_level}_${mode}.sdc"
puts $writer "set_clock_uncertainty -hold $hold_uncertainty \[all_clocks\]"
puts $writer "set_max_transition $data_slew_limit \[current_design\]"
puts $writer "set_max_transition -clock_path $clock_slew_limit \[all_clocks\]"
close $writer

# PORT REFERENCE
# Flat, the port budgets count from the top register nearest the mean clock arrival over the top's own registers,
# as in the flat timing check and the top's sign-off session. The SDC helper's at_mean_arrival would take in the
# partitions' registers too, so it is replaced after every source command while the SDC is read.
proc top_reference {clock} {
  global top_references
  if {[info exists top_references($clock)]} {
    return $top_references($clock)
  }
  set_propagated_clock [get_clocks $clock]
  set top_cells [dict create]
  foreach cell [get_cells *] {
    dict set top_cells [get_full_name $cell] 1
  }
  set own {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![dict exists $top_cells [get_full_name $cell]] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend own [list [get_full_name $pin] [expr {($early + $late) / 2}] $pin]
    }
  }
  set top_references($clock) [list -clock $clock]
  if {[llength $own]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap register $own {lindex $register 1}]] / [llength $own]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap register $own {
      list [expr {abs([lindex $register 1] - $mean)}] [lindex $register 0] [lindex $register 2]
    }]]]
    set top_references($clock) [list -clock $clock -reference_pin [lindex $ranked 0 2]]
  }
  return $top_references($clock)
}

proc take_top_reference {args} {
  proc ::at_mean_arrival {clock} {top_reference $clock}
}

set clock_tree_built 1
if {$flat} {
  trace add execution source leave take_top_reference
}
read_sdc $b0_sdc
if {$flat} {
  trace remove execution source leave take_top_reference
  foreach clock [lsort [array names top_references]] {
    puts "port reference $clock: [get_full_name [lindex $top_references($clock) end]]"
  }
}
set_propagated_clock [all_clocks]
if {$flat} {
  set memories [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x128}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# CLASSES
set read_inputs_top {axi*_arready axi*_rvalid axi*_rdata* axi*_rid* axi*_rresp* axi*_rlast}
set read_inputs_partition {wr_valid wr_run* wr_data* wr0_* wr1_*}
set far_lanes {u_lane0 u_lane3}
set partition_instances {u_lane0 u_lane1 u_lane2 u_lane3 u_split}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc partition_of {name} {
  foreach inst $::partition_instances {
    if {[string match $inst/* $name]} {
      return $inst
    }
  }
  return ""
}

# A hold end is put in the first class that fits, in this order.
proc hold_class {start start_is_port end} {
  global sdc_level far_lanes read_inputs_top read_inputs_partition
  set read_inputs [expr {$sdc_level eq "mrg_engine" ? $read_inputs_top : $read_inputs_partition}]
  if {$start_is_port && [matches $start $read_inputs]} {
    return read_port_inputs
  }
  if {[string match */SI $end]} {
    return scan_paths
  }
  set start_partition ""
  set end_partition ""
  if {$sdc_level eq "mrg_engine"} {
    set start_partition [partition_of $start]
    set end_partition [partition_of $end]
  }
  if {$start_partition ne $end_partition} {
    foreach lane $far_lanes {
      if {$lane in [list $start_partition $end_partition]} {
        return far_lane_boundary
      }
    }
    return partition_boundary
  }
  if {$start_is_port} {
    return other_inputs
  }
  if {[get_ports -quiet $end] ne ""} {
    return output_ports
  }
  if {$start_partition ne ""} {
    return inside_partitions
  }
  return register_to_register
}

# MEASUREMENT
proc measure {label} {
  global work name mode corner tag data_slew_limit clock_slew_limit flat
  set prefix $work/${name}_${mode}_${corner}_$label
  if {[info exists ::env(TRIAL)] && $::env(STEP) ne "time"} {
    set prefix $work/${name}_$::env(TRIAL)_${mode}_${corner}_$label
  }

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "setup %s %s: WNS %.1f ps, TNS %.1f ps" $label $tag $setup $setup_total]

  # Hold ends under the trial's margin, each with its worst path. Those under 0 fail.
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::trial_hold_margin]
  set failing 0
  set narrow 0
  set total 0.0
  set classes [dict create]
  set narrow_classes [dict create]
  set writer [open $prefix.hold.tsv w]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack >= $::trial_hold_margin} {
      continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set end_name [get_full_name [get_property $end endpoint]]
    set class [hold_class $start [expr {[get_ports -quiet $start] ne ""}] $end_name]
    incr narrow
    dict incr narrow_classes $class
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
      dict incr classes $class
    }
    puts $writer [format "%.2f\t%s\t%s\t%s" $slack $class $start $end_name]
  }
  close $writer
  set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold %s %s: %d ends fail, worst %.1f ps, TNS %.1f ps, %d under %d ps" $label $tag $failing $hold_worst \
    $total $narrow $::trial_hold_margin]
  foreach {kind min_max} {setup max hold min} {
    set path ""
    foreach candidate [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    if {$path ne ""} {
      puts [format "  worst %s: %s to %s" $kind [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  dict for {class count} $narrow_classes {
    set failed [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    puts "  hold class $class: $failed fail, $count under $::trial_hold_margin ps"
  }

  # Transition at every pin, data nets held to 120 ps and the clock network to 80 ps.
  set data_over [dict create]
  set clock_over [dict create]
  set worst_data 0.0
  set worst_data_pin ""
  set worst_clock 0.0
  set worst_clock_pin ""
  set pin_count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr pin_count
    set is_clock [sta::is_clock $pin]
    if {$is_clock && $slew > $worst_clock} {
      set worst_clock $slew
      set worst_clock_pin [get_full_name $pin]
    } elseif {!$is_clock && $slew > $worst_data} {
      set worst_data $slew
      set worst_data_pin [get_full_name $pin]
    }
    if {$slew <= ($is_clock ? $clock_slew_limit : $data_slew_limit)} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net in {"" NULL} ? [get_full_name $pin] : [get_full_name $net]}]
    set over [expr {$is_clock ? "clock_over" : "data_over"}]
    if {![dict exists [set $over] $net_name] || [dict get [set $over] $net_name] < $slew} {
      dict set $over $net_name $slew
    }
  }
  set writer [open $prefix.slew.tsv w]
  dict for {net slew} $data_over {
    puts $writer [format "data\t%.1f\t%s\t%s" $slew $net [net_facts $net]]
  }
  dict for {net slew} $clock_over {
    puts $writer [format "clock\t%.1f\t%s\t%s" $slew $net [net_facts $net]]
  }
  close $writer
  puts [format "data nets %s %s: %d over %.0f ps, worst %.1f ps at %s, %d pins" $label $tag [dict size $data_over] \
    $data_slew_limit $worst_data $worst_data_pin $pin_count]
  puts [format "clock nets %s %s: %d over %.0f ps, worst %.1f ps at %s" $label $tag [dict size $clock_over] \
    $clock_slew_limit $worst_clock $worst_clock_pin]
}

# Driver, load count and half the perimeter of a net's pins in um, where a database is loaded.
proc net_facts {net_name} {
  if {$::flat} {
    return ""
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  set driver_name [expr {$driver eq "NULL" ? "port" : "[$driver getName] [[$driver getMaster] getName]"}]
  set box [$net getTermBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length [format %.1f [expr {double([$box dx] + [$box dy]) / $units}]]
  return "$driver_name\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] loads\t$length um"
}

# INSTANCES
# Counted as sign-off counts placed cells: standard cells and tie cells, without taps, fill and macros.
proc counted_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *DECAP* [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc write_cells {cells file} {
  set writer [open $file w]
  dict for {inst entry} $cells {
    puts $writer "$inst\t[join $entry \t]"
  }
  close $writer
}

proc read_cells {file} {
  set cells [dict create]
  set reader [open $file]
  while {[gets $reader line] >= 0} {
    set fields [split $line \t]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $reader
  return $cells
}

# Added, resized and moved against the A0 database, each instance once.
proc count_changes {label a0} {
  set now [counted_cells]
  set added 0
  set resized 0
  set moved 0
  set removed 0
  dict for {inst entry} $now {
    if {![dict exists $a0 $inst]} {
      incr added
      continue
    }
    lassign [dict get $a0 $inst] master x y
    if {[lindex $entry 0] ne $master} {
      incr resized
    } elseif {[lrange $entry 1 2] ne [list $x $y]} {
      incr moved
    }
  }
  dict for {inst entry} $a0 {
    if {![dict exists $now $inst]} {
      incr removed
    }
  }
  set changed [expr {$added + $resized + $moved + $removed}]
  puts [format "changes %s %s: %d added, %d resized, %d moved, %d removed, %d changed of %d A0 instances (%.2f%%)" \
    $label $::tag $added $resized $moved $removed $changed [dict size $a0] [expr {100.0 * $changed / [dict size $a0]}]]
}

# New and resized cells are legalised around the standing ones, which keep their places.
proc place_new {a0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $a0 $name] && [lindex [dict get $a0 $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# STEPS
# time: the routed A0 database at B0's limits. design, hold: the trial ECO on a scratch copy, without routing,
# transition at the slow corner first, then hold at the fast corner in each mode. check: the trial's result.
set a0_cells $work/${name}_a0_cells.tsv
switch $step {
  time {
    if {!$flat} {
      set cells [counted_cells]
      write_cells $cells $a0_cells
      puts "instances $name: [dict size $cells] counted"
    }
    measure a0
  }
  design {
    set a0 [counted_cells]
    write_cells $a0 $a0_cells
    measure before
    remove_fillers
    repair_design -slew_margin 0 -cap_margin 0
    place_new $a0
    measure after
    count_changes design $a0
    write_db $::env(TRIAL_DATABASE)
  }
  hold {
    set a0 [read_cells $a0_cells]
    measure before
    if {$::env(TRIAL) eq "repair"} {
      # The router's hold repair, told to pad only the ends under the margin.
      source $::env(HOLD_REPAIR)
      repair_hold_only $trial_hold_margin $trial_setup_margin
    } else {
      # As the top's closing rounds pad: one small buffer ahead of each end under the margin, a pass at a time.
      set padded 0
      for {set pass 0} {$pass < 10} {incr pass} {
        set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
          -slack_max $trial_hold_margin]
        if {![llength $ends]} {
          break
        }
        foreach end $ends {
          insert_buffer -load_pins [list [$end endpoint]] -buffer_cell $hold_pad_cell \
            -buffer_name b0_hold -net_name b0_hold_net
          incr padded
        }
      }
      puts "Hold cells added: $padded"
    }
    place_new $a0
    measure after
    count_changes hold $a0
    write_db $::env(TRIAL_DATABASE)
  }
  check {
    set a0 [read_cells $a0_cells]
    measure trial
    count_changes trial $a0
  }
  default {
    puts "Error: no step $step"
    exit 1
  }
}
puts "forecast $step of $tag done"
