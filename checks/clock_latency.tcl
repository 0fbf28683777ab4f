set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set scope $::env(SCOPE)
set clock_name clk
set boundary_skew_limit 20.0
set hold_steps {A0 0.0 B0 5.0}     ;# hold uncertainty over A0's 5 ps
set hold_buffer BUFx2_ASAP7_75t_R  ;# the closing rounds' hold pad
set early_derate 0.95               ;# the constraints' derates
set late_derate 1.05

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "$variable: [expr {[info exists ::env($variable)] ? $::env($variable) : {no file given}}] cannot be read"
  }
  return $::env($variable)
}

proc ps {value} {
  return [format %.1f $value]
}

proc table {header rows} {
  set widths {}
  foreach row [concat [list $header] $rows] {
    for {set i 0} {$i < [llength $row]} {incr i} {
      set length [string length [lindex $row $i]]
      if {$i >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $i]} {
        lset widths $i $length
      }
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  puts ""
  puts $rule
  puts [string trimright [format $format {*}$header]]
  puts $rule
  foreach row $rows {
    puts [string trimright [format $format {*}$row]]
  }
  puts $rule
  puts ""
}

# LOADING
# The routed top on its partitions' timing views, as the top's sign-off times it, or the whole hierarchy flat
# from every level's netlist, as the flat timing check loads it.
if {$scope eq "flat"} {
  set ::env(TOP) mrg_engine
  source checks/load_design.tcl
} else {
  set lib_dir $platform_dir/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {R L SL} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}${flavour}VT_${process}_nldm_2*.lib.gz] {
        if {![string match *250407* $file]} {
          read_liberty $file
        }
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram_256x128.lib
  set views [input_file VIEWS]
  foreach partition {mrg_lane mrg_split} {
    read_liberty $views/$partition/${partition}_$corner.lib
  }
  read_db [input_file ODB]
  read_spef [input_file SPEF]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}
set clock_tree_built 1
read_sdc [input_file SDC_func]
set_propagated_clock [all_clocks]

set partition_pins {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in {mrg_lane mrg_split}} {
    lappend partition_pins [get_pins [get_full_name $cell]/$clock_name]
  }
}
if {![llength $partition_pins]} {
  fail "no partition clock pin in the design"
}
set partition_pins [lsort -dictionary $partition_pins]

# QUERIES
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_late {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    fail "no arrival of $::clock_name at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc driver_pin {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] in {A CLK}} {
      return $pin
    }
  }
  fail "no clock input on [get_full_name $cell]"
}

# Stages from the clock port down to a pin, each as {cell input output}.
proc clock_stages {sink} {
  set stages {}
  set pin $sink
  while {[set output [driver_pin $pin]] ne ""} {
    set cell [get_property $output instance]
    set input [clock_input $cell]
    set stages [linsert $stages 0 [list $cell $input $output]]
    set pin $input
  }
  if {![llength $stages] || [get_full_name [lindex $stages 0 0]] ne "clock_root"} {
    fail "[get_full_name $sink] is not reached from clock_root"
  }
  return $stages
}

