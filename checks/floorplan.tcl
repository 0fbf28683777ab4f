set level $::env(LEVEL)
set def $::env(DEF)
set platform_dir $::env(PLATFORM_DIR)
source flow/settings.tcl

# TARGETS
set utilisation_target(mrg_lane) 50.0
set utilisation_target(mrg_split) 52.0
set utilisation_tolerance 1.0
set chain_count(mrg_lane) 4
set chain_count(mrg_split) 4
set chain_count(mrg_engine) 8
set clk_chains 7                     ;# the top's chain 7 holds the reg_clk flops alone
set chain_balance_limit 10.0         ;# longest clk chain over the shortest, in percent
set top_layer(mrg_lane) M6
set top_layer(mrg_split) M6
set top_layer(mrg_engine) M7
set slvt_share_limit 28.0
set channel_depth 5.0                ;# clear space in front of a memory's pin edge
set row_channels 90.0                ;# free width along each row of the split partition's memories

# Memories per run, and the number of runs from the package.
set memories_per_run(mrg_lane) {fakeram7_64x256}
set memories_per_run(mrg_split) {fakeram_256x128 fakeram7_64x256}
set package [open rtl/mrg_pkg.sv]
if {![regexp {localparam\s+int\s+FAN_IN\s*=\s*(\d+)} [read $package] -> fan_in]} {
  error "no FAN_IN in rtl/mrg_pkg.sv"
}
close $package

# Pin sides: the first pattern that matches a port gives its edge.
set pin_sides(mrg_lane) {wr_* E credit* E out_* S * N}
set pin_sides(mrg_split) {* N}
set pin_sides(mrg_engine) {axi* N rec* S * W}

# Tracks between neighbouring pins on one layer, where the plan asks for more than one.
set pin_tracks(mrg_lane) {}
set pin_tracks(mrg_split) {}
set pin_tracks(mrg_engine) {axi* 2}

# Spans along the edge, in um, for the ports that must sit over a region.
set pin_spans(mrg_lane) {}
set pin_spans(mrg_split) {wr0_* {0 151} wr1_* {151 302}}
set pin_spans(mrg_engine) {
  axi0_* {231 279} axi1_* {983 1031}
  rec0_* {40 243} rec1_* {267 470} rec2_* {792 995} rec3_* {1019 1222}
}

# READ
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$level eq "mrg_engine"} {
  foreach partition $partitions {
    read_lef build/$partition/$partition.lef
  }
}
read_def $def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0

