set top $::env(LEVEL)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set platform $::env(PLATFORM_DIR)
set started [clock seconds]
file mkdir $results/synth $reports

# LIBRARIES
# RVT is read first, so it sets the units and is the base flavour. LVT and SLVT are taken where a path needs them.
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $libraries

# The memories have only a typical view, and are read last.
read_liberty [list $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_256x128.lib]

# CELLS
# Only DFFHQN flip-flops are mapped, since the scan step swaps each for its SDFH twin. DFFHQx4 has no twin.
# The asynchronous DFFASRHQNx1 stays in for the reset synchronisers, which are kept off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# SETTINGS
set_thread_count $::env(THREADS)
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R -min_bits 8

# DESIGN
set options [list -top $top]
foreach module $::env(BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# SYNTHESIS
synthesize -stages $results/synth/stages
write_hints $results/synth/hints
write_netlist $results/1_synth.v

# REPORTS
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt

proc parse_usage {file} {
  set usage {}
  set module ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^=== (.*) ===$} $line -> name]} {
      set module [expr {$name eq "design hierarchy" ? "" : $name}]
      dict set usage $module {cells 0 macros 0 children {} masters {}}
      continue
    }
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(.*)$} $line -> count area what]} {
      continue
    }
    if {$area eq "-"} {
      if {$what ni {ports "port bits" submodules}} {
        dict set usage $module children [string trim $what] $count
      }
    } elseif {[regexp {_ASAP7_75t_} $what]} {
      dict set usage $module cells [expr {[dict get $usage $module cells] + $count}]
      dict set usage $module masters $what $count
    } elseif {$what ne "cells"} {
      dict set usage $module macros [expr {[dict get $usage $module macros] + $count}]
    }
  }
  close $channel
  return $usage
}

proc flat_count {usage module key} {
  if {![dict exists $usage $module]} {
    return 0
  }
  set total [dict get $usage $module $key]
  dict for {child count} [dict get $usage $module children] {
    incr total [expr {$count * [flat_count $usage $child $key]}]
  }
  return $total
}

# Copies of one module that synthesis built apart (name$1) or by parameters (name__1a2b3c4d) count as one unit.
proc print_unit {channel usage module label count cells macros depth} {
  puts $channel [format "%-40s %9d %12d %12d %7d" "[string repeat {  } $depth]$label" $count \
    [expr {$cells / $count}] $cells $macros]
  if {![dict exists $usage $module]} {
    return
  }
  set instances {}
  set cells {}
  set macros {}
  set first {}
  dict for {child number} [dict get $usage $module children] {
    set base [regsub {(__[0-9a-f]{8})?(\$\d+)?$} $child ""]
    dict incr instances $base $number
    dict incr cells $base [expr {$number * [flat_count $usage $child cells]}]
    dict incr macros $base [expr {$number * [flat_count $usage $child macros]}]
    if {![dict exists $first $base]} {
      dict set first $base $child
    }
  }
  dict for {base child} $first {
    print_unit $channel $usage $child $base [dict get $instances $base] [dict get $cells $base] [dict get $macros $base] \
      [expr {$depth + 1}]
  }
}

set usage [parse_usage $reports/synth_cells.txt]
set channel [open $reports/synth_units.txt w]
puts $channel [format "%-40s %9s %12s %12s %7s" unit instances "cells each" cells macros]
print_unit $channel $usage $top $top 1 [flat_count $usage $top cells] [flat_count $usage $top macros] 0

# THRESHOLD FLAVOURS
set flavours {R 0 L 0 SL 0}
set flat [expr {[dict exists $usage ""] ? "" : $top}]
dict for {master count} [dict get $usage $flat masters] {
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  dict incr flavours $flavour $count
}
set all 0
foreach count [dict values $flavours] {
  incr all $count
}
puts $channel ""
dict for {flavour count} $flavours {
  puts $channel [format "%-4s %9d cells %6.1f%%" $flavour $count [expr {100.0 * $count / max($all, 1)}]]
}
set share [expr {100.0 * [dict get $flavours SL] / max($all, 1)}]
if {$share > 28.0} {
  flow_warning "SLVT cells are [format %.1f $share]% of the cells, above 28%"
}
puts $channel ""
puts $channel "synthesis took [expr {[clock seconds] - $started}] s on $::env(THREADS) threads"
close $channel
