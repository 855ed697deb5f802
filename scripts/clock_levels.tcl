# Clock insertion delay by level, skew and port registers of one database
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/eco_common.tcl
source [file dirname [info script]]/clock_report.tcl
set_thread_count $::env(CLOCK_THREADS)
set started [clock seconds]

set report $::env(CLOCK_REPORT)
set database $::env(CLOCK_DB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? [string trim $::env(CLOCK_SPEF)] : ""}]
set late_patterns [expr {[info exists ::env(CLOCK_LATE)] ? [string trim $::env(CLOCK_LATE)] : ""}]
foreach file [concat [list $database] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    utl::error FLW 101 "cannot read $file"
  }
}

# Database and libraries, all three corners in one session
read_db $database
set block [ord::get_db_block]
set corners {SS TT FF}
read_corners $corners

# Parasitics
# The kit has one set of extraction rules, so each corner reads the same
# SPEF. Without one, the wires are estimated from placement. The estimate
# leaves out a clock that is not yet propagated, so the constraints are read
# once more with the tree flag set and the wires estimated again.
if {$spef ne ""} {
  foreach corner $corners {
    utl::redirectStringBegin
    set failed [catch {read_spef -corner $corner $spef} message]
    set spef_log [utl::redirectStringEnd]
    puts -nonewline $spef_log
    if {$failed} {
      utl::error FLW 102 "$spef at $corner: $message"
    }
    if {[regexp -line {^\[WARNING.*$} $spef_log line]} {
      utl::error FLW 102 "$spef not read in full at $corner: $line"
    }
  }
  set parasitics "extracted, $spef"
  set ::clock_tree_built 1
  read_constraints
} else {
  # CLOCK_WIRES=global_route estimates the wires from the global route that
  # the database holds, as the global route stage times them; otherwise from
  # placement.
  set wires [expr {[info exists ::env(CLOCK_WIRES)] ? [string trim $::env(CLOCK_WIRES)] : "placement"}]
  if {$wires eq "global_route"} {
    set guides 0
    foreach net [$block getNets] {
      incr guides [llength [$net getGuides]]
    }
    if {$guides == 0} {
      utl::error FLW 112 "$database holds no global route"
    }
    set option -global_routing
  } elseif {$wires eq "placement"} {
    set option -placement
  } else {
    utl::error FLW 113 "CLOCK_WIRES is $wires, not placement or global_route"
  }
  set_parasitics
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics $option
  set parasitics "estimated (estimate_parasitics $option)"
}
puts "loaded in [expr {[clock seconds] - $started}] s"

# Register arrivals
# Each value is midway between the early and late latency of the active
# edge, as the port budgets count it. Clock gates and SRAMs are no registers.
set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $all_latencies core_clk]} {
  utl::error FLW 103 "core_clk reaches no register"
}
set arrivals {}
dict for {pin values} [dict get $all_latencies core_clk] {
  dict set arrivals [sta::sta_to_db_pin $pin] [list $pin $values]
}
set register_count [dict size $arrivals]

# Clock network
# The network is traced from the port through buffers, inverters and the
# clock gates' CLK to GCLK arcs. Any other cell on it stops the report,
# because the levels below would no longer add up to the arrival.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 104 "core_clk has no net"
}
set root [$port getNet]
set nets [list $root]
set driver [dict create $root {}]
set children {}
set net_registers {}
set cell_input {}
set cell_output {}
set macro_pins 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $arrivals $iterm]} {
      dict lappend net_registers $net $iterm
      continue
    }
    if {[$master isBlock]} {
      incr macro_pins
      continue
    }
    set output NULL
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
    }
    if {$output eq "NULL"} {
      utl::error FLW 105 "[$inst getName]/[[$iterm getMTerm] getName] ($name) on clock net [$net getName] is neither a clock cell nor a register clock pin"
    }
    set next [$output getNet]
    if {$next ne "NULL" && [dict exists $driver $next]} {
      utl::error FLW 106 "clock net [$next getName] is reached twice"
    }
    dict set cell_input $inst $iterm
    dict set cell_output $inst $output
    if {$next ne "NULL"} {
      dict set driver $next $inst
      dict lappend children $net $next
      lappend nets $next
    }
  }
}
set reached [tcl::mathop::+ 0 {*}[lmap {net registers} $net_registers {llength $registers}]]
if {$reached != $register_count} {
  utl::error FLW 107 "the trace from core_clk reaches $reached of $register_count register clock pins"
}

