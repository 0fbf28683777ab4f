source flow/common.tcl

# DESIGN
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# DIE AND CORE
proc core_box {width height} {
  set margin $::core_margin
  return [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
}

# A macro origin on this pitch puts the memories' M4 pins on the M4 tracks and their edges on rows.
set macro_y_step 2.16
set macro_x_step $site_width

proc place_memory {inst x y orientation} {
  set x [snap $x $::macro_x_step]
  set y [snap $y $::macro_y_step]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place a row of macros west to east. Items are macros (inst orientation) or channels (a width in um).
proc place_row {items x y_bottom y_top align} {
  foreach item $items {
    if {[llength $item] == 1} {
      set x [expr {$x + $item}]
      continue
    }
    lassign $item inst orientation
    lassign [macro_size [[$inst getMaster] getName]] width height
    if {$align eq "top"} {
      set y [expr {$y_top - $height}]
    } else {
      set y [snap_up $y_bottom $::macro_y_step]
    }
    set x [snap_up $x $::macro_x_step]
    place_memory $inst $x $y $orientation
    set x [expr {$x + $width + $::macro_gap}]
  }
}

# Width of each channel in a row that spans the core with macros flush at both ends.
proc channel_width {items core_width channels} {
  set used 0
  foreach item $items {
    lassign $item inst
    lassign [macro_size [[$inst getMaster] getName]] width
    set used [expr {$used + $width}]
  }
  # One site per macro is held back for snapping, with the gap that follows each macro.
  return [expr {($core_width - $used - [llength $items] * ($::site_width + $::macro_gap)) / $channels}]
}

# Row items for memories that pair up west to east, each pair facing one channel (MY, channel, R0).
# A memory left over at the east end faces a channel of its own to its west, so the row stays flush
# with the core at both ends.
proc facing_pairs {memories core_width} {
  set items [lmap inst $memories {list $inst R0}]
  set channel [channel_width $items $core_width [expr {([llength $memories] + 1) / 2}]]
  set row {}
  foreach {first second} $memories {
    if {$second eq ""} {
      lappend row $channel [list $first R0]
    } else {
      lappend row [list $first MY] $channel [list $second R0]
    }
  }
  return $row
}

# Memories of one master by run index, taken from the generate block in the instance name, whose
# brackets the netlist escapes.
proc memories_by_run {master_name} {
  set by_run [dict create]
  foreach inst [macros_of $master_name] {
    if {![regexp {g_run\\?\[(\d+)\\?\]} [$inst getName] -> run]} {
      error "no run index in [$inst getName]"
    }
    if {[dict exists $by_run $run]} {
      error "two $master_name memories for run $run"
    }
    dict set by_run $run $inst
  }
  if {![dict size $by_run]} {
    error "no $master_name memories"
  }
  return [lsort -integer -stride 2 -index 0 $by_run]
}

# Global placement leaves these strips empty, and later buffers may still be legalised into them.
proc hold_strip {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

switch $level {
  mrg_lane {
    lassign $die_size($level) width height
    lassign [core_box $width $height] cx0 cy0 cx1 cy1
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $cx0 $cy0 $cx1 $cy1] -site $site
    source $platform_dir/openRoad/make_tracks.tcl

    # RUN BUFFERS
    # Runs 0-3 share the west channel and runs 4 and up the east one (run index bit 2). The runs of one
    # first-level node sit in one row (bit 1), one on each side of the channel (bit 0), so the node
    # lands between its two buffers. A run whose node has no second run takes the outer column, which
    # leaves the middle open for the root's path to the output stage.
    set buffers [memories_by_run fakeram7_64x256]
    if {[dict size $buffers] > 8} {
      error "the lane floorplan holds at most eight run buffers, found [dict size $buffers]"
    }
    lassign [macro_size fakeram7_64x256] buffer_width buffer_height
    set middle [snap [expr {($cx0 + $cx1) / 2.0}] $site_width]
    set column_x [list $cx0 [expr {$middle - $buffer_width - $macro_gap}] $middle [expr {$cx1 - $buffer_width}]]
    set column_orientation {MY R0 MY R0}
    set top_y [expr {$height - $lane_north_band - $buffer_height}]
    set bottom_y [snap_up $lane_south_band $macro_y_step]
    dict for {run inst} $buffers {
      set channel [expr {($run >> 2) & 1}]
      set column [expr {2 * $channel + ($run & 1)}]
      if {![dict exists $buffers [expr {$run ^ 1}]]} {
        set column [expr {$channel ? 3 : 0}]
      }
      set y [expr {($run >> 1) & 1 ? $bottom_y : $top_y}]
      place_memory $inst [lindex $column_x $column] $y [lindex $column_orientation $column]
    }

    # KEEP-OUTS
    # Room for hold buffers along the three edges that carry ports.
    set strip $hold_strip_width(partition)
    hold_strip [expr {$cx1 - $strip}] $cy0 $cx1 $cy1
    hold_strip $cx0 $cy0 [expr {$cx1 - $strip}] [expr {$cy0 + $strip}]
    hold_strip $cx0 [expr {$cy1 - $strip}] [expr {$cx1 - $strip}] $cy1
  }

  mrg_split {
    lassign $die_size($level) width height
    lassign [core_box $width $height] cx0 cy0 cx1 cy1
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $cx0 $cy0 $cx1 $cy1] -site $site
    source $platform_dir/openRoad/make_tracks.tcl

    set fences [memories_by_run fakeram_256x128]
    set brackets [memories_by_run fakeram7_64x256]
    set runs [lsort -integer [dict keys $fences]]
    if {$runs ne [lsort -integer [dict keys $brackets]]} {
      error "fence runs {$runs} and bracket runs {[dict keys $brackets]} differ"
    }
    set west_runs {}
    set east_runs {}
    foreach run $runs {
      if {$run & 4} {
        lappend east_runs $run
      } else {
        lappend west_runs $run
      }
    }
    if {![llength $west_runs] || ![llength $east_runs]} {
      error "the split floorplan needs runs in both halves, found {$runs}"
    }
    set centre_runs [list [lindex $west_runs end] [lindex $east_runs 0]]

    # NORTH ROW
    # The west runs' fences, the brackets of the two runs next to the centre, then the east runs'
    # fences. Memories pair up west to east and each pair faces one channel.
    set north {}
    foreach run $west_runs {
      lappend north [dict get $fences $run]
    }
    foreach run $centre_runs {
      lappend north [dict get $brackets $run]
    }
    foreach run $east_runs {
      lappend north [dict get $fences $run]
    }
    place_row [facing_pairs $north [expr {$cx1 - $cx0}]] $cx0 $cy0 $cy1 top

    # SOUTH ROW
    set south {}
    foreach run $runs {
      if {$run ni $centre_runs} {
        lappend south [dict get $brackets $run]
      }
    }
    place_row [facing_pairs $south [expr {$cx1 - $cx0}]] $cx0 [expr {$cy0 + $split_south_band}] $cy1 bottom

    # KEEP-OUTS
    hold_strip $cx0 [expr {$cy1 - $hold_strip_width(partition)}] $cx1 $cy1
  }

  mrg_engine {
    # STRIP
    # Slots are cut on a pitch of whole sites and M3 and M5 tracks. A partition's slot is the outline of
    # the view that the top is built on, whatever the settings say.
    set pitch 0.432
    set width 0.0
    set slots {}
    foreach {name kind orientation} $strip {
      if {[string is double $kind]} {
        set slot_width [expr {round($kind / $pitch) * $pitch}]
      } else {
        lassign [macro_size $kind] slot_width
      }
      lappend slots [list $name $kind $orientation $width $slot_width]
      set width [expr {$width + $slot_width}]
    }
    # The east lane sits inside the core, with room for its mirror shift.
    set width [snap_up [expr {$width + $core_margin + 0.024}] $site_width]
    set partition_height [tcl::mathfunc::max {*}[lmap partition $partitions {lindex [macro_size $partition] 1}]]
    set partition_y [snap_up $top_south_band 2.16]
    set height [snap [expr {$partition_y + $partition_height + $top_north_band + $row_height}] $row_height]
    lassign [core_box $width $height] cx0 cy0 cx1 cy1
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $cx0 $cy0 $cx1 $cy1] -site $site
    source $platform_dir/openRoad/make_tracks.tcl

    # PARTITIONS
    # Instances of each partition fill its slots in name order, lanes 0 to 3 west to east.
    foreach partition $partitions {
      set instances($partition) [macros_of $partition]
    }
    foreach slot $slots {
      lassign $slot name kind orientation x slot_width
      if {[info exists instances($kind)]} {
        set inst [lindex $instances($kind) 0]
        set instances($kind) [lrange $instances($kind) 1 end]
        # A mirrored copy moves by half an M5 pitch, so that its pins stay on the tracks.
        if {$orientation eq "MY"} {
          set x [expr {$x + 0.024}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set region($name) [list $x $partition_y [expr {$x + $slot_width}] [expr {$partition_y + $partition_height}]]
        set slot_of([$inst getName]) $name
      } else {
        set region($name) [list $x $cy0 [expr {$x + $slot_width}] $cy1]
      }
    }

    # KEEP-OUTS
    # The plain channels carry wires and their repeaters only. A hard blockage would also hold the taps
    # of their rows, which then fail the placement check.
    foreach name [array names region plain_*] {
      lassign $region($name) x0 y0 x1 y1
      create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
    # The far lanes take their clock last, so room for hold buffers is kept in the bands beside them.
    set lane_slots [lsort [array names region lane*]]
    foreach name [list [lindex $lane_slots 0] [lindex $lane_slots end]] {
      lassign $region($name) x0 y0 x1 y1
      hold_strip $x0 [expr {$y0 - $hold_strip_width(top)}] $x1 $y0
      hold_strip $x0 $y1 $x1 [expr {$y1 + $hold_strip_width(top)}]
    }
  }
}

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage 2_floorplan 0
save_checkpoint 2_floorplan