# A check fails when its list of offenders is not empty, or when it is given as failed.
proc result {item detail offenders {passed ""}} {
  global failures
  if {$passed eq ""} {
    set passed [expr {![llength $offenders]}]
  }
  if {[llength $offenders]} {
    append detail "; [join [lrange $offenders 0 9] {, }]"
    if {[llength $offenders] > 10} {
      append detail " and [expr {[llength $offenders] - 10}] more"
    }
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# UTILISATION
if {[info exists utilisation_target($level)]} {
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign $core x0 y0 x1 y1
  set percent [expr {100.0 * $area / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  set target $utilisation_target($level)
  result utilisation [format "%.1f%% of the core, target %.0f%% within %.0f point" $percent $target $utilisation_tolerance] {} \
    [expr {abs($percent - $target) <= $utilisation_tolerance}]
}

# MACROS
set memories {}
foreach inst $macros {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation "[llength $macros] macros, each in R0, MY, MX or R180" $bad

# A macro is fixed, inside the core, on the manufacturing grid and clear of every other macro.
set grid [expr {round([$tech getManufacturingGrid])}]
set bad {}
foreach inst $macros {
  set box [box_of [$inst getBBox]]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults [string tolower [$inst getPlacementStatus]]
  }
  if {![inside $box $core]} {
    lappend faults "outside the core"
  }
  if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} {
    lappend faults "off the grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
      lappend faults "over [$other getName]"
    }
  }
  if {[llength $faults]} {
    lappend bad "[$inst getName] [join $faults {, }]"
  }
}
result macro_legality "[llength $macros] macros fixed inside the core, on the grid and apart" $bad

# A memory's pins lie on the west edge of its master, which MY and R180 turn east.
set bad {}
foreach inst $memories {
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set depth [expr {round($channel_depth * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set front [list [expr {$x0 - $depth}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $depth}] $y1]
  }
  set blocked [expr {![inside $front $core]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box_of [$other getBBox]]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend bad [$inst getName]
  }
}
result macro_pin_edges "[llength $memories] memories, each with [format %.0f $channel_depth] um free in front of its pins" $bad

# RUNS
# Each memory carries its run index in its instance name. Runs 0-3 stand in the west half of the
# core and the others in the east half, as the read ports divide them.
if {[info exists memories_per_run($level)]} {
  set bad {}
  set by_run [dict create]
  foreach inst $memories {
    set master [[$inst getMaster] getName]
    if {![regexp {g_run\\?\[(\d+)\\?\]} [$inst getName] -> run]} {
      lappend bad "[$inst getName] has no run index"
    } elseif {[dict exists $by_run "$master $run"]} {
      lappend bad "two $master for run $run"
    } else {
      dict set by_run "$master $run" $inst
    }
  }
  foreach master $memories_per_run($level) {
    for {set run 0} {$run < $fan_in} {incr run} {
      if {![dict exists $by_run "$master $run"]} {
        lappend bad "no $master for run $run"
      }
    }
  }
  set expected [expr {$fan_in * [llength $memories_per_run($level)]}]
  result memory_runs "[llength $memories] memories, $expected planned, one of each kind a run" $bad \
    [expr {![llength $bad] && [llength $memories] == $expected}]

  lassign $core cx0 cy0 cx1 cy1
  set middle [expr {($cx0 + $cx1) / 2}]
  set bad {}
  dict for {key inst} $by_run {
    lassign $key master run
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$run & 4 ? $x0 < $middle : $x1 > $middle} {
      lappend bad "run $run [$inst getName]"
    }
  }
  result memory_halves "runs 0-3 west of the core's middle, the others east of it" $bad
}

# The two run buffers of a first-level node stand in one row, on either side of one channel.
if {$level eq "mrg_lane"} {
  set bad {}
  set master [lindex $memories_per_run($level) 0]
  for {set run 0} {$run < $fan_in} {incr run 2} {
    if {![dict exists $by_run "$master $run"] || ![dict exists $by_run "$master [expr {$run + 1}]"]} {
      continue
    }
    set pair {}
    foreach member [list $run [expr {$run + 1}]] {
      set inst [dict get $by_run "$master $member"]
      lappend pair [list {*}[box_of [$inst getBBox]] [$inst getOrient]]
    }
    lassign [lsort -integer -index 0 $pair] west east
    set facing [expr {[lindex $west 4] in {MY R180} && [lindex $east 4] in {R0 MX}}]
    if {[lindex $west 1] != [lindex $east 1] || !$facing} {
      lappend bad "runs $run and [expr {$run + 1}]"
    }
  }
  result node_rows "the runs of each first-level node in one row, facing one channel" $bad
}

# The split partition's rows of memories each leave room for their pin channels.
if {$level eq "mrg_split"} {
  set rows {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $memories] {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set last [lindex $rows end]
    if {[llength $last] && $y0 < [lindex $last 1]} {
      lset rows end [list [lindex $last 0] [expr {max([lindex $last 1], $y1)}] [expr {[lindex $last 2] + $x1 - $x0}]]
    } else {
      lappend rows [list $y0 $y1 [expr {$x1 - $x0}]]
    }
  }
  set bad {}
  set widths {}
  foreach row $rows {
    set free [um [expr {[lindex $core 2] - [lindex $core 0] - [lindex $row 2]}]]
    lappend widths [format %.0f $free]
    if {$free < $row_channels} {
      lappend bad "row at [format %.1f [um [lindex $row 0]]] um: [format %.1f $free] um"
    }
  }
  result row_channels "[llength $rows] rows of memories with [join $widths { and }] um free, at least [format %.0f $row_channels] each" $bad \
    [expr {![llength $bad] && [llength $rows] == 2}]
}

# KEEP-OUTS
# Rows are cut around every macro, so no cell can be legalised into its keep-out.
set halo [expr {round($macro_halo * $dbu) - 1}]
set bad {}
foreach inst $macros {
  set keep_out [grow [box_of [$inst getBBox]] $halo]
  set crossing 0
  foreach row [$block getRows] {
    if {[overlaps $keep_out [box_of [$row getBBox]]]} {
      incr crossing
    }
  }
  if {$crossing} {
    lappend bad "[$inst getName] ($crossing rows)"
  }
}
result keep_outs "rows cut [format %.2f $macro_halo] um clear of every macro" $bad

# PINS
proc side_of {box} {
  global die
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set gaps [list W [expr {$x0 - $dx0}] E [expr {$dx1 - $x1}] S [expr {$y0 - $dy0}] N [expr {$dy1 - $y1}]]
  set best {}
  foreach {side gap} $gaps {
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $side $gap]
    }
  }
  return [lindex $best 0]
}

