set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/$level
set report_dir $build_dir/reports

source flow/settings.tcl

# LIBRARIES
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

proc cell_libraries {process} {
  global lib_dir
  set files {}
  foreach vt {R L SL} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${process}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  # The newer SIMPLE release of the fast corner would shadow the one the slow corner is paired with.
  return [lsearch -all -inline -not $files *250407*]
}

# The top reads only the frozen copies of the partitions' views that flow.mk takes before its floorplan.
proc partition_view {partition name} {
  return build/mrg_engine/views/$partition/$name
}

proc lef_files {} {
  global lef_dir
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $lef_dir/fakeram7_64x256.lef $lef_dir/fakeram_256x128.lef
  if {$::level eq "mrg_engine"} {
    foreach partition $::partitions {
      lappend files [partition_view $partition $partition.lef]
    }
  }
  return $files
}

proc read_lefs {} {
  foreach file [lef_files] {
    read_lef $file
  }
}

# Cell libraries first, so that their picosecond unit holds for the session.
proc read_libraries {{corners {slow fast}}} {
  global lib_dir
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach file [cell_libraries $process] {
      read_liberty -corner $corner $file
    }
    # The memories have a typical view only, read into both corners.
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    if {$::level eq "mrg_engine"} {
      foreach partition $::partitions {
        read_liberty -corner $corner [partition_view $partition ${partition}_$corner.lib]
      }
    }
  }
}

# Once the tree is built, port budgets count from the registers' mean clock arrival.
proc read_constraints {} {
  global platform_dir
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The flow leaves the scan enable free after the tree, so that the chains' shift paths are timed and
# repaired with the functional ones. The enable itself changes only at the test period, where the
# capture mode times it, so only its setup is left out here. Its hold does not depend on the period
# and is repaired with the rest.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  # The top's scan inputs shift only at the test clocks' 10 ns. At the core period their 778 ps budget
  # and the hold padding that the 1 ns clock tree needs for them cannot both be met.
  if {$::level eq "mrg_engine"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
  }
}

# EXTRACTION
# Routed wires are extracted by OpenROAD from the checkpoint's DEF, with the platform's via resistances
# (its setRC script, in kilohms), which the kit's technology LEF leaves out. That is how sign-off extracts
# them. The router's own extraction read 6 to 15% less capacitance on the top's clock nets, which put its
# clock arrivals up to 50 ps ahead of sign-off's.
proc extract_wires {def spef} {
  global platform_dir build_dir
  set reader [open $platform_dir/setRC.tcl]
  set via_resistance [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $reader]]
  close $reader

  set script [file rootname $spef].tcl
  set writer [open $script w]
  foreach file [lef_files] {
    puts $writer "read_lef $file"
  }
  puts $writer "read_def $def"
  foreach {match via kilohms} $via_resistance {
    puts $writer "\[\[ord::get_db_tech\] findLayer $via\] setResistance [expr {$kilohms * 1000.0}]"
  }
  puts $writer "define_process_corner -ext_model_index 0 X"
  puts $writer "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $writer "write_spef $spef"
  close $writer
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  exec $openroad -no_init -no_splash -exit -threads $threads $script > [file rootname $spef].log 2>@1
}

# The constraints are read again once the extracted wires are in, so that the port budgets count from
# the routed clock arrival.
proc read_extracted {stage spef} {
  global build_dir
  extract_wires $build_dir/$stage.def $spef
  read_spef $spef
  read_constraints
  free_scan_enable
}

# CHECKPOINTS
proc open_checkpoint {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints
}

