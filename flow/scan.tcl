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

report_stage 3_scan 0
save_checkpoint 3_scan
