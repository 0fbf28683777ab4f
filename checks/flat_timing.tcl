source checks/load_design.tcl
set mode $::env(MODE)
set far_lanes $::env(FAR_LANES)
set boundary_skew_limit 20.0        ;# top registers facing a partition share its clock branch

# CLOCKS
# The SDC places port budgets by the tree's mean arrival once the tree is there, so that is settled first.
set bare [bare_clock_roots]
if {![llength $bare]} {
  set clock_tree_built 1
} else {
  puts "NOTE ideal clocks, no clock tree yet: [join [lrange $bare 0 2] {, }]"
}
read_sdc [input_file SDC_$mode]
if {![llength $bare]} {
  set_propagated_clock [all_clocks]
}

# The memories have a typical view only, so they take the wider derate that each partition's constraints give them.
set memories [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x128}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

check_parasitics

# SETUP AND HOLD
foreach {item min_max} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  result $item "$mode at $corner, WNS [ps $worst] ps, TNS [ps $total] ps, limit 0 ps" {} [expr {$worst >= 0}]
  report_checks -path_delay $min_max -format end -group_path_count 5
}

# BOUNDARIES OF THE FAR LANES
# Skew is the capture register's clock arrival less the launch register's, each midway between early and late.
proc clock_arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {![info exists arrivals($name)]} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set arrivals($name) ""
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      set arrivals($name) [expr {($early + $late) / 2}]
    }
  }
  return $arrivals($name)
}

if {$corner eq "fast"} {
  foreach lane $far_lanes {
    set level [get_property [get_cells $lane] ref_name]
    set pins {}
    foreach pin [get_pins $lane/*] {
      if {[get_property $pin name] ni $::env(CLOCK_PORTS_$level)} {
        lappend pins $pin
      }
    }
    set ends [find_timing_paths -path_delay min -through $pins -group_path_count 100000 -endpoint_path_count 1]

    set worst ""
    set worst_end ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $end endpoint]]
      }
    }
    if {$worst eq ""} {
      result boundary_hold "$lane in $mode at $corner, no path crosses its ports" {} 0
    } else {
      result boundary_hold "$lane in $mode at $corner, worst [ps $worst] ps at $worst_end over [llength $ends] ends, limit 0 ps" \
        {} [expr {$worst >= 0}]
    }

    if {[llength $bare]} {
      result boundary_skew "$lane in $mode at $corner, no clock tree" {} 0
      continue
    }
    set largest ""
    set largest_pair ""
    foreach end $ends {
      set start [get_property $end startpoint]
      set capture [get_property $end endpoint_clock_pin]
      if {$capture eq "" || [get_property $start is_port]} {
        continue
      }
      set launch [lindex [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"] 0]
      if {$launch eq ""} {
        continue
      }
      set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
      if {$largest eq "" || abs($skew) > abs($largest)} {
        set largest $skew
        set largest_pair "[get_full_name $launch] to [get_full_name $capture]"
      }
    }
    if {$largest eq ""} {
      result boundary_skew "$lane in $mode at $corner, no register pair crosses its ports" {} 0
    } else {
      result boundary_skew "$lane in $mode at $corner, largest [ps $largest] ps from $largest_pair, limit [ps $boundary_skew_limit] ps" \
        {} [expr {abs($largest) <= $boundary_skew_limit}]
    }
  }
}

finish "flat timing of $top, $mode at $corner"
