set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set top $::env(TOP)
set started [clock seconds]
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

proc finish {title} {
  global failures started
  puts "$title: $failures failed ([expr {[clock seconds] - $started}] s)"
  exit [expr {$failures ? 1 : 0}]
}

# An input that is missing ends the check as failed, since nothing can be judged without it.
proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    set name [expr {[info exists ::env($variable)] ? $::env($variable) : "no file given"}]
    result inputs "$variable: $name cannot be read" {} 0
    finish "timing of $::top"
  }
  return $::env($variable)
}

proc ps {value} {
  return [format %.1f $value]
}

# LIBRARIES
# One corner per session, as sign-off times them.
set lib_dir $platform_dir/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach flavour {R L SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}${flavour}VT_${process}_nldm_2*.lib.gz] {
      # The fast corner's newer SIMPLE release is left out, as the flow leaves it out.
      if {![string match *250407* $file]} {
        read_liberty $file
      }
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# NETLISTS
# The top links every level's netlist. A partition can also be timed alone.
set levels [expr {$top eq "mrg_engine" ? {mrg_lane mrg_split mrg_engine} : $top}]
foreach level $levels {
  read_verilog [input_file NETLIST_$level]
}
link_design $top

# PARASITICS
# Each partition's file describes its own nets, read under every instance of that partition.
read_spef [input_file SPEF_${top}_$corner]
set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} {
    lappend partitions [list [get_full_name $inst] [get_property $inst ref_name]]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
foreach partition $partitions {
  lassign $partition inst level
  read_spef -path $inst [input_file SPEF_${level}_$corner]
}

set estimated {}
foreach level $levels {
  if {[info exists ::env(ESTIMATED)] && $level in $::env(ESTIMATED)} {
    lappend estimated $level
  }
}
if {[llength $estimated]} {
  puts "NOTE parasitics of [join $estimated {, }] are estimated from the placement, not extracted from routed wires"
}

# Tie cells and nets that only reach output ports carry no estimated wire, and need none. Every driver that the
# report names must be found again in the netlist, or the check fails for it rather than passing it by.
proc check_parasitics {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set unresolved {}
  set open_outputs 0
  foreach line [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
        continue
      }
      # An output left open in the netlist (a full adder's unused carry) has no net, and the lookup returns a null
      # handle for it in a partition and an empty list under the top. It drives nothing, so has nothing to annotate.
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} && [get_property $pin direction] eq "output"} {
        incr open_outputs
        continue
      }
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {$net in {"" NULL}} {
      lappend unresolved $name
      continue
    }
    foreach load [sta::net_load_pins $net] {
      if {![sta::Pin_is_top_level_port $load]} {
        lappend missing $name
        break
      }
    }
  }
  set detail "every net with a load annotated"
  if {$open_outputs} {
    append detail ", $open_outputs unconnected outputs"
  }
  result parasitics $detail $missing
  result parasitic_nets "every unannotated driver found with its net in the netlist" $unresolved
}

# CLOCK TREE
# A level has its tree once no register hangs on the net of its own clock port.
proc registers_on_root {net_name} {
  set count 0
  set net [get_nets -quiet $net_name]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_register_clock]} {
        incr count
      }
    }
  }
  return $count
}

proc bare_clock_roots {} {
  global partitions top
  set roots {}
  foreach port $::env(CLOCK_PORTS_$top) {
    lappend roots $port
  }
  foreach partition $partitions {
    lassign $partition inst level
    foreach port $::env(CLOCK_PORTS_$level) {
      lappend roots $inst/$port
    }
  }
  set bare {}
  foreach root $roots {
    set count [registers_on_root $root]
    if {$count} {
      lappend bare "$count registers on $root"
    }
  }
  return $bare
}
