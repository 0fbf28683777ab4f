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
# within the limit gets repeaters toward its farthest load, at most 45 um apart. The balance below then
# counts the changed delays.
set clock_slew_target 72            ;# ps, 10% inside the 80 ps limit
set clock_repeater_reach 70.0       ;# um; a resized driver alone still gave 83 to 85 ps over 85 um (engine-32)
set clock_segment 45.0              ;# um between repeaters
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
  lassign [net_slew_and_reach $net] worst reach
  if {$worst <= $clock_slew_target} {
    continue
  }
  if {[[$driver getMaster] getName] ne $clock_root_buffer} {
    replace_cell [get_cells [$driver getName]] [get_lib_cells */$clock_root_buffer]
    incr clock_resized
  }
  if {$reach > $clock_repeater_reach * $dbu} {
    set count [expr {int(ceil($reach / ($clock_segment * $dbu))) - 1}]
    repeat_far_loads $net $clock_root_buffer clock_repeater $count
    incr clock_repeaters $count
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

# LONG DATA NETS
# The repair above only sizes the driver of a long net with one or two loads. On engine-39 two 188 um nets
# from the south band to the north band, over lane 2 where the top has only M7 and no cell can stand,
# stayed at 171 ps against 160 behind its largest buffers. A net that is still over 90% of the limit gets
# M7 five times as wide, the first width that the layer's width table allows above its own, and is routed
# again. On those two nets that gave 68 and 72 ps.
set data_slew_target 144            ;# ps
set data_wide_reach 70.0            ;# um
create_ndr -name wide_m7 -width {M7 0.16} -spacing {M7 0.064}
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [net_slew_and_reach $net] worst reach
  if {$worst > $data_slew_target && $reach > $data_wide_reach * $dbu} {
    lappend wide_nets [list $net [$net getName] [format %.1f $worst]]
  }
}
foreach wide $wide_nets {
  assign_ndr -ndr wide_m7 -net [lindex $wide 1]
}
puts "Nets given wide M7: [llength $wide_nets] ([lmap wide $wide_nets {lrange $wide 1 2}])"

# Setup and hold are repaired after this round, one corner to a session, as sign-off times them. The
# wide nets are routed again with the changed cells' nets.
close_round $before 13_eco [lmap wide $wide_nets {lindex $wide 0}]
