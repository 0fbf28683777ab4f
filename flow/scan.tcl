source flow/common.tcl
open_checkpoint 2_floorplan

# SCAN FLOP SWAP
# Every DFFHQN becomes its SDFH twin of the same drive and threshold. The enable goes to scan_en,
# and the scan input to the flop's own output until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]} {
    continue
  }
  if {![dict exists $scan_swap $plain]} {
    error "no scan twin for $master_name"
  }
  set scan_master [$db findMaster "[dict get $scan_swap $plain]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_qn"]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "Scan flops swapped: $swapped"

set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "Plain flops left: $plain_left"

# CLOCK GATES
# Synthesis ties the test enable of the clock gates it infers low. Every gate must open in shift,
# so each test enable that a tie cell drives, directly or through buffers, joins scan_en.
proc tied_off {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      return 1
    }
    if {![string match BUF* $master_name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gates_joined 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[tied_off [$test_enable getNet]]} {
    $test_enable disconnect
    $test_enable connect $enable_net
    incr gates_joined
  }
}
puts "Clock gates: $gates, test enables joined to scan_en: $gates_joined"

# Tie cells and the buffers behind them that now drive nothing are removed.
set removed 0
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend unloaded $inst
    }
  }
  if {$unloaded eq {}} {
    break
  }
  foreach inst $unloaded {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Unloaded tie and buffer cells removed: $removed"

report_stage 3_scan 0
save_checkpoint 3_scan
