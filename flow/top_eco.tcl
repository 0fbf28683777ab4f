set clock_tree_built 1
source flow/common.tcl
source flow/top_clock.tcl
source flow/top_round.tcl
open_checkpoint 13_drt
free_scan_enable

set block [ord::get_db_block]
set_level_routing_layers

read_extracted 13_drt $build_dir/13_eco.spef
report_stage 13_eco_before extracted

set before [standing_cells]

# CLOCK TRANSITION
# On the extracted wires a few long clock nets (the trunk's last leg to lane 0, the feeds from the north
# band to the south roots and a landing root's wire to its tree) reached 86 to 107 ps at the slow corner
# against 80. Their drivers take the trunk's buffer, and a net that reaches further than a buffer drives
# within the limit gets a second one midway to its farthest load. The balance below then counts the
# changed delays.
set clock_slew_target 72            ;# ps, 10% inside the 80 ps limit
set clock_repeater_reach 70.0       ;# um; a resized driver alone still gave 83 to 85 ps over 85 um (engine-32)
set clock_repeaters 0
set clock_resized 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set worst 0.0
  set farthest ""
  set reach -1
  set driver_x [[$driver getBBox] xMin]
  set driver_y [[$driver getBBox] yMin]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set distance [expr {abs([[$inst getBBox] xMin] - $driver_x) + abs([[$inst getBBox] yMin] - $driver_y)}]
    if {$distance > $reach} {
      set reach $distance
      set farthest $inst
    }
  }
  if {$worst <= $clock_slew_target} {
    continue
  }
  if {[[$driver getMaster] getName] ne $clock_root_buffer} {
    replace_cell [get_cells [$driver getName]] [get_lib_cells */$clock_root_buffer]
    incr clock_resized
  }
  if {$reach > $clock_repeater_reach * $dbu} {
    set x [expr {($driver_x + [[$farthest getBBox] xMin]) / 2.0 / $dbu}]
    set y [expr {($driver_y + [[$farthest getBBox] yMin]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_root_buffer -location [list $x $y] \
      -buffer_name clock_repeater -net_name clock_repeater_net
    incr clock_repeaters
  }
}
puts "Clock drivers resized: $clock_resized, repeaters added: $clock_repeaters"

# CLOCK BALANCE
# The routed wires to the south roots, around the partitions, came out about 70 ps faster than their
# estimate, so the branches are balanced again on the extracted wires.
set partition_insts {}
foreach partition $partitions {
  foreach inst [macros_of $partition] {
    lappend partition_insts [list $partition $inst]
  }
}
set delay_count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
set added [balance_branches $partition_insts 0]
set balance [balance_report $partition_insts $added]
puts [join $balance \n]
file mkdir $report_dir
set report [open $report_dir/13_eco_balance.rpt w]
puts $report [join $balance \n]
close $report

# REPAIR
remove_fillers
global_route -start_incremental
# The test ports are held by case analysis, and the timer then gives the nets behind them no
# transition, while sign-off holds them to the limit too. On engine-38 an inverter on the test-mode
# reset path drove 190 um of wire at 386 ps. They are freed for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $routed_slew_margin -cap_margin $cap_margin
# Setup and hold are repaired after this round, one corner to a session, as sign-off times them.
place_changed [unlock_resized $before]
fix_taps

# ROUTES OF CHANGED CELLS
unroute_changed $before
global_route -end_incremental
route_eco 13_eco

save_checkpoint 13_drt
read_extracted 13_drt $build_dir/13_eco.spef
report_stage 13_eco extracted
