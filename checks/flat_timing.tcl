source checks/load_design.tcl
set mode $::env(MODE)
set far_lanes $::env(FAR_LANES)
set boundary_skew_limit 20.0        ;# top registers facing a partition share its clock branch
set landing_skew_limit 50.0         ;# landing registers run early by the landing lead

# Clock arrival at a register's clock pin, midway between early and late; empty where the clock does not reach it.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# PORT REFERENCE
# Port budgets count from the top register nearest the mean clock arrival over the top's own registers, as in the
# top's sign-off session, where the partitions are timing views. Flat, the SDC helper's at_mean_arrival would count
# the partitions' registers too, so it is redefined after every source command while the SDC is read.
proc port_reference {clock} {
  global port_references
  if {[info exists port_references($clock)]} {
    return $port_references($clock)
  }
  set_propagated_clock [get_clocks $clock]
  set top_cells {}
  foreach cell [get_cells *] {
    dict set top_cells [get_full_name $cell] 1
  }

  set own {}
  set every {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    lappend every $arrival
    if {[dict exists $top_cells [get_full_name $cell]]} {
      lappend own [list [get_full_name $pin] $arrival $pin]
    }
  }
  if {![llength $own]} {
    set port_references($clock) {}
    return {}
  }

  set mean [expr {[tcl::mathop::+ {*}[lmap register $own {lindex $register 1}]] / [llength $own]}]
  set nearest ""
  foreach register $own {
    lassign $register name arrival pin
    set gap [expr {abs($arrival - $mean)}]
    if {$nearest eq "" || $gap < $nearest_gap || ($gap == $nearest_gap && [string compare $name $nearest_name] < 0)} {
      lassign [list $pin $name $gap] nearest nearest_name nearest_gap
    }
  }
  set every_mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  set port_references($clock) [list $nearest $mean [llength $own] $every_mean [llength $every]]
  return $port_references($clock)
}

proc top_at_mean_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set reference [lindex [port_reference $clock] 0]
  if {$reference eq ""} {
    return [list -clock $clock]
  }
  return [list -clock $clock -reference_pin $reference]
}

proc take_top_reference {args} {
  proc ::at_mean_arrival {clock} {top_at_mean_arrival $clock}
}

# CLOCKS
# The SDC places port budgets by the tree's mean arrival once the tree is there, so that is settled first.
set bare [bare_clock_roots]
if {![llength $bare]} {
  set clock_tree_built 1
} else {
  puts "NOTE ideal clocks, no clock tree yet: [join [lrange $bare 0 2] {, }]"
}
trace add execution source leave take_top_reference
read_sdc [input_file SDC_$mode]
trace remove execution source leave take_top_reference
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

# PORT DELAYS
# The timer's own copy of the constraints is read back, so a port delay set any other way is found too.
if {[llength $bare]} {
  result port_reference "$mode at $corner, no clock tree" {} 0
} else {
  set written [file tempfile written_sdc .sdc]
  close $written
  write_sdc $written_sdc
  set port_delays {}
  set channel [open $written_sdc]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\](.*)\[get_ports \{([^\}]+)\}\]} $line -> clock rest ports]} {
      set from ""
      regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> from
      foreach port $ports {
        dict lappend port_delays $clock $port [string map {\\ {}} $from]
      }
    }
  }
  close $channel
  file delete $written_sdc

  if {![dict size $port_delays]} {
    result port_reference "$mode at $corner, no port delay in the constraints" {} 0
  }
  dict for {clock delays} $port_delays {
    lassign [port_reference $clock] pin mean count every_mean every_count
    if {$pin eq ""} {
      result port_reference "$clock in $mode at $corner, no register of the top on $clock" {} 0
      continue
    }
    set reference [get_full_name $pin]
    set offenders {}
    dict for {port froms} $delays {
      foreach from [lsort -unique $froms] {
        if {$from ne $reference} {
          lappend offenders "$port from [expr {$from eq "" ? "the ideal edge" : $from}]"
        }
      }
    }
    result port_reference "$clock in $mode at $corner from $reference, mean [ps $mean] ps over $count top registers\
      (over every register [ps $every_mean] ps, $every_count registers), [dict size $delays] ports" $offenders
  }
}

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
    set arrivals($name) [rise_arrival $pin {\S+}]
  }
  return $arrivals($name)
}

# A register is a landing register when its clock, followed back through buffers, inverters and
# clock gates, comes from a clock_landing_NAME root.
proc landing_clocked {pin} {
  global landing_net
  set net [get_nets -of_objects $pin]
  set path {}
  set found 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set name [get_full_name $net]
    if {[info exists landing_net($name)]} {
      set found $landing_net($name)
      break
    }
    lappend path $name
    if {[string match *clock_landing_* $name]} {
      set found 1
      break
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[get_property $candidate name] in {A CLK}} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [get_nets -of_objects $input]
  }
  foreach name $path {
    set landing_net($name) $found
  }
  return $found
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
    # The read ports' landing registers run ahead of the rest by the landing lead, so the pairs that
    # they launch have a budget of their own.
    set largest ""
    set largest_pair ""
    set landing ""
    set landing_pair ""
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
      set pair "[get_full_name $launch] to [get_full_name $capture]"
      if {[landing_clocked $launch]} {
        if {$landing eq "" || abs($skew) > abs($landing)} {
          set landing $skew
          set landing_pair $pair
        }
      } elseif {$largest eq "" || abs($skew) > abs($largest)} {
        set largest $skew
        set largest_pair $pair
      }
    }
    if {$largest eq "" && $landing eq ""} {
      result boundary_skew "$lane in $mode at $corner, no register pair crosses its ports" {} 0
    } else {
      set text "$lane in $mode at $corner"
      set passed 1
      if {$largest ne ""} {
        append text ", largest [ps $largest] ps from $largest_pair, limit [ps $boundary_skew_limit] ps"
        set passed [expr {abs($largest) <= $boundary_skew_limit}]
      }
      if {$landing ne ""} {
        append text "; landing registers [ps $landing] ps from $landing_pair, limit [ps $landing_skew_limit] ps"
        set passed [expr {$passed && abs($landing) <= $landing_skew_limit}]
      }
      result boundary_skew $text {} $passed
    }
  }
}

finish "flat timing of $top, $mode at $corner"
