set clock_tree_built 1
source flow/common.tcl

# The last closing round can leave a few router violations where its cells crowd. The nets of each
# violation, and every net of the cells within 2 um of it, lose their wires and are routed again, up
# to three times. A layout without violations passes through unchanged.
set round 13_clean
set reach 2.0

proc violations {report} {
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set reader [open $report]
  set nets {}
  while {[gets $reader line] >= 0} {
    if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
      set nets [regsub -all {net:} $sources {}]
    } elseif {[regexp {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)} $line -> x0 y0 x1 y1]} {
      lappend found [list $nets $x0 $y0 $x1 $y1]
    }
  }
  close $reader
  return $found
}

set report $report_dir/$::env(LAST_ROUND)_drc.rpt
set found [violations $report]
puts "Violations left by the last round: [llength $found]"
if {![llength $found]} {
  exit
}

read_libraries {slow}
read_db $build_dir/13_drt.odb
set_routing_layers -signal $routing_layers(top) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers(top) $routing_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

for {set attempt 1} {$attempt <= 3 && [llength $found]} {incr attempt} {
  set nets [dict create]
  set windows {}
  foreach violation $found {
    lassign $violation names x0 y0 x1 y1
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
    lappend windows [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] \
      [expr {$y1 + $reach}]] {expr {round($value * $dbu)}}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }

  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "Attempt $attempt: [llength $found] violations, [dict size $nets] nets routed again"
  route_eco $round
  set found [violations $report_dir/${round}_drc.rpt]
}
puts "Violations left: [llength $found]"

save_checkpoint 13_drt
read_extracted 13_drt $build_dir/$round.spef
report_stage $round extracted