# Extracted wires on every clock net
# A SPEF that names no net of this database is read without a warning, so
# each driver on the clock network must have its wire network from it.
if {$spef ne ""} {
  set drivers [list [sta::find_pin core_clk]]
  dict for {inst output} $cell_output {
    if {[$output getNet] ne "NULL"} {
      lappend drivers [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]"]
    }
  }
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set missing 0
    foreach pin $drivers {
      if {![sta::parasitics_annotated $pin $scene]} {
        incr missing
      }
    }
    if {$missing} {
      utl::error FLW 108 "$missing of [llength $drivers] clock net drivers have no wires from $spef at $corner"
    }
  }
}

# Registers in each cone, bottom up
set cone {}
foreach net [lreverse $nets] {
  set count [expr {[dict exists $net_registers $net] ? [llength [dict get $net_registers $net]] : 0}]
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      incr count [dict get $cone $child]
    }
  }
  dict set cone $net $count
}
proc cell_cone {inst} {
  set net [[dict get $::cell_output $inst] getNet]
  return [expr {$net eq "NULL" ? 0 : [dict get $::cone $net]}]
}

# Levels
# A trunk cell's cone holds at least one sixteenth of the registers. Below
# the trunk, buffers and inverters up to the gate form the local tree.
set trunk_floor [expr {$register_count / 16.0}]
set cell_level {}
dict for {inst input} $cell_input {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set cell_level $inst gate
  } elseif {[cell_cone $inst] >= $trunk_floor} {
    dict set cell_level $inst trunk
  } else {
    dict set cell_level $inst local
  }
}

# Gated nets, top down
set gated_nets {}
foreach net $nets {
  set inst [dict get $driver $net]
  set behind 0
  if {$inst ne ""} {
    set behind [expr {[dict get $cell_level $inst] eq "gate" || [dict get $gated_nets [[dict get $cell_input $inst] getNet]]}]
  }
  dict set gated_nets $net $behind
}

# Late branch
# A register belongs to it when a net or a cell on its clock path matches
# one of the patterns. A pattern that matches nothing stops the report, as
# in the constraints.
set late_nets {}
set matched {}
foreach net $nets {
  set names [list [$net getName]]
  set inst [dict get $driver $net]
  if {$inst ne ""} {
    lappend names [$inst getName]
  }
  set late 0
  if {$inst ne "" && [dict get $late_nets [[dict get $cell_input $inst] getNet]]} {
    set late 1
  }
  foreach pattern $late_patterns {
    foreach name $names {
      if {[string match $pattern $name]} {
        dict set matched $pattern 1
        set late 1
      }
    }
  }
  dict set late_nets $net $late
}
foreach pattern $late_patterns {
  if {![dict exists $matched $pattern]} {
    utl::error FLW 109 "late branch pattern $pattern matches no clock net or clock cell"
  }
}

# Clock path of a register, root first
proc clock_path {iterm} {
  set path {}
  set inst [dict get $::driver [$iterm getNet]]
  while {$inst ne ""} {
    set path [linsert $path 0 $inst]
    set inst [dict get $::driver [[dict get $::cell_input $inst] getNet]]
  }
  return $path
}

# Figures by corner
set ports [port_registers]
set figures {}
foreach corner $corners {
  set values {}
  set rest_values {}
  set port_rest {}
  set port_late {}
  set ranked {}
  dict for {iterm entry} $arrivals {
    set value [expr {[dict get [lindex $entry 1] $corner] * 1e12}]
    set late [dict get $late_nets [$iterm getNet]]
    set port [dict exists $ports [[$iterm getInst] getName]]
    lappend values $value
    lappend ranked [list $value $iterm]
    if {!$late} {
      lappend rest_values $value
    }
    if {$port && $late} {
      lappend port_late $value
    } elseif {$port} {
      lappend port_rest $value
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set ranked [lsort -real -index 0 $ranked]
  dict set figures $corner [dict create mean $mean values $values rest $rest_values port_rest $port_rest \
    port_late $port_late median [lindex $ranked [expr {([llength $ranked] - 1) / 2}] 1] latest [lindex $ranked end 1]]
}

# Arrival at a pin of the clock path, in ps by corner, for the edge that
# reaches the register's active edge
proc pin_arrivals {iterm edge} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 110 "no timer pin $name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict exists $found core_clk]} {
    utl::error FLW 111 "no core_clk arrival at $name"
  }
  return [dict map {corner seconds} [dict get $found core_clk] {expr {$seconds * 1e12}}]
}