set wrong_side {}
set wrong_span {}
set wrong_layer {}
set unplaced {}
set layer_limit [[$tech findLayer $top_layer($level)] getRoutingLevel]
set by_track {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set box [box_of $shape]
  set layer [$shape getTechLayer]
  set side [side_of $box]
  foreach {pattern expected} $pin_sides($level) {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $expected} {
    lappend wrong_side "$name $side"
  }
  foreach {pattern span} $pin_spans($level) {
    if {[string match $pattern $name]} {
      lassign $box x0 y0 x1 y1
      set centre [expr {$side in {N S} ? [um [expr {($x0 + $x1) / 2}]] : [um [expr {($y0 + $y1) / 2}]]}]
      if {$centre < [lindex $span 0] || $centre > [lindex $span 1]} {
        lappend wrong_span "$name at [format %.1f $centre]"
      }
      break
    }
  }
  if {[$layer getRoutingLevel] > $layer_limit} {
    lappend wrong_layer "$name [$layer getName]"
  }
  lassign $box x0 y0 x1 y1
  set along [expr {$side in {N S} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  set tracks 1
  foreach {pattern count} $pin_tracks($level) {
    if {[string match $pattern $name]} {
      set tracks $count
    }
  }
  dict lappend by_track "$side [$layer getName]" [list $along $tracks]
}
result pins_placed "[llength [$block getBTerms]] ports, each placed" $unplaced
result pin_sides "every port on its planned edge" $wrong_side
result pin_spans "ports over their planned regions" $wrong_span
result pin_layers "pins at or below $top_layer($level)" $wrong_layer

# Two pins on one edge and layer must stand at least a track apart, or as many as the plan asks.
set crowded {}
dict for {key places} $by_track {
  set pitch [[$tech findLayer [lindex $key 1]] getPitch]
  set places [lsort -integer -index 0 $places]
  foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
    set tracks [expr {max([lindex $a 1], [lindex $b 1])}]
    if {[lindex $b 0] - [lindex $a 0] < $tracks * $pitch} {
      lappend crowded "$key at [format %.3f [um [lindex $a 0]]]"
    }
  }
}
result pin_spacing "pins on one edge and layer a track apart, read ports two" $crowded

# SUPPLIES
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies "every supply pin of every cell and macro on a supply net" $bad

# ROUTING LAYERS
set kind [expr {$level in $partitions ? "partition" : "top"}]
set flow_top [lindex [split $routing_layers($kind) -] 1]
result flow_routing_layers "the flow routes signals on $routing_layers($kind), limit $top_layer($level)" {} [expr {$flow_top eq $top_layer($level)}]

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $layer_limit} {
        lappend high "[$net getName] [$layer getName]"
        break
      }
    }
  }
}
result supply_layers "power grid at or below $top_layer($level)" $high

# THRESHOLD FLAVOURS
set slvt 0
set logic 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
    incr logic
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
result slvt_share [format "%.1f%% of %d cells, limit %.0f%%" $share $logic $slvt_share_limit] {} [expr {$share <= $slvt_share_limit}]

# SCAN
set plain {}
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF(HQN|LQN|HQ|LQ)x} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF[HL]x} $name]} {
    lappend scan_flops $inst
  }
}
result scan_flops "[llength $scan_flops] scan flip-flops, [llength $plain] plain ones left" $plain [expr {![llength $plain] && [llength $scan_flops]}]

# A chain runs from a scan_in port through SI and QN of each flop to a scan_out port. On a routed layout it also
# passes the hold buffers, inverters and port buffers that the flow adds, and at the top each partition's
# segment, entered at scan_in[i] and left at scan_out[i]. The partition's own chains are checked at its level.
proc passes_through {master} {
  global pass_through
  set name [$master getName]
  if {![info exists pass_through($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
        default {incr inputs 2}
      }
    }
    set pass_through($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && [$master getType] eq "CORE"}]
  }
  return $pass_through($name)
}

