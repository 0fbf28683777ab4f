# QUERIES
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    return 0.0
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Taken from the partition's slow view, midway between its earliest and latest register.
proc insertion_delay {partition} {
  set reader [open [partition_view $partition ${partition}_slow.lib]]
  set text [read $reader]
  close $reader
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
      error "no ${kind}_clock_tree_path in the $partition view"
    }
    set row [split $row ,]
    lappend values [lindex $row [expr {[llength $row] / 2}]]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Register clock pins below a net, through buffers and clock gates.
proc sinks_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$iterm getName]
      }
    }
  }
  return $found
}

# BALANCE
# Each partition's branch buffer clock_branch_NAME feeds its clock pin through clock_buffer_NAME and the
# roots clock_north_NAME, clock_south_NAME and clock_landing_NAME of the top registers facing it.
# Within each branch the partition's registers (pin arrival plus insertion delay), the facing registers
# north and south, and the landing registers plus their lead are brought to the latest of them, with
# delay cells of the tree's own kind ahead of each root that is early. The branches are then brought
# to the latest branch ahead of their branch buffers, where the delay is common to the partition and
# the registers facing it. With estimate set, parasitics are estimated again after each cell.
proc balance_branches {partition_insts estimate} {
  global group_pins insertion landing_lead delay_count
  set block [ord::get_db_block]
  set group_pins [dict create]
  foreach item $partition_insts {
    lassign $item partition inst
    set name [$inst getName]
    set insertion($name) [insertion_delay $partition]
    foreach kind {north south landing} {
      set root [$block findInst clock_${kind}_$name]
      if {$root ne "NULL"} {
        dict set group_pins $name $kind [sinks_below [[$root findITerm Y] getNet]]
      }
    }
  }
  if {![info exists delay_count]} {
    set delay_count 0
  }

  # The lead is a share of the latency that the branches come to, found before any landing root waits.
  set landing_lead 0.0
  set latest [tcl::mathfunc::max {*}[lmap item $partition_insts {branch_latest [[lindex $item 1] getName]}]]
  set landing_lead [expr {$::landing_clock_lead * $latest}]

  set added [dict create]
  foreach item $partition_insts {
    set name [[lindex $item 1] getName]
    set times [branch_times $name]
    set target [branch_latest $name]
    dict for {knob value} $times {
      set load_pin [expr {$knob eq "partition" ? "clock_buffer_$name/A" : "clock_${knob}_$name/A"}]
      set count 0
      while {$value < $target - $::balance_tolerance && $count < 40} {
        delay_ahead $load_pin $estimate
        incr count
        set value [dict get [branch_times $name] $knob]
      }
      dict set added $name $knob $count
    }
  }

  set latest [tcl::mathfunc::max {*}[lmap item $partition_insts {branch_latest [[lindex $item 1] getName]}]]
  foreach item $partition_insts {
    set name [[lindex $item 1] getName]
    set count 0
    while {[branch_latest $name] < $latest - $::balance_tolerance && $count < 40} {
      delay_ahead clock_branch_$name/A $estimate
      incr count
    }
    dict set added $name branch $count
  }
  return $added
}

proc branch_times {name} {
  set times [dict create partition [expr {[arrival $name/clk] + $::insertion($name)}]]
  dict for {kind pins} [dict get $::group_pins $name] {
    set lead [expr {$kind eq "landing" ? $::landing_lead : 0.0}]
    dict set times $kind [expr {[mean_arrival $pins] + $lead}]
  }
  return $times
}

# The landing registers wait for the rest, never the rest for them.
proc branch_latest {name} {
  set times [branch_times $name]
  dict unset times landing
  return [tcl::mathfunc::max {*}[dict values $times]]
}

proc delay_ahead {load_pin estimate} {
  global delay_count
  insert_buffer -load_pins [get_pins $load_pin] -buffer_cell [lindex $::clock_buffers 0] \
    -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
  incr delay_count
  if {$estimate} {
    estimate_parasitics -placement
  }
}

proc balance_report {partition_insts added} {
  global group_pins insertion landing_lead
  set lines [list [format "Landing lead %.1f ps, %.0f%% of the latest branch (slow corner)" \
    $landing_lead [expr {100.0 * $::landing_clock_lead}]]]
  foreach item $partition_insts {
    set name [[lindex $item 1] getName]
    set line [format "%-8s pin %6.1f + insertion %5.1f = %6.1f ps" $name [arrival $name/clk] $insertion($name) \
      [expr {[arrival $name/clk] + $insertion($name)}]]
    dict for {kind pins} [dict get $group_pins $name] {
      set times [lmap pin $pins {arrival $pin}]
      append line [format ", %s %d at %6.1f (%6.1f to %6.1f)" $kind [llength $times] [mean_arrival $pins] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    append line ", delay cells [dict get $added $name]"
    lappend lines $line
  }
  return $lines
}
