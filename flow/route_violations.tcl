# Violations that the detailed router leaves, from its -output_drc report
# The router writes the report on every run, empty when it leaves none, so
# a missing or unreadable report stops the caller rather than reading as
# clean. Run alone (tclsh route_violations.tcl REPORT) it prints the count
# and exits 1 when there is any violation or no report.
proc route_violations {file} {
  if {![file readable $file]} {
    error "router report $file is missing"
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match {violation type:*} $line]} {
      incr count
    }
  }
  close $in
  return $count
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[catch {route_violations [lindex $argv 0]} count]} {
    puts "FAIL route_violations: $count"
    exit 1
  }
  puts "route_violations: $count in [lindex $argv 0]"
  exit [expr {$count > 0}]
}
