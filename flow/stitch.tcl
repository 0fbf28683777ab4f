source flow/common.tcl
open_checkpoint 9_repair

set block [ord::get_db_block]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [instance_centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# STRIPS
# The flops are cut west to east into strips of equal count, one chain each. Chains and strips pair off
# in the order of their scan_in pins along the north edge.
set flops [lsort -real -index 1 $flops]
set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_ports [list $chain [lindex [port_centre "scan_in\[$chain\]"] 0]]
}
set chain_ports [lsort -real -index 1 $chain_ports]

set chains {}
set index 0
foreach item $chain_ports {
  set chain [lindex $item 0]
  set first [expr {$index * $flop_count / $scan_chain_count}]
  set end [expr {($index + 1) * $flop_count / $scan_chain_count}]
  incr index
  set members [lsort -real -index 1 [lrange $flops $first [expr {$end - 1}]]]
  set half [expr {[llength $members] / 2}]
  # Each strip is walked down its west half and up its east half, so that a chain starts and ends
  # near the north edge where its ports are.
  set order [concat [band_order [lrange $members 0 [expr {$half - 1}]] down] \
                    [band_order [lrange $members $half end] up]]
  set stages [clear_chain_end [lmap member $order {list flop [lindex $member 0]}]]
  dict set chains $chain [lmap stage $stages {lindex $stage 1}]
}

# STITCHING
# SDFH has QN only, so every stage takes the inverted state of the stage before it. The port buffers
# stand 2 um south of the north edge ports.
set length_report {}
dict for {chain members} $chains {
  set previous [scan_chain_input $chain {0.0 -2.0}]

  set wire 0.0
  lassign [port_centre "scan_in\[$chain\]"] last_x last_y
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [instance_centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }

  scan_chain_output $chain $previous {0.0 -2.0}
  lassign [port_centre "scan_out\[$chain\]"] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
  lappend length_report [format "chain %d: %d flops, about %.0f um of scan wire" $chain [llength $members] $wire]
}

set removed [remove_unloaded_ties]

# CHAIN ORDER
# One block per chain, scan_in end first, for the scan shift simulation and the top's stitching.
set chain_file [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    puts $chain_file [$inst getName]
  }
}
close $chain_file

detailed_placement
check_placement -verbose
write_chain_report $length_report $removed

report_stage 10_stitch
save_checkpoint 10_stitch
