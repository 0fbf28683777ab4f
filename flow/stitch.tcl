source flow/common.tcl
open_checkpoint 9_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc port_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [centre $inst] x y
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

proc is_first_stage {inst} {
  foreach pattern $::synchroniser_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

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

  # A chain must not end on a synchroniser's first stage, whose output would then reach a port.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_first_stage [lindex $order $last 0]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  dict set chains $chain [lmap member $order {lindex $member 0}]
}

# STITCHING
# SDFH has QN only, so every stage takes the inverted state of the stage before it.
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
set length_report {}
dict for {chain members} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  lassign [port_centre "scan_in\[$chain\]"] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y - 2.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm Y] connect $previous

  set wire 0.0
  lassign [list $x $y] last_x last_y
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }

  # The scan_out port keeps the buffer that held it low, now fed by the last stage.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    }
    set driver [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    lassign [port_centre "scan_out\[$chain\]"] x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round(($y - 2.0) * $dbu)}]
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $out_net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  lassign [port_centre "scan_out\[$chain\]"] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
  lappend length_report [format "chain %d: %d flops, about %.0f um of scan wire" $chain [llength $members] $wire]
}

# Tie cells that held the scan outputs low now drive nothing.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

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

file mkdir $report_dir
set report [open $report_dir/10_stitch_chains.rpt w]
puts $report [join $length_report \n]
puts $report "Unloaded tie cells removed: $removed"
close $report
puts [join $length_report \n]

report_stage 10_stitch
save_checkpoint 10_stitch