# Register clock pins below a net, through buffers and clock gates.
proc sinks_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        lappend pending [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } elseif {[get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc group_sinks {kind partition_pin} {
  set cell [get_cells -quiet clock_${kind}_[get_full_name [get_property $partition_pin instance]]]
  if {$cell eq ""} {
    return {}
  }
  return [sinks_below [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Delay cells met walking up from a pin, with the delay they add.
proc delay_cells_ahead {pin} {
  set count 0
  set start $pin
  while {[set output [driver_pin $start]] ne "" && [string match clock_delay_* [get_full_name [get_property $output instance]]]} {
    set start [clock_input [get_property $output instance]]
    incr count
  }
  return [list $count [expr {$count ? [arrival $pin] - [arrival $start] : 0.0}]]
}

if {$scope eq "flat"} {
  # BOUNDARY OF THE FAR LANES
  # Every hold path from a landing register across the lane's pins, with the clock skew of its register pair.
  # A port channel's landing registers stand on two branches, and a lane takes data from both. Skew is taken
  # midway between early and late at each end, as the flat timing check takes it.
  set group_of [dict create]
  foreach pin $partition_pins {
    set branch [get_full_name [get_property $pin instance]]
    foreach sink [group_sinks landing $pin] {
      dict set group_of [get_full_name $sink] $branch
    }
  }
  if {![dict size $group_of]} {
    fail "no landing registers in the design"
  }
  set landing [get_pins [dict keys $group_of]]
  set pairs {}
  foreach lane $::env(FAR_LANES) {
    set pins {}
    foreach pin [get_pins $lane/*] {
      if {[get_property $pin direction] eq "input" && [get_property $pin name] ne $clock_name} {
        lappend pins $pin
      }
    }
    set ends [find_timing_paths -path_delay min -from $landing -through $pins -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "no hold path from the landing registers into $lane"
    }
    foreach end $ends {
      set launch [lindex [get_pins -quiet -of_objects [get_property [get_property $end startpoint] instance] \
        -filter "is_register_clock == 1"] 0]
      set capture [get_property $end endpoint_clock_pin]
      lassign [early_late $launch] launch_early launch_late
      lassign [early_late $capture] capture_early capture_late
      set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
      lappend pairs [list $lane [dict get $group_of [get_full_name $launch]] [get_property $end slack] $skew \
        [get_full_name $launch] [get_full_name $capture]]
    }
  }

  # Each group's landing clock moves later until its largest skew into a far lane is at the budget. Its launch
  # then moves by the early derate, which the boundary hold gains.
  set shifts [dict create]
  foreach pair $pairs {
    lassign $pair lane group slack skew
    set shift [expr {max(0.0, $skew - $boundary_skew_limit)}]
    if {![dict exists $shifts $group] || $shift > [dict get $shifts $group]} {
      dict set shifts $group $shift
    }
  }
  set rows {}
  foreach lane $::env(FAR_LANES) {
    foreach group [lsort [dict keys $shifts]] {
      set members [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $pairs $lane] $group]
      if {![llength $members]} {
        continue
      }
      lassign [lindex [lsort -real -decreasing -index 3 $members] 0] - - - largest launch capture
      set worst [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
      set moved [expr {$early_derate * [dict get $shifts $group]}]
      lappend rows [list $lane $group [llength $members] [ps $largest] [ps [dict get $shifts $group]] [ps $worst] \
        [ps [expr {$worst + $moved}]] [ps [expr {$worst + $moved - [dict get $hold_steps B0]}]]]
      puts "boundary $lane from the $group landing registers: largest skew [ps $largest] ps, $launch to $capture"
    }
  }
  dict for {group shift} $shifts {
    puts "boundary_shift $group [ps $shift]"
  }
  table {Lane "Landing group" Ends "Largest skew (ps)" "Shift to 20 ps" "Worst hold, A0 (ps)" "A0 shifted (ps)" \
    "B0 shifted (ps)"} $rows
  puts "clock latency of mrg_engine, flat at $corner: done"
  exit 0
}

proc location {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box [[$inst findITerm [get_property $pin name]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Midway between the view's earliest and latest register, at the transition that the pin sees.
proc view_insertion {pin} {
  set partition [get_property [get_property $pin instance] ref_name]
  set reader [open $::views/$partition/${partition}_$::corner.lib]
  set text [read $reader]
  close $reader
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\S+)\\)\[^v\]*values\\(\"(\[^\"\]*)\"" \
      $text -> template row]} {
      fail "no ${kind}_clock_tree_path in the $partition view"
    }
    if {![regexp "lu_table_template\\($template\\)\[^v\]*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"" \
      $text -> index]} {
      fail "template $template of the $partition view is not indexed by transition"
    }
    set index [split $index ,]
    set row [split $row ,]
    set slew [get_property $pin slew_max_rise]
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $row $i [expr {$i + 1}]] y0 y1
    lappend values [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [list [lindex $values 0] [lindex $values 1] [expr {([lindex $values 0] + [lindex $values 1]) / 2}]]
}

# SINKS
# The earliest and latest partition clock pins and top registers.
set pins_by_arrival [lsort -real -index 1 [lmap pin $partition_pins {list $pin [arrival $pin]}]]
set top_registers {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] in {mrg_lane mrg_split} || [get_property $cell is_macro] \
    || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  lappend top_registers [list $pin [arrival $pin]]
}
if {![llength $top_registers]} {
  fail "no top register on $clock_name"
}
set top_registers [lsort -real -index 1 $top_registers]
set sinks [list \
  "earliest partition pin" [lindex $pins_by_arrival 0 0] \
  "latest partition pin" [lindex $pins_by_arrival end 0] \
  "earliest top register" [lindex $top_registers 0 0] \
  "latest top register" [lindex $top_registers end 0]]

# DERATES
# Early and late arrival under the constraints' 5% derates, before they are set aside for the stages.
set derate_rows {}
foreach {label pin} $sinks {
  lassign [early_late $pin] early late
  lappend derate_rows [list $label [get_full_name $pin] [ps $early] [ps $late] [ps [expr {$late - $early}]] \
    [format %.1f%% [expr {200.0 * ($late - $early) / ($late + $early)}]]]
}

# HOLD AT THE LANDING REGISTERS
# Read-data inputs to each lane's landing registers, as the top's sign-off times them, with the delay of one
# hold pad taken from the pads already in the design.
if {$corner eq "fast"} {
  set pad_delays {}
  foreach cell [get_cells -quiet hold*] {
    if {[get_property $cell ref_name] eq $hold_buffer} {
      set input [get_pins [get_full_name $cell]/A]
      set output [get_pins [get_full_name $cell]/Y]
      lappend pad_delays [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    }
  }
  if {![llength $pad_delays]} {
    fail "no $hold_buffer hold pad in the design to time"
  }
  set pad_delay [mean $pad_delays]
  set pad_area [get_property [lindex [get_lib_cells */$hold_buffer] 0] area]

  set shifts [dict create]
  set boundary_report [input_file BOUNDARY_REPORT]
  set reader [open $boundary_report]
  foreach {match lane shift} [regexp -all -inline -line {^boundary_shift (\S+) (\S+)$} [read $reader]] {
    dict set shifts $lane $shift
  }
  close $reader
  if {![dict size $shifts]} {
    fail "no boundary shift in $boundary_report"
  }

  set read_ports [get_ports {axi*_rvalid axi*_rdata* axi*_rid* axi*_rresp*}]
  set hold_rows {}
  set lead_rows {}
  foreach pin $partition_pins {
    set lane [get_full_name [get_property $pin instance]]
    set landing [group_sinks landing $pin]
    if {![llength $landing]} {
      continue
    }
    set ends {}
    foreach clock_pin $landing {
      lappend ends [get_pins [get_full_name [get_property $clock_pin instance]]/D]
    }
    set paths [find_timing_paths -path_delay min -from $read_ports -to $ends -group_path_count 100000 -endpoint_path_count 1]
    set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
    lassign [view_insertion $pin] insertion_min insertion_max insertion
    set latest [expr {[arrival $pin] + $insertion}]
    foreach kind {north south} {
      set group [group_sinks $kind $pin]
      if {[llength $group]} {
        set latest [expr {max($latest, [mean [lmap sink $group {arrival $sink}]])}]
      }
    }
    set lead [expr {$latest - [mean [lmap sink $landing {arrival $sink}]]}]
    lappend lead_rows [list $lane [llength $landing] [llength $slacks] [ps [lindex $slacks 0]] [ps $lead]]
    # A hold check takes the landing clock late, so a shift of the nominal clock reaches it with the late derate.
    set cases [list "as built" 0.0 "no lead" $lead]
    if {[dict exists $shifts $lane] && [dict get $shifts $lane] > 0.0} {
      lappend cases "[ps [dict get $shifts $lane]] ps later" [expr {$late_derate * [dict get $shifts $lane]}]
    }
    foreach {step extra} $hold_steps {
      foreach {label moved} $cases {
        set short {}
        set pads 0
        foreach slack $slacks {
          set missing [expr {$extra + $moved - $slack}]
          if {$missing > 0} {
            lappend short $missing
            incr pads [expr {int(ceil($missing / $pad_delay))}]
          }
        }
        lappend hold_rows [list $lane $step $label [ps [expr {[lindex $slacks 0] - $moved - $extra}]] [llength $short] \
          [ps [tcl::mathop::+ 0.0 {*}$short]] $pads [format %.1f [expr {$pads * $pad_area}]]]
      }
    }
  }
}

# STAGES
# Nominal delays from here on, so that each stage reads as the library and the wires give it.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set port [get_ports $clock_name]

proc part_of {cell_name seen_branch seen_root is_partition} {
  if {$cell_name eq "clock_root"} {
    return root
  }
  if {[string match clock_delay_* $cell_name]} {
    return balancing
  }
  if {!$seen_branch} {
    return trunk
  }
  if {$is_partition || !$seen_root} {
    return branch
  }
  return "register tree"
}

# Each stage's row, with the wire into it and its own cell delay.
proc stage_rows {sink} {
  set rows {}
  set previous $::port
  set seen_branch 0
  set seen_root 0
  set is_partition [expr {[get_property [get_property $sink instance] ref_name] in {mrg_lane mrg_split}}]
  foreach stage [clock_stages $sink] {
    lassign $stage cell input output
    set name [get_full_name $cell]
    if {[string match clock_branch_* $name]} {
      set seen_branch 1
    }
    set part [part_of $name $seen_branch $seen_root $is_partition]
    if {[regexp {^clock_(north|south|landing)_} $name]} {
      set seen_root 1
    }
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    lappend rows [list $name [get_property $cell ref_name] $fanout [distance $previous $input] \
      [expr {[arrival $input] - [arrival $previous]}] [expr {[arrival $output] - [arrival $input]}] [arrival $output] $part]
    set previous $output
  }
  set last_part [lindex $rows end 7]
  lappend rows [list [get_full_name $sink] "" "" [distance $previous $sink] [expr {[arrival $sink] - [arrival $previous]}] 0.0 \
    [arrival $sink] $last_part]
  return $rows
}

# TRUNK RATE
# The measured delay of the trunk's stages, wire and cell, per um of their spacing. A step that a repeater split
# stays out of the rate, so that its cost shows as trunk time beyond the rate.
set full_step 80.0                 ;# um
set trunk_stages [dict create]
set stage_tables [dict create]
foreach {label sink} $sinks {
  dict set stage_tables $label [stage_rows $sink]
}
foreach pin $partition_pins {
  foreach row [stage_rows $pin] {
    if {[lindex $row 7] eq "trunk"} {
      dict set trunk_stages [lindex $row 0] [list [lindex $row 3] [expr {[lindex $row 4] + [lindex $row 5]}]]
    }
  }
}
set full_stages [dict filter $trunk_stages script {name value} {expr {[lindex $value 0] >= $full_step}}]
set trunk_distance [tcl::mathop::+ 0.0 {*}[lmap {name value} $full_stages {lindex $value 0}]]
set trunk_delay [tcl::mathop::+ 0.0 {*}[lmap {name value} $full_stages {lindex $value 1}]]
set rate [expr {$trunk_delay / $trunk_distance}]

puts "clock latency of mrg_engine at $corner, nominal delays (no derate)"
puts [format "trunk rate: %d full stages of %d over %.1f um take %.1f ps, %.1f ps per 120 um (%.3f ps/um)" \
  [dict size $full_stages] [dict size $trunk_stages] $trunk_distance $trunk_delay [expr {120.0 * $rate}] $rate]
set trunk_rows {}
dict for {name value} $trunk_stages {
  lassign $value length delay
  lappend trunk_rows [list $name [ps $length] [ps $delay] [ps [expr {120.0 * $delay / $length}]]]
}
table {Stage "Distance (um)" "Wire and cell (ps)" "Per 120 um (ps)"} $trunk_rows

# PATHS
set parts {root trunk balancing branch "register tree"}
set summary [dict create]
foreach {label sink} $sinks {
  set rows [dict get $stage_tables $label]
  puts "$label: [get_full_name $sink]"
  table {Stage Cell Fanout "Distance (um)" "Wire (ps)" "Cell (ps)" "Arrival (ps)" Part} \
    [lmap row $rows {lassign $row name master fanout length wire delay at part
      list $name $master $fanout [ps $length] [ps $wire] [ps $delay] [ps $at] $part}]
  foreach part $parts {
    dict set summary $label $part delay 0.0
    dict set summary $label $part length 0.0
  }
  foreach row $rows {
    lassign $row name master fanout length wire delay at part
    dict set summary $label $part delay [expr {[dict get $summary $label $part delay] + $wire + $delay}]
    dict set summary $label $part length [expr {[dict get $summary $label $part length] + $length}]
  }
  # The clock port's own driver counts with the root.
  dict set summary $label root delay [expr {[dict get $summary $label root delay] + [arrival $port]}]
  dict set summary $label direct [distance $port $sink]
  dict set summary $label at [arrival $sink]
  set insertion 0.0
  if {[get_property [get_property $sink instance] ref_name] in {mrg_lane mrg_split}} {
    set insertion [lindex [view_insertion $sink] 2]
  }
  dict set summary $label insertion $insertion
}

# BREAKDOWN
# Each part's delay, and what it takes beyond the trunk's rate over the distance it covers.
set labels [lmap {label sink} $sinks {set label}]
set rows {}
foreach part $parts {
  lappend rows [concat [list "$part (ps)"] [lmap label $labels {ps [dict get $summary $label $part delay]}]]
}
lappend rows [concat {"pin or register (ps)"} [lmap label $labels {ps [dict get $summary $label at]}]]
lappend rows [concat {"insertion, view (ps)"} [lmap label $labels {
  expr {[dict get $summary $label insertion] > 0 ? [ps [dict get $summary $label insertion]] : "-"}}]]
lappend rows [concat {"registers (ps)"} [lmap label $labels {
  ps [expr {[dict get $summary $label at] + [dict get $summary $label insertion]}]}]]
lappend rows [concat {"distance along the tree (um)"} [lmap label $labels {
  ps [tcl::mathop::+ {*}[lmap part $parts {dict get $summary $label $part length}]]}]]
lappend rows [concat {"distance from the clock port (um)"} [lmap label $labels {ps [dict get $summary $label direct]}]]
foreach part $parts {
  lappend rows [concat [list "$part beyond the rate (ps)"] [lmap label $labels {
    ps [expr {[dict get $summary $label $part delay] - $rate * [dict get $summary $label $part length]}]}]]
}
lappend rows [concat {"wire length need (ps)"} [lmap label $labels {
  ps [expr {$rate * [tcl::mathop::+ {*}[lmap part $parts {dict get $summary $label $part length}]]}]}]]
table [concat Part $labels] $rows

# BRANCHES
# Each partition's branch: the pin and its registers, the facing top registers, and the delay cells that
# balance them, by the cell they stand ahead of.
set rows {}
foreach pin $partition_pins {
  set name [get_full_name [get_property $pin instance]]
  lassign [view_insertion $pin] insertion_min insertion_max insertion
  set tree [tcl::mathop::+ 0.0 {*}[lmap row [stage_rows $pin] {lindex $row 3}]]
  set row [list $name [ps [distance $port $pin]] [ps $tree] [ps [arrival $pin]] \
    "[ps $insertion] ([ps $insertion_min] to [ps $insertion_max])" [ps [expr {[arrival $pin] + $insertion}]]]
  foreach kind {north south landing} {
    set group [group_sinks $kind $pin]
    if {![llength $group]} {
      lappend row -
      continue
    }
    set times [lmap sink $group {arrival $sink}]
    lappend row "[llength $group] at [ps [mean $times]] ([ps [tcl::mathfunc::min {*}$times]] to [ps [tcl::mathfunc::max {*}$times]])"
  }
  set cells {}
  set total 0.0
  foreach {knob load} [list branch clock_branch_$name/A partition clock_buffer_$name/A north clock_north_$name/A \
    south clock_south_$name/A landing clock_landing_$name/A] {
    set load [get_pins -quiet $load]
    if {$load eq ""} {
      continue
    }
    lassign [delay_cells_ahead $load] count delay
    lappend cells "$knob $count"
    set total [expr {$total + $delay}]
  }
  lappend row [join $cells ", "] [ps $total]
  lappend rows $row
}
set delay_cells [get_cells -quiet clock_delay_*]
puts [format "Delay cells in the tree: %d, %.1f um2" [llength $delay_cells] \
  [tcl::mathop::+ 0.0 {*}[lmap cell $delay_cells {get_property [get_lib_cells */[get_property $cell ref_name]] area}]]]
table {Partition "From the port (um)" "Along the tree (um)" "Pin (ps)" "Insertion, view (ps)" "Registers (ps)" \
  "North (ps)" "South (ps)" "Landing (ps)" "Delay cells ahead of" "Their delay, every chain (ps)"} $rows

puts "Derated arrival (5% early and late)"
table {Sink Pin "Early (ps)" "Late (ps)" "Late - early (ps)" "Of the mean"} $derate_rows

if {$corner eq "fast"} {
  puts [format "Hold pad: %s, %.1f ps early at fast over %d pads in the design, %.4f um2" $hold_buffer $pad_delay \
    [llength $pad_delays] $pad_area]
  puts "Landing registers and their lead on the latest of their branch (late arrivals)"
  table {Branch "Landing registers" "Read-data ends" "Worst hold (ps)" "Lead (ps)"} $lead_rows
  puts "Read-data input hold at the landing registers with their clock moved later"
  table {Branch Hold Landing "Worst (ps)" "Ends short" "Short (ps)" Pads "Pad area (um2)"} $hold_rows
}
puts "clock latency of mrg_engine at $corner: done"
