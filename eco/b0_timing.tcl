source eco/b0_common.tcl

# One mode at one corner, on a routed database and its extraction, with B0's constraints read as sign-off
# reads them (the scan enable held by the mode).
set mode $::env(MODE)
set corner $::env(CORNER)
set label $::env(LABEL)
read_libraries [list $corner]
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::env(SDC) eco/constraints/${level}_b0_${mode}.sdc
read_constraints

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# SETUP AND HOLD
set tag "$label $mode $corner"
puts [format "setup %s: WNS %.1f ps, TNS %.1f ps" $tag [ps [sta::worst_slack_cmd max]] \
  [ps [sta::total_negative_slack_cmd max]]]
set failing [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts [format "hold %s: WNS %.1f ps, %d ends failing" $tag [ps [sta::worst_slack_cmd min]] [llength $failing]]
# The worst path over every path group
foreach {kind path_delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set path [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths] 0]
  puts [format "worst %s %s: %.1f ps, %s to %s" $kind $tag [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# TRANSITION
# Data pins against 120 ps and pins on the clock network against 80 ps.
set limits {data 120.0 clock 80.0}
set worst [dict create data {0.0 -} clock {0.0 -}]
set over [dict create data 0 clock 0]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > [dict get $limits $kind]} {
    dict incr over $kind
  }
}
foreach kind {data clock} {
  lassign [dict get $worst $kind] slew pin
  puts [format "%s transition %s: %d pins over %.0f ps, worst %.1f ps at %s" $kind $tag [dict get $over $kind] \
    [dict get $limits $kind] $slew $pin]
}
