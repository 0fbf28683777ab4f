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

proc read_lefs {} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram7_64x256.lef
  read_lef $lef_dir/fakeram_256x128.lef
  if {$::level eq "mrg_engine"} {
    foreach partition $::partitions {
      read_lef build/$partition/$partition.lef
    }
  }
}

# Cell libraries first, so that their picosecond unit holds for the session.
proc read_libraries {{corners {slow fast}}} {
  global lib_dir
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
        read_liberty -corner $corner build/$partition/${partition}_$corner.lib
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
# repaired with the functional ones. No mode times a change of the enable itself, which is a
# constant in each of them.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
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
  tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
  foreach clock [all_clocks] {
    tee -file $report -append -quiet [list report_checks -path_delay max -scenes slow -path_group [get_name $clock] \
      -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
  }
  tee -file $report -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene {slow fast} {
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
