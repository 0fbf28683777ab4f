source flow/common.tcl
source flow/top_clock.tcl
open_checkpoint 10_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_level_routing_layers

# PORT BUFFERS
buffer_input_ports

# The scan enable switches between shift and capture, so it gets a port buffer too. Its first loads
# are scan flip-flops' enables and the buffers that feed the partitions.
set scan_enable_buffer [insert_buffer -net [get_nets scan_en] -buffer_cell $port_buffer \
  -buffer_name scan_enable_buffer -net_name scan_enable]
set_dont_touch $scan_enable_buffer

proc clock_cell {master name input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# PARTITION CLOCK PINS
# The partitions come off the clock until their branches are built.
set partition_insts {}
foreach partition $partitions {
  foreach inst [macros_of $partition] {
    [$inst findITerm clk] disconnect
    lappend partition_insts [list $partition $inst]
  }
}

# FACING GROUPS
# A top register faces the partition whose span, widened to the middle of the channels beside it,
# holds its x position, and is clocked from that partition's branch. The west region goes with lane 0.
set spans {}
foreach item $partition_insts {
  set box [[lindex $item 1] getBBox]
  lappend spans [list [[lindex $item 1] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set spans [lsort -real -index 1 $spans]
set bounds {}
for {set i 0} {$i < [llength $spans]} {incr i} {
  set west [expr {$i == 0 ? -1e9 : ([lindex $spans [expr {$i - 1}] 2] + [lindex $spans $i 1]) / 2.0}]
  set east [expr {$i == [llength $spans] - 1 ? 1e9 : ([lindex $spans $i 2] + [lindex $spans [expr {$i + 1}] 1]) / 2.0}]
  lappend bounds [list [lindex $spans $i 0] $west $east]
}

proc facing {x} {
  foreach bound $::bounds {
    lassign $bound name west east
    if {$x >= $west && $x < $east} {
      return $name
    }
  }
}

# LANDING REGISTERS
# The registers that take the read data straight from the ports are clocked ahead of the rest. The
# ports' minimum delay of 0 counts from a register at the mean arrival, whose clock path shares nothing
# with theirs, so the derates alone put 10% of the insertion delay between the two at the fast corner.
set landing [dict create]
set pending {}
foreach port [get_ports {axi*_rvalid axi*_rdata* axi*_rid* axi*_rresp*}] {
  lappend pending [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      # A register behind a clock gate takes its clock from the gate, which then moves with it.
      set driver [driver_of [[$inst findITerm CLK] getNet]]
      if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
        set inst $driver
      }
      dict set landing [$inst getName] 1
    }
  }
}
puts "Landing registers and gates: [dict size $landing]"

# SINKS
# The registers above the middle of the partitions take their clock from a root in the north band, those
# below it from one in the south band, so that neither waits for the other's wire around the partition.
set clock_net [[$block findBTerm clk] getNet]
set partition_box [[lindex $partition_insts 0 1] getBBox]
set partition_middle [expr {([$partition_box yMin] + [$partition_box yMax]) / 2.0 / $dbu}]
set south_y [expr {([[$block getCoreArea] yMin] / double($dbu) + [$partition_box yMin] / double($dbu)) / 2.0}]
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [box_centre [$inst getBBox]] x y
  if {[dict exists $landing [$inst getName]]} {
    set kind landing
  } else {
    set kind [expr {$y < $partition_middle ? "south" : "north"}]
  }
  dict lappend groups "[facing $x] $kind" $iterm
}

# TRUNK
# From the clock port to the north band, east along it to the split partition's clock pin, and from
# there in two arms to the lanes, so that each lane sits as far down its arm as its mirror image.
set band_y [expr {([lindex [box_centre [[[lindex $partition_insts 0 1] findITerm clk] getBBox]] 1] + \
  [[$block getCoreArea] yMax] / double($dbu)) / 2.0}]
set pins [dict create]
foreach item $partition_insts {
  set inst [lindex $item 1]
  dict set pins [$inst getName] [box_centre [[$inst findITerm clk] getBBox]]
}
set centre_x [lindex [dict get $pins u_split] 0]
lassign [box_centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y

set trunk [clock_cell $clock_root_buffer clock_root $clock_net [expr {$port_x + 2.0}] $port_y]
set trunk [clock_cell $clock_root_buffer clock_trunk_0 $trunk $trunk_step $band_y]
set stages [expr {int(ceil(($centre_x - $trunk_step) / $trunk_step))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$trunk_step + ($centre_x - $trunk_step) * $stage / $stages}]
  set trunk [clock_cell $clock_root_buffer clock_trunk_$stage $trunk $x $band_y]
}
set taps [dict create u_split $trunk]

foreach arm {west east} {
  set arm_pins {}
  dict for {name pin} $pins {
    set distance [expr {abs([lindex $pin 0] - $centre_x)}]
    if {$name ne "u_split" && ($arm eq "west") == ([lindex $pin 0] < $centre_x)} {
      lappend arm_pins [list $name $distance]
    }
  }
  set net [dict get $taps u_split]
  set from 0.0
  set count 0
  foreach item [lsort -real -index 1 $arm_pins] {
    lassign $item name distance
    set stages [expr {int(ceil(($distance - $from) / $trunk_step))}]
    set sign [expr {$arm eq "west" ? -1 : 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$centre_x + $sign * ($from + ($distance - $from) * $stage / $stages)}]
      set net [clock_cell $clock_root_buffer clock_${arm}_$count $net $x $band_y]
      incr count
    }
    dict set taps $name $net
    set from $distance
  }
}