# Cells of a register's clock path with their input and output arrivals
proc path_steps {iterm} {
  set pin [lindex [dict get $::arrivals $iterm] 0]
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  set steps {}
  foreach inst [lreverse [clock_path $iterm]] {
    set output [dict get $::cell_output $inst]
    set after [pin_arrivals $output $edge]
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set before [pin_arrivals [dict get $::cell_input $inst] $edge]
    set steps [linsert $steps 0 [list $inst $before $after]]
  }
  return $steps
}

# Split by level at one corner
# Each cell's span runs from its input to the next cell's input. The gate
# counts its own arc only, and the wire from the last cell's output to the
# register goes to the gate-to-register level, for a free register too.
proc level_times {steps register corner} {
  set times {}
  foreach step $steps {
    lassign $step inst before after
    lappend times [list [dict get $::cell_level $inst] [dict get $before $corner] [dict get $after $corner]]
  }
  set first $register
  set trunk_end $register
  set gate_start $register
  set gate_end $register
  if {[llength $times]} {
    set first [lindex $times 0 1]
    set trunk_end [lindex $times end 2]
    foreach time $times {
      if {[lindex $time 0] ne "trunk"} {
        set trunk_end [lindex $time 1]
        break
      }
    }
    set gate_start [lindex $times end 2]
    set gate_end $gate_start
    set gates [lsearch -all -index 0 $times gate]
    if {[llength $gates]} {
      set gate_start [lindex $times [lindex $gates 0] 1]
      set gate_end [lindex $times [lindex $gates end] 2]
    }
  }
  return [list $first [expr {$trunk_end - $first}] [expr {$gate_start - $trunk_end}] \
    [expr {$gate_end - $gate_start}] [expr {$register - $gate_end}]]
}

