source checks/load_design.tcl
set clock_name $::env(SKEW_CLOCK)
if {$top eq "mrg_engine"} {
  set item hierarchy_skew
  set limit 100.0
} else {
  set item partition_skew
  set limit 80.0
}

# CLOCK TREE
# Skew means nothing on ideal clocks, so a design without its tree fails here rather than passing on zeros.
set bare [bare_clock_roots]
if {[llength $bare]} {
  result clock_tree "$top at $corner, no clock tree" $bare 0
  result $item "$top at $corner, no clock tree" {} 0
  result clock_slew "$top at $corner, no clock tree" {} 0
  finish "clock skew of $top at $corner"
}
set clock_tree_built 1
read_sdc [input_file SDC_func]
set_propagated_clock [all_clocks]
check_parasitics

# ARRIVALS
# Each flip-flop's arrival is taken midway between early and late. Memories and clock gates are not sinks of the tree.
set arrivals {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    result arrivals "no arrival of $clock_name at [get_full_name $pin]" {} 0
    continue
  }
  lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2}]]
}

# SKEW
if {![llength $arrivals]} {
  result $item "$top at $corner, no flip-flop on $clock_name" {} 0
} else {
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  result $item [format "%s at %s, %.1f ps over %d flip-flops on %s, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
    $top $corner $skew [llength $arrivals] $clock_name $earliest $earliest_pin $latest $latest_pin $limit] {} [expr {$skew <= $limit}]
}

# CLOCK TRANSITION
# Every pin that the timer puts on a clock network is held to 80 ps, the tree's buffer and clock gate pins included.
# OpenROAD, which times sign-off, does not apply the constraints' clock path limit inside the tree, so the limit
# is set here and not read back from the constraints.
set slew_limit 80.0
set slews {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend slews [list [get_full_name $source] [get_property $source slew_max]]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }
}

if {![llength $slews]} {
  result clock_slew "$top at $corner, no pin on a clock network" {} 0
} else {
  set slews [lsort -real -decreasing -index 1 $slews]
  set over {}
  foreach entry $slews {
    lassign $entry pin slew
    if {$slew <= $slew_limit} {
      break
    }
    lappend over "$pin [ps $slew] ps"
  }
  lassign [lindex $slews 0] worst_pin worst
  result clock_slew [format "%s at %s, worst %.1f ps at %s, %d of %d clock network pins over, limit %.0f ps" \
    $top $corner $worst $worst_pin [llength $over] [llength $slews] $slew_limit] $over
}

finish "clock skew of $top at $corner"
