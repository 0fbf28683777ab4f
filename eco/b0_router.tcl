# The router's report of the last round that routed, the newest in the folder, must list no violation.
proc router_violations {report_dir} {
  set reports [glob -nocomplain $report_dir/*_drc.rpt]
  if {![llength $reports]} {
    puts "FAIL router_violations: no router report in $report_dir"
    return 0
  }
  set last [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
  set reader [open $last]
  set count [regexp -all {violation type:} [read $reader]]
  close $reader
  if {$count} {
    puts "FAIL router_violations: $count in $last"
    return 0
  }
  puts "PASS router_violations: none in $last"
  return 1
}

if {[info script] eq $::argv0} {
  exit [expr {[router_violations [lindex $::argv 0]] ? 0 : 1}]
}