proc ps_list {values} {
  if {![llength $values]} {
    return [list 0 - -]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc signed {value} {
  return [expr {$value eq "-" ? "-" : [format %+.1f $value]}]
}

# Report
# The register table comes from the shared clock report, written beside
# this one and copied in.
set shared_table [file rootname $report]_registers.txt
clock_report $shared_table $corners
set in [open $shared_table]
set register_table [read -nonewline $in]
close $in

set out [open $report.new w]
puts $out "database    $database"
puts $out "parasitics  $parasitics"
puts $out "corners     $corners, defined together in one session"
puts $out "late branch [expr {[llength $late_patterns] ? $late_patterns : "none"}]"
puts $out ""
puts $out "Register clock arrivals"
puts $out $register_table
puts $out ""

puts $out "Skew and port registers, ps against the mean of all registers"
puts $out [format "%-6s %9s %9s %7s %10s %7s %10s %10s %8s %10s %10s" corner mean_ps skew_ps late \
  skew_rest port_rest early_rest late_rest port_late early_late late_late]
dict for {corner figure} $figures {
  set mean [dict get $figure mean]
  set rest [dict get $figure rest]
  lassign [ps_list [dict get $figure port_rest]] rest_count rest_low rest_high
  lassign [ps_list [dict get $figure port_late]] late_count late_low late_high
  set offsets [lmap value [list $rest_low $rest_high $late_low $late_high] {
    expr {$value eq "-" ? "-" : $value - $mean}
  }]
  puts $out [format "%-6s %9.1f %9.1f %7d %10.1f %7d %10s %10s %8d %10s %10s" $corner $mean \
    [expr {[tcl::mathfunc::max {*}[dict get $figure values]] - [tcl::mathfunc::min {*}[dict get $figure values]]}] \
    [expr {$register_count - [llength $rest]}] \
    [expr {[tcl::mathfunc::max {*}$rest] - [tcl::mathfunc::min {*}$rest]}] \
    $rest_count {*}[lmap value [lrange $offsets 0 1] {signed $value}] \
    $late_count {*}[lmap value [lrange $offsets 2 3] {signed $value}]]
}
puts $out "late: registers in the late branch; skew_rest: skew of all other registers"
puts $out ""

puts $out "Insertion delay by level, ps"
puts $out [format "%-6s %-8s %8s %7s %7s %7s %7s %12s" corner register arrival pin trunk local gate gate_to_reg]
set paths {}
dict for {corner figure} $figures {
  foreach role {median latest} {
    set iterm [dict get $figure $role]
    set register [expr {[dict get [lindex [dict get $arrivals $iterm] 1] $corner] * 1e12}]
    set steps [path_steps $iterm]
    puts $out [format "%-6s %-8s %8.1f %7.1f %7.1f %7.1f %7.1f %12.1f" $corner $role $register \
      {*}[level_times $steps $register $corner]]
    lappend paths [list $corner $role $iterm $register $steps]
  }
}
puts $out "pin: core_clk to the first clock cell's input; gate_to_reg: the last clock cell's output to the register"
puts $out ""

foreach path $paths {
  lassign $path corner role iterm register steps
  set inst [$iterm getInst]
  puts $out [format "%s %s: %s (%s), %.1f ps" $corner $role [$inst getName] [[$inst getMaster] getName] $register]
  puts $out [format "  %-8s %9s %9s %9s  %-22s %s" level registers in_ps out_ps master cell]
  foreach step $steps {
    lassign $step cell before after
    puts $out [format "  %-8s %9d %9.1f %9.1f  %-22s %s" [dict get $cell_level $cell] [cell_cone $cell] \
      [dict get $before $corner] [dict get $after $corner] [[$cell getMaster] getName] [$cell getName]]
  }
  puts $out [format "  %-8s %9s %9.1f %9s  %-22s %s" register "" $register "" "" "[$inst getName]/[[$iterm getMTerm] getName]"]
  puts $out ""
}

# Clock cells by master and level
set masters {}
set gates {}
dict for {inst level} $cell_level {
  if {$level eq "gate"} {
    lappend gates [cell_cone $inst]
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $master]} {
    dict set masters $master {trunk 0 local 0}
  }
  dict set masters $master $level [expr {[dict get $masters $master $level] + 1}]
}
puts $out "Clock buffers and inverters"
puts $out [format "%-24s %7s %7s %7s" master cells trunk local]
set totals {trunk 0 local 0}
foreach master [lsort [dict keys $masters]] {
  set trunk [dict get $masters $master trunk]
  set local [dict get $masters $master local]
  dict incr totals trunk $trunk
  dict incr totals local $local
  puts $out [format "%-24s %7d %7d %7d" $master [expr {$trunk + $local}] $trunk $local]
}
puts $out [format "%-24s %7d %7d %7d" total [expr {[dict get $totals trunk] + [dict get $totals local]}] \
  [dict get $totals trunk] [dict get $totals local]]
puts $out [format "trunk: a cone of at least %.1f registers (one sixteenth of %d)" $trunk_floor $register_count]
puts $out ""

set loaded [lsearch -all -inline -not -exact $gates 0]
set gated 0
dict for {net registers} $net_registers {
  if {[dict get $gated_nets $net]} {
    incr gated [llength $registers]
  }
}
puts $out "Clock gates and registers"
puts $out [format "clock gates             %7d" [llength $gates]]
puts $out [format "  without registers     %7d" [expr {[llength $gates] - [llength $loaded]}]]
if {[llength $loaded]} {
  puts $out [format "registers per gate      min %d, mean %.1f, max %d" [tcl::mathfunc::min {*}$loaded] \
    [expr {double([tcl::mathop::+ {*}$loaded]) / [llength $loaded]}] [tcl::mathfunc::max {*}$loaded]]
}
puts $out [format "registers               %7d" $register_count]
puts $out [format "  gated                 %7d" $gated]
puts $out [format "  free                  %7d" [expr {$register_count - $gated}]]
puts $out [format "SRAM clock pins         %7d" $macro_pins]
close $out
file rename -force $report.new $report
puts "clock levels written to $report in [expr {[clock seconds] - $started}] s"
