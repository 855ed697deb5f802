# Register clock arrivals of the open design at each corner, for the clock tree record

source [file dirname [info script]]/port_registers.tcl

# Each register's arrival is midway between its early and late latency, as
# the port budgets count it. Macros and clock gates are left out.
proc clock_report {file corners} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set ports [port_registers]
  set out [open $file w]
  puts $out [format "%-8s %9s %9s %9s %9s %11s %11s" corner min_ps mean_ps max_ps skew_ps port_early port_late]
  foreach corner $corners {
    set values {}
    set port_values {}
    dict for {pin arrivals} $latencies {
      set value [expr {[dict get $arrivals $corner] * 1e12}]
      lappend values $value
      if {[dict exists $ports [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        lappend port_values $value
      }
    }
    if {![llength $values]} {
      error "no register clock arrivals at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-8s %9.1f %9.1f %9.1f %9.1f %+11.1f %+11.1f" $corner $low $mean $high [expr {$high - $low}] \
      [expr {[tcl::mathfunc::min {*}$port_values] - $mean}] [expr {[tcl::mathfunc::max {*}$port_values] - $mean}]]
  }
  puts $out "registers [dict size $latencies], port registers [dict size $ports]"
  puts $out "port_early and port_late: the earliest and latest port register against the mean"
  close $out
}
