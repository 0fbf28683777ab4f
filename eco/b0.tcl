source eco/b0_common.tcl

# One corner is loaded, as in sign-off, so that the delays of the two corners do not mix.
set corner $::env(CORNER)
set round $::env(ROUND)
set start $::env(START)
read_libraries [list $corner]
read_db $start.odb

set kind [expr {$level in $partitions ? "partition" : "top"}]
set_routing_layers -signal $routing_layers($kind) -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers($kind) $routing_adjustment

# A0 INSTANCES
# The round that starts from A0's routed database keeps its instance list, fill aside, so that the
# final stage can count the changes against it.
file mkdir $eco_dir/reports
if {[file normalize $start] eq [file normalize $build_dir/14_final]} {
  set writer [open $eco_dir/a0_instances.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $writer [list [$inst getName] [$master getName] [$master getType] $x $y [$inst getOrient]]
  }
  close $writer
}

# EXTRACTED WIRES
set build_dir [file dirname $start]
read_extracted [file tail $start] $eco_dir/$round.spef
set build_dir $eco_dir
set report_dir $eco_dir/reports
report_stage ${round}_before extracted

set before [standing_cells]
remove_fillers
global_route -start_incremental

# REPAIR
# Only limits that B0 changed are repaired: max transition on data nets at the slow corner, then hold
# at the fast corner, and setup at the slow corner where the new cells cost it. Setup repair moves no
# cell, copies no gate and leaves the clock tree alone, so that the logic and the tree stay A0's.
switch -glob $round {
  slew* {
    # The test ports are held by case analysis in every mode, and the timer then gives their nets no
    # transition, while sign-off holds them to the limit too: at the top the test-mode distribution
    # reached 161 ps against 120 (run record engine-b0-01). They are freed for this repair.
    unset_case_analysis [get_ports {scan_en test_mode}]
    set b0_slew_margin 5            ;# percent, for the wires that the router lays again
    repair_design -slew_margin $b0_slew_margin -cap_margin 0
  }
  hold* {
    # Only the ends under the margin are padded. The router's default repair also pads ends that meet it
    # narrowly, which on the top came to 13.6% of the instances and cost 150 ps of setup (run record
    # b0-forecast-01).
    set b0_hold_margin 2            ;# ps
    set b0_hold_setup_margin 10     ;# ps, the top's closing margin
    source $::env(HOLD_REPAIR)
    repair_hold_only $b0_hold_margin $b0_hold_setup_margin
  }
  setup {
    set b0_setup_margin 5           ;# ps
    repair_timing -setup -setup_margin $b0_setup_margin -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
      -skip_last_gasp -skip_buffer_removal
  }
  default {
    error "no ECO round named $round"
  }
}

# A round that changed no cell leaves the layout as it found it: nothing is placed or routed again.
set changed_any 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    set changed_any 1
    break
  }
}
if {$changed_any} {
  # ROUTES OF CHANGED CELLS
  # place_changed leaves every cell that it locked as placed, so the taps, which A0 holds locked, get
  # their own status back.
  set fixed_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
      lappend fixed_cells $inst [$inst getPlacementStatus]
    }
  }
  place_changed $before
  foreach {inst status} $fixed_cells {
    $inst setPlacementStatus $status
  }
  unroute_changed $before
  global_route -end_incremental
  # route_eco takes its top layer from the top's layers, and M7 lies above a partition's own top layer,
  # so the level's layers are put in their place.
  set routing_layers(top) $routing_layers($kind)
  route_eco $round
} else {
  puts "round $round changed no cell"
  global_route -end_incremental
}

save_checkpoint eco
read_extracted eco $eco_dir/$round.spef
report_stage $round extracted
