source eco/b0_common.tcl

set change_limit_percent $::env(CHANGE_LIMIT)
set build_dir $eco_dir
set report_dir $eco_dir/reports
open_checkpoint eco
free_scan_enable
set block [ord::get_db_block]

# CHANGED INSTANCES
# Every instance of A0's routed database but fill is counted, against A0's placed cells as sign-off
# counts them (neither taps nor macros). A cell that is resized and moved counts once, as resized.
set a0 [dict create]
set placed_cells 0
set reader [open $eco_dir/a0_instances.txt]
while {[gets $reader line] >= 0} {
  lassign $line name master type x y orient
  dict set a0 $name [list $master $x $y $orient]
  if {$type ni {CORE_WELLTAP BLOCK}} {
    incr placed_cells
  }
}
close $reader

set changes [dict create added {} removed {} resized {} moved {}]
set present [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  lassign [$inst getLocation] x y
  if {![dict exists $a0 $name]} {
    dict lappend changes added $name
    continue
  }
  lassign [dict get $a0 $name] a0_master a0_x a0_y a0_orient
  if {[$master getName] ne $a0_master} {
    dict lappend changes resized $name
  } elseif {$x != $a0_x || $y != $a0_y || [$inst getOrient] ne $a0_orient} {
    dict lappend changes moved $name
  }
}
foreach name [dict keys $a0] {
  if {![dict exists $present $name]} {
    dict lappend changes removed $name
  }
}

set changed 0
dict for {kind names} $changes {
  incr changed [llength $names]
}
set limit [expr {int(floor($placed_cells * $change_limit_percent / 100.0))}]
set verdict [expr {$changed <= $limit ? "PASS" : "FAIL"}]
set report $report_dir/b0_changes.rpt
tee -file $report [list puts "A0 placed cells: $placed_cells"]
dict for {kind names} $changes {
  tee -file $report -append [list puts [format "%-8s %6d" $kind [llength $names]]]
}
tee -file $report -append [list puts [format "%s changed_instances: %d of %d (%.2f%%) against %d (%s%%)" \
  $verdict $changed $placed_cells [expr {100.0 * $changed / $placed_cells}] $limit $change_limit_percent]]
set writer [open $report_dir/b0_changed_instances.txt w]
dict for {kind names} $changes {
  foreach name [lsort $names] {
    puts $writer "$kind $name"
  }
}
close $writer
if {$verdict eq "FAIL"} {
  exit 1
}

# ROUTER VIOLATIONS
source eco/b0_router.tcl
if {![router_violations $report_dir]} {
  exit 1
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL DATABASE
save_checkpoint 14_final
write_verilog $build_dir/$level.v

# PARASITICS
read_extracted 14_final $build_dir/$level.spef
report_stage 14_final extracted