proc save_checkpoint {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# QUERIES
# Instances of a master in name order, so that index r is run r or lane r.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# The instance that drives a net, or NULL.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Centres in microns
proc instance_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_centre {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc bus_bits {port first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$port\[$i\]"
  }
  return $bits
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# ECO ROUNDS
# Every cell keeps its place unless the round changes it, so that only the nets of new, resized and
# moved cells are routed again.
proc standing_cells {} {
  set standing [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $standing
}

proc place_changed {standing} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && ![[$inst getMaster] isBlock]} {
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

# Called between global_route -start_incremental and -end_incremental.
proc unroute_changed {standing} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Nets routed again: [dict size $changed]"
}

# A round that stops converging can be ended cleanly by creating the stop file, and the violations left
# are then saved with the database.
proc route_eco {round} {
  global build_dir report_dir detail_routing_layers routing_layers
  set bottom [lindex $detail_routing_layers 0]
  set top [lindex [split $routing_layers(top) -] end]
  set stop_file $build_dir/$round.stop
  file delete $stop_file
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $report_dir/${round}_drc.rpt -droute_stop_file $stop_file -verbose 1
}

# SCAN STITCHING
proc is_first_stage {name} {
  foreach pattern $::synchroniser_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A chain must not end on a synchroniser's first stage, whose output would then reach a port. Its
# stages are {flop inst} or {segment inst chain}.
proc clear_chain_end {stages} {
  set last [expr {[llength $stages] - 1}]
  while {$last > 0 && [lindex $stages $last 0] eq "flop" && [is_first_stage [[lindex $stages $last 1] getName]]} {
    incr last -1
  }
  if {$last < [llength $stages] - 1} {
    set stages [concat [lreplace $stages $last $last] [list [lindex $stages $last]]]
  }
  return $stages
}

# The offset {x y} is in microns from the port's centre.
proc place_scan_buffer {name port offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
  lassign [port_centre $port] x y
  lassign $offset offset_x offset_y
  $buffer setLocation [expr {round(($x + $offset_x) * $dbu)}] [expr {round(($y + $offset_y) * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Returns the net that the chain's first stage takes.
proc scan_chain_input {chain offset} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [place_scan_buffer "scan_in_buffer_$chain" "scan_in\[$chain\]" $offset]
  [$buffer findITerm A] connect $in_net
  set first_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm Y] connect $first_net
  return $first_net
}

# The scan_out port keeps the buffer that held it low, now fed by the last stage.
proc scan_chain_output {chain last_net offset} {
  set out_net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    }
    set driver [place_scan_buffer "scan_out_buffer_$chain" "scan_out\[$chain\]" $offset]
    [$driver findITerm Y] connect $out_net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $last_net
}

# Tie cells that held scan outputs or inputs low now drive nothing.
proc remove_unloaded_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc write_chain_report {lines removed} {
  global report_dir
  file mkdir $report_dir
  set report [open $report_dir/10_stitch_chains.rpt w]
  puts $report [join $lines \n]
  puts $report "Unloaded tie cells removed: $removed"
  close $report
  puts [join $lines \n]
}

# SHARED STAGE STEPS
proc set_level_routing_layers {} {
  global level partitions routing_layers clock_routing_layers routing_adjustment
  set kind [expr {$level in $partitions ? "partition" : "top"}]
  set_routing_layers -signal $routing_layers($kind) -clock $clock_routing_layers
  set_global_routing_layer_adjustment $routing_layers($kind) $routing_adjustment
}

# An input that switches may meet buffers and flip-flops, never logic. Placement repair takes some of
# the buffers that synthesis put in, so an input that meets logic gets a buffer that the repairs leave
# in place.
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$name in {clk reg_clk scan_en test_mode} || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach load [$net getITerms] {
      if {![regexp {^(BUF|SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $::port_buffer \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr buffered
  }
  puts "Input ports given a buffer: $buffered"
}

# Once the tree stands, the constraints are read again so that the port budgets count from the mean
# clock arrival at the registers. Hold repair is left to the stage, because the top opens its delay
# cells for it.
proc repair_after_tree {} {
  global slew_margin cap_margin setup_margin
  set ::clock_tree_built 1
  read_constraints
  free_scan_enable

  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}

# Scan serpentine: members {item x y} in bands of a few rows, each band walked the other way from the
# one before, from the south band up or from the north band down.
proc band_order {members direction} {
  set height $::scan_band_height
  set bands [dict create]
  foreach member $members {
    set band [expr {int(floor([lindex $member 2] / $height))}]
    dict lappend bands $band $member
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend ordered {*}$band
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Static drop on VDD from the feed points in the sources file, judged against the budget in percent.
# FEED AND DROP
# A source every pitch along each of a supply's pin stripes on the layer, at the stripe's middle.
proc write_feed_points {net_name layer pitch width voltage file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  set file [open $file_name w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set x0 [expr {double([$box xMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {$x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2.0}]
        for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
          lappend points [list $x $y]
        }
      } else {
        set x [expr {($x0 + $x1) / 2.0}]
        for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
          lappend points [list $x $y]
        }
      }
    }
  }
  foreach point $points {
    puts $file [format "%.3f, %.3f, %s, %.3f" {*}$point $width $voltage]
  }
  close $file
  puts "Feed points on $net_name: [llength $points]"
  return $points
}

# Both rails, each from its feed file, against the level's share of the limit. The worst drop and its
# place come from the analysis's own voltage file.
proc check_drop {supply_voltage budget} {
  global report_dir build_dir
  file mkdir $report_dir
  tee -file $report_dir/ir.rpt {report_power -scene typical}
  set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set failed 0
  foreach net_name {VDD VSS} {
    set voltages $report_dir/ir_$net_name.csv
    tee -file $report_dir/ir.rpt -append [list analyze_power_grid -net $net_name -corner typical \
      -vsrc $build_dir/ir_sources_$net_name.csv -voltage_file $voltages -error_file $report_dir/ir_${net_name}_errors.rpt]
    set worst 0.0
    set place ""
    set reader [open $voltages]
    gets $reader
    while {[gets $reader line] >= 0} {
      set fields [split $line ,]
      set drop [expr {$net_name eq "VDD" ? $supply_voltage - [lindex $fields end] : [lindex $fields end]}]
      if {$drop > $worst} {
        set worst $drop
        set place "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
      }
    }
    close $reader
    set drop_percent [expr {100.0 * $worst / $supply_voltage}]
    set verdict [expr {$drop_percent <= $budget ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    tee -file $report_dir/ir.rpt -append [list puts [format "%s ir_drop: %s %.2f%% (%.2f mV) at %s against %.1f%%" \
      $verdict $net_name $drop_percent [expr {1000.0 * $worst}] $place $budget]]
  }
  if {$failed} {
    exit 1
  }
}

# REPORTS
# Parasitics: 0 for none, 1 or placement, global_routing, or extracted when they are already read.
proc report_stage {stage {parasitics placement}} {
  global report_dir
  file mkdir $report_dir
  set report $report_dir/$stage.rpt
  close [open $report w]
  if {$parasitics in {1 placement}} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  }

  # The first timing update prints the libraries' warnings to the log, not to the figures below.
  report_wns
  tee -file $report -append {report_design_area}
  tee -file $report -append {report_vt_mix}
  tee -file $report -append -quiet {report_cell_usage}
  foreach {label command} {
    "setup WNS" {report_worst_slack -max -digits 1}
    "setup TNS" {report_tns -max -digits 1}
    "hold WNS" {report_worst_slack -min -digits 1}
  } {
    tee -variable value -quiet $command
    tee -file $report -append [list puts "$label: [string trim $value] ps"]
  }
  # A session of one corner reports both kinds of check at that corner.
  set late [expr {"slow" in $::loaded_corners ? "slow" : [lindex $::loaded_corners 0]}]
  set early [expr {"fast" in $::loaded_corners ? "fast" : [lindex $::loaded_corners 0]}]
  tee -file $report -append -quiet [list report_checks -path_delay max -scenes $late -group_path_count 20 -format end]
  foreach clock [all_clocks] {
    tee -file $report -append -quiet [list report_checks -path_delay max -scenes $late -path_group [get_name $clock] \
      -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
  }
  tee -file $report -append -quiet [list report_checks -path_delay min -scenes $early -group_path_count 3 -digits 1]
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene $::loaded_corners {
      tee -file $report -append -quiet [list report_clock_skew -scenes $scene -digits 1]
    }
  }
}

proc report_vt_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  foreach vt {R L SL} {
    set count [dict get $counts $vt]
    set share [expr {$total ? 100.0 * $count / $total : 0}]
    puts [format "%-3s VT cells: %7d (%.1f%%)" $vt $count $share]
  }
}
