set clock_tree_built 1
source flow/common.tcl
source flow/top_round.tcl

# One corner is loaded, as in sign-off. With both loaded, the port budgets' reference register is the
# one nearest the mean arrival at both corners at once, which stood 48 ps early at the slow corner
# on engine-27.
set corner $::env(CORNER)
set round $::env(ROUND)
set before [open_round [list $corner] $round]

set close_setup_margin 10
set close_hold_margin 3
set hold_pad_cell BUFx2_ASAP7_75t_R      ;# about 10 ps at the fast corner, 25 at the slow one
set hold_record $build_dir/13_close_hold.txt

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# SETUP
# A read-data input reaches its landing register through hold cells that the fast corner needs and the
# slow corner pays for at about twice their fast delay. On each end that misses the setup margin, hold
# cells are taken out, largest first, while the hold slack that the last fast round read through them,
# less their fast delay (taken as 0.6 of the slow one), stays above the hold margin. The rest of the
# miss is left to setup repair, which removes no buffer, so that it undoes no hold padding.
if {$corner eq "slow"} {
  set hold_slack [dict create]
  set reader [open $hold_record]
  foreach line [split [read $reader] \n] {
    if {[llength $line] == 2} {
      dict set hold_slack {*}$line
    }
  }
  close $reader

  set removed {}
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $close_setup_margin]
  foreach end $ends {
    set need [expr {$close_setup_margin - [ps [$end slack]]}]
    set cells {}
    foreach stage [hold_stages [$end path]] {
      set inst [lindex $stage 0]
      if {[dict exists $hold_slack $inst] && $inst ni $removed} {
        lappend cells $stage
      }
    }
    foreach cell [lsort -real -decreasing -index 1 $cells] {
      if {$need <= 0} {
        break
      }
      lassign $cell inst slow_delay
      set fast_delay [expr {0.6 * $slow_delay}]
      if {[dict get $hold_slack $inst] - $fast_delay < $close_hold_margin} {
        continue
      }
      lappend removed $inst
      set need [expr {$need - $slow_delay}]
      foreach other $cells {
        set other_inst [lindex $other 0]
        dict set hold_slack $other_inst [expr {[dict get $hold_slack $other_inst] - $fast_delay}]
      }
    }
  }
  puts "Hold cells taken out for setup: [llength $removed]"
  # remove_buffers with no argument would strip every buffer, the clock tree's too.
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }

  # A delay cell costs about three times its fast delay at the slow corner, a pad buffer about 2.4
  # times. On the ends within reach of the next fast round's pad buffers, delay cells become pad
  # buffers, and that round pads them again with buffers. Port 0's read data needs about 120 ps at the
  # fast corner, where the landing registers clock 126 ps after the port reference and at the slow
  # corner 117 ps before it, and one pad buffer cost such an end 42 ps at the slow corner.
  set swap_margin 50                     ;# ps
  set swapped {}
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $swap_margin]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[regexp {^(.*)/Y$} [get_full_name $pin] -> inst] && [is_hold_cell $inst] && $inst ni $swapped} {
        set master [[[ord::get_db_block] findInst $inst] getMaster]
        if {[string match $hold_cells [$master getName]]} {
          lappend swapped $inst
        }
      }
    }
  }
  foreach inst $swapped {
    replace_cell $inst $hold_pad_cell
  }
  puts "Delay cells swapped for pad buffers: [llength $swapped]"

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $close_setup_margin -skip_cell_moves -skip_buffer_removal
}

# HOLD
# Only the ends that miss the margin get delay, one small buffer a pass ahead of the end, so that an end
# that misses by a few picoseconds does not take a delay cell's 190 ps at the slow corner. The slow
# rounds pad too, since two of port 1's scheduler registers missed hold at the slow corner alone.
set hold_count 0
for {set pass 0} {$pass < 10} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $close_hold_margin]
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    insert_buffer -load_pins [list [$end endpoint]] -buffer_cell $hold_pad_cell \
      -buffer_name hold -net_name hold_net
    incr hold_count
  }
}
puts "Hold cells added: $hold_count"

close_round $before $round

# The hold slack through each hold cell, for the next slow round.
if {$corner eq "fast"} {
  set writer [open $hold_record w]
  foreach inst [get_cells hold*] {
    puts $writer "[get_full_name $inst] [format %.2f [get_property [get_pins [get_full_name $inst]/Y] slack_min]]"
  }
  close $writer
}