# The stages that a net reaches through pass-through cells: a flop's SI, a partition's scan_in or a scan_out port.
proc next_stages {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDF[HL]x} [$master getName]]} {
        lappend found [list flop $inst [[$inst findITerm QN] getNet]]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        set output [$inst findITerm "scan_out\[$bit\]"]
        lappend found [list partition [list $inst $bit] [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]]
      } elseif {[passes_through $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc is_first_stage {name} {
  foreach pattern $::synchroniser_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each partition segment counts with its chain's length from the partition's chains file.
set segment_length {}
if {$level eq "mrg_engine"} {
  foreach partition $partitions {
    set chains_file build/$partition/scan_chains.txt
    if {[file readable $chains_file]} {
      set reader [open $chains_file]
      foreach line [split [read $reader] "\n"] {
        if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain count]} {
          dict set segment_length $partition $chain $count
        }
      }
      close $reader
    }
  }
}

set stitched {}
set broken {}
set late_ends {}
set clk_lengths {}
set on_chain {}
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ins [list $index $bterm]
  }
}
foreach item [lsort -integer -index 0 $scan_ins] {
  lassign $item index bterm
  set start [$bterm getName]
  set net [$bterm getNet]
  set flops {}
  set segments {}
  set length 0
  set last ""
  set ends ""
  set fault ""
  set visited {}
  while {$fault eq "" && $ends eq ""} {
    set stages [expr {$net eq "NULL" ? {} : [next_stages $net]}]
    set after [expr {$last eq "" ? $start : $last}]
    if {[llength $stages] != 1} {
      set fault [expr {[llength $stages] ? "[llength $stages] next stages after $after" : "nothing reached after $after"}]
      break
    }
    lassign [lindex $stages 0] kind stage net
    switch $kind {
      port {
        set ends $stage
      }
      flop {
        set last [$stage getName]
        if {[dict exists $visited $last]} {
          set fault "a loop at $last"
        }
        dict set visited $last 1
        lappend flops $last
        incr length
      }
      partition {
        lassign $stage stage bit
        set partition [[$stage getMaster] getName]
        set last "[$stage getName]/scan_out\[$bit\]"
        if {[dict exists $visited $last]} {
          set fault "a loop at $last"
        }
        dict set visited $last 1
        lappend segments $last
        if {[dict exists $segment_length $partition $bit]} {
          incr length [dict get $segment_length $partition $bit]
        } else {
          set fault "no length for $partition chain $bit"
        }
      }
    }
  }
  if {$fault ne "" || !$length} {
    lappend broken "$start: [expr {$fault ne "" ? $fault : "no stage"}]"
    continue
  }
  if {$ends ne "scan_out\[$index\]"} {
    lappend broken "$start ends at $ends"
    continue
  }
  set detail "$start to $ends: [llength $flops] flops"
  if {[llength $segments]} {
    append detail " and [llength $segments] segments, $length in all"
  }
  lappend stitched $detail
  foreach flop $flops {
    dict set on_chain $flop 1
  }
  if {![string match */scan_out* $last] && [is_first_stage $last]} {
    lappend late_ends "$start ends on $last"
  }
  if {$level eq "mrg_engine" && $index < $clk_chains} {
    lappend clk_lengths $length
  }
}
set expected $chain_count($level)
result scan_chains "[llength $stitched] stitched chains, $expected planned" [concat $broken $stitched] \
  [expr {[llength $stitched] == $expected && ![llength $broken]}]
result scan_coverage "[dict size $on_chain] of [llength $scan_flops] scan flip-flops on a chain" {} \
  [expr {[llength $scan_flops] && [dict size $on_chain] == [llength $scan_flops]}]
if {[llength $stitched]} {
  result scan_chain_ends "no chain ends on a synchroniser's first stage" $late_ends
}

# The top's clk chains must be of near-equal length, counting the partitions' segments.
if {$level eq "mrg_engine" && [llength $stitched]} {
  if {[llength $clk_lengths] != $clk_chains} {
    result scan_balance "[llength $clk_lengths] clk chains measured, $clk_chains planned" {} 0
  } else {
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    result scan_balance [format "clk chains of %s flops, longest %.1f%% over the shortest, limit %.0f%%" \
      [join $clk_lengths ", "] $spread $chain_balance_limit] {} [expr {$spread <= $chain_balance_limit}]
  }
}

puts "floorplan check of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