# BRANCHES
# Each partition's tap feeds a branch buffer, and that feeds the partition's clock pin and the roots
# of its facing registers: north, south and landing.
set roots {}
foreach item $partition_insts {
  lassign $item partition inst
  set name [$inst getName]
  lassign [dict get $pins $name] pin_x pin_y
  set branch [clock_cell $memory_clock_buffer clock_branch_$name [dict get $taps $name] $pin_x $band_y]
  [$inst findITerm clk] connect [clock_cell $memory_clock_buffer clock_buffer_$name $branch $pin_x [expr {$pin_y + 1.0}]]
  foreach kind {north south landing} {
    if {![dict exists $groups "$name $kind"]} {
      continue
    }
    set root_y [expr {$kind eq "south" ? $south_y : $band_y + 2.0}]
    set root [clock_cell $memory_clock_buffer clock_${kind}_$name $branch $pin_x $root_y]
    foreach iterm [dict get $groups "$name $kind"] {
      $iterm disconnect
      $iterm connect $root
    }
    lappend roots [$root getName]
  }
}

# SPREAD CLOCK GATES
# A gate whose registers lie far apart gets a copy for each patch of them, so that every gate drives a
# short net. The tree builder balances the time behind a gate only where it builds no tree below it, and
# a gate left to drive registers 300 um apart gave them 350 ps of slew.
set copies 0
foreach root $roots {
  foreach iterm [[$block findNet $root] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set patches [dict create]
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lassign [box_centre [[$sink getInst] getBBox]] x y
        dict lappend patches "[expr {int($x / $gate_patch)}] [expr {int($y / $gate_patch)}]" [list $sink $x $y]
      }
    }
    set patches [lsort -index 1 -integer -decreasing [lmap {key members} $patches {list $members [llength $members]}]]
    foreach patch $patches {
      set members [lindex $patch 0]
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      # The gate itself moves to its largest patch.
      if {$patch eq [lindex $patches 0]} {
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$gate getName]_copy${copies}_clock"]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach member $members {
        set sink [lindex $member 0]
        $sink disconnect
        $sink connect $gated
      }
      incr copies
    }
  }
}
puts "Clock gate copies: $copies"

# CLOCK TREES
# The trunk stands as placed. Trees are built below the roots of the facing registers and over the
# register port's own clock.
set tree_nets [concat $roots [list [[[$block findBTerm reg_clk] getNet] getName]]]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $top_clock_skew_limit \
  -clk_nets $tree_nets
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

# BALANCE
set added [balance_branches $partition_insts 1]
detailed_placement
estimate_parasitics -placement
set balance_report [balance_report $partition_insts $added]
puts [join $balance_report \n]

# TIMING REPAIR
# The constraints are read again so that the port budgets count from the mean clock arrival. Setup
# repair keeps the buffers that placement's repair put in: removing them for area took the chain on the
# raw rst_n from the west edge to lane 3 with it, and the path then missed its one-period bound by
# 558.3 ps at this stage, where engine-37's closing rounds had left 19.5 ps of it.
set clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
# The weak delay cells that every stage bars give the most hold per area, and the port channels,
# where the read ports' landing registers sit, have little room.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# SCAN INPUTS
# Each chain's first flop stands in the crowded west region, where hold repair finds no room beside
# it. Delay cells go ahead of its scan input until the path from the port meets the hold margin at
# the fast corner, and placement finds them room.
foreach port [get_ports {scan_in[*]}] {
  for {set count 0} {$count < 8} {incr count} {
    set path [lindex [find_timing_paths -from $port -path_delay min -scenes fast] 0]
    if {$path eq "" || [$path slack] * 1e12 >= $hold_margin} {
      break
    }
    insert_buffer -load_pins [list [$path endpoint]] -buffer_cell $scan_delay_cell \
      -buffer_name hold -net_name hold_net
    estimate_parasitics -placement
  }
}

detailed_placement
check_placement -verbose

file mkdir $report_dir
set report [open $report_dir/11_cts_balance.rpt w]
puts $report [join $balance_report \n]
close $report

report_stage 11_cts
save_checkpoint 11_cts
