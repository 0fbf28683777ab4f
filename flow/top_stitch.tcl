source flow/common.tcl
open_checkpoint 9_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7
set reg_clk_chain 7

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# TOP SCAN FLOPS BY CLOCK
set reg_clk_flops [dict create]
foreach cell [all_registers -clock reg_clk -cells] {
  dict set reg_clk_flops [get_full_name $cell] 1
}
set clk_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [instance_centre $inst] x y
  # The timer's names carry no escapes.
  if {[dict exists $reg_clk_flops [string map {\\ {}} [$inst getName]]]} {
    lappend reg_flops [list $inst $x $y]
  } else {
    lappend clk_flops [list $inst $x $y]
  }
}
puts "Top scan flops: [llength $clk_flops] on clk, [llength $reg_flops] on reg_clk"

# PARTITION SEGMENTS
# Each partition chain is one segment, placed at its scan_in pin, with the length that the
# partition's own chain file gives.
set segments {}
foreach partition $partitions {
  set lengths [dict create]
  set reader [open [partition_view $partition scan_chains.txt]]
  while {[gets $reader line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain count]} {
      dict set lengths $chain $count
    }
  }
  close $reader
  foreach inst [macros_of $partition] {
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
      lassign [iterm_centre [$inst findITerm "scan_in\[$chain\]"]] x y
      lappend segments [list segment [list $inst $chain] $x [dict get $lengths $chain]]
    }
  }
}

# PORT FLOPS
# Each clk chain starts and ends on a top flop near its scan ports, so that the long run to the
# chain's far end lies between two flops with a whole cycle, not within a port's budget.
lassign [port_centre "scan_in\[0\]"] port_x port_y
set by_distance [lsort -real -index 0 [lmap flop $clk_flops {
  list [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}] $flop
}]]
set port_flops {}
foreach entry $by_distance {
  set flop [lindex $entry 1]
  if {![is_first_stage [[lindex $flop 0] getName]]} {
    lappend port_flops $flop
  }
  if {[llength $port_flops] == 2 * $clk_chains} {
    break
  }
}
set taken [dict create]
foreach flop $port_flops {
  dict set taken [lindex $flop 0] 1
}
set clk_flops [lmap flop $clk_flops {expr {[dict exists $taken [lindex $flop 0]] ? [continue] : $flop}}]
puts [format "Port flops up to %.1f um from the scan ports" [lindex $by_distance [expr {2 * $clk_chains - 1}] 0]]

# ITEMS WEST TO EAST
# The top's clk flops are taken in bins of nearby flops, so that a chain boundary can fall between them.
set bin_size 64
set clk_flops [lsort -real -index 1 $clk_flops]
set items $segments
for {set first 0} {$first < [llength $clk_flops]} {incr first $bin_size} {
  set bin [lrange $clk_flops $first [expr {$first + $bin_size - 1}]]
  set x [lindex $bin [expr {[llength $bin] / 2}] 1]
  lappend items [list flops $bin $x [llength $bin]]
}
set items [lsort -real -index 2 $items]

# BALANCED CUTS
# The items are cut into contiguous groups with the smallest longest chain.
set count [llength $items]
set prefix {0}
foreach item $items {
  lappend prefix [expr {[lindex $prefix end] + [lindex $item 3]}]
}
set infinity 1e12
for {set i 0} {$i <= $count} {incr i} {
  set cost(1,$i) [lindex $prefix $i]
  set cut(1,$i) 0
}
for {set k 2} {$k <= $clk_chains} {incr k} {
  for {set i 0} {$i <= $count} {incr i} {
    set cost($k,$i) $infinity
    set cut($k,$i) 0
    for {set j 0} {$j <= $i} {incr j} {
      set longest [expr {max($cost([expr {$k - 1}],$j), [lindex $prefix $i] - [lindex $prefix $j])}]
      if {$longest < $cost($k,$i)} {
        set cost($k,$i) $longest
        set cut($k,$i) $j
      }
    }
  }
}
set bounds {}
set end $count
for {set k $clk_chains} {$k >= 1} {incr k -1} {
  set start $cut($k,$end)
  set bounds [linsert $bounds 0 [list $start $end]]
  set end $start
}

# CHAIN CONTENTS
# A chain is a list of stages: a top flop, or a partition segment.
set chains [dict create]
set chain 0
foreach bound $bounds {
  lassign $bound start end
  # The group's top flops come first and last, so that no partition pin meets the long run.
  set segment_stages {}
  set flop_stages {}
  foreach item [lrange $items $start [expr {$end - 1}]] {
    lassign $item kind content
    if {$kind eq "segment"} {
      lappend segment_stages [list segment {*}$content]
    } else {
      foreach flop [band_order $content up] {
        lappend flop_stages [list flop [lindex $flop 0]]
      }
    }
  }
  set half [expr {[llength $flop_stages] / 2}]
  set stages [concat [list [list flop [lindex $port_flops [expr {2 * $chain}] 0]]] \
    [lrange $flop_stages 0 [expr {$half - 1}]] $segment_stages [lrange $flop_stages $half end] \
    [list [list flop [lindex $port_flops [expr {2 * $chain + 1}] 0]]]]
  dict set chains $chain $stages
  incr chain
}
set reg_stages {}
foreach flop [band_order $reg_flops up] {
  lappend reg_stages [list flop [lindex $flop 0]]
}
dict set chains $reg_clk_chain [clear_chain_end $reg_stages]

# STITCHING
# SDFH has QN only, so every top stage inverts. The partitions' segments are entered at their
# scan_in pins and left at their scan_out pins. The port buffers stand 2 um east of the west edge ports.
set length_report {}
set chain_file [open $build_dir/scan_chains.txt w]
dict for {chain stages} $chains {
  set previous [scan_chain_input $chain {2.0 0.0}]

  set length 0
  set lines {}
  foreach stage $stages {
    if {[lindex $stage 0] eq "flop"} {
      set inst [lindex $stage 1]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
      lappend lines [$inst getName]
    } else {
      lassign $stage kind inst segment
      set scan_input [$inst findITerm "scan_in\[$segment\]"]
      $scan_input disconnect
      $scan_input connect $previous
      set scan_output [$inst findITerm "scan_out\[$segment\]"]
      set previous [$scan_output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_out_$segment"]
        $scan_output connect $previous
      }
      set segment_length [lindex [lsearch -exact -inline -index 1 $segments [list $inst $segment]] 3]
      incr length $segment_length
      lappend lines "[$inst getName] scan_in\[$segment\] scan_out\[$segment\] $segment_length"
    }
  }

  scan_chain_output $chain $previous {2.0 0.0}
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
  puts $chain_file [join $lines \n]
  set top_stages [llength [lsearch -all -index 0 $stages flop]]
  lappend length_report [format "chain %d: %d flops, %d of them in the top, %d partition segments" \
    $chain $length $top_stages [expr {[llength $stages] - $top_stages}]]
}
close $chain_file

set removed [remove_unloaded_ties]

detailed_placement
check_placement -verbose
write_chain_report $length_report $removed

report_stage 10_stitch
save_checkpoint 10_stitch
