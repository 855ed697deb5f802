# Power of dce at TT on the workload activity, by group
source [file dirname [info script]]/../flow/common.tcl
set_thread_count $::env(POWER_THREADS)
set started [clock seconds]
set steps {}

proc fail {id message} {
  puts "FAIL power_groups: $message"
  utl::error FLW $id $message
}

proc step {name} {
  lappend ::steps [list $name [expr {[clock seconds] - $::started}]]
}

set report $::env(POWER_REPORT)
set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set spef [string trim $::env(POWER_SPEF)]
set estimate [string trim $::env(POWER_ESTIMATE)]
foreach file [concat [list $database $activity] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    fail 121 "cannot read $file"
  }
}
if {$spef eq "" && $estimate ni {placement global_routing}} {
  fail 122 "no SPEF, and the estimate must be placement or global_routing, not '$estimate'"
}

# Database and the TT libraries
read_db $database
set corner TT
define_corners $corner
foreach flavour $flavours {
  foreach file [cell_libraries $corner $flavour] {
    read_liberty -corner $corner $file
  }
}
foreach master $macro_masters {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
set scene [sta::find_scene $corner]

# Reads a file and stops on any warning, because a pattern or a name that
# matches nothing only warns.
proc read_strict {id command file} {
  utl::redirectStringBegin
  set failed [catch {{*}$command $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    fail $id "$file: $message"
  }
  if {[regexp -line {^\[WARNING.*$} $log line]} {
    fail $id "$file: $line"
  }
}

# Constraints
# Scan shift stays off as in the testbench, so the SDC's case analysis on
# scan_en is kept.
set sdc $flow_dir/constraints/func.sdc
read_strict 123 read_sdc $sdc

# Clock network
# The trace runs from the clock sources through buffers, inverters, delay
# cells and the clock gates' CLK pins, and ends at register and SRAM clock
# pins. Any other cell on a clock net stops the session.
set register_masters {^(SDF|DFF)}
set sram_masters {^fakeram}
set clock_nets {}
set clock_cells {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail 124 "clock source [get_full_name $source] is no connected port"
    }
    lappend pending [sta::find_net [[$port getNet] getName]]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $clock_nets $name]} continue
  dict set clock_nets $name $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[regexp $register_masters $master] || [regexp $sram_masters $master]} continue
    set port [get_property $pin lib_pin_name]
    if {!([regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $port eq "CLK"))} {
      fail 135 "[get_full_name $pin] ($master) on clock net $name is neither a clock cell nor a register or SRAM clock pin"
    }
    dict set clock_cells [get_full_name $inst] $master
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} {
        lappend pending $next
      }
    }
  }
}
if {[llength [lsearch -all -not [dict values $clock_cells] ICG*]]} {
  set ::clock_tree_built 1
  read_strict 123 read_sdc $sdc
}
step "database, libraries, constraints, clock trace"

# Parasitics
if {$spef ne ""} {
  read_strict 125 [list read_spef -corner $corner] $spef

  # A SPEF that names few nets of this database is read without a warning,
  # so the driven nets must nearly all have their wires from it.
  set driven 0
  set wired 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {[$pin net] eq "NULL"} continue
    incr driven
    incr wired [sta::parasitics_annotated $pin $scene]
  }
  if {$wired < 0.99 * $driven} {
    fail 136 "$spef gives wires to $wired of $driven driven nets"
  }
  set parasitics "extracted, wires of $wired of $driven driven nets from $spef"
} else {
  set_parasitics
  estimate_parasitics -$estimate
  set parasitics "estimated from [string map {_ { }} $estimate] (estimate_parasitics -$estimate), no SPEF"
}
step "parasitics"

# Activity
read_saif -scope $scope $activity
step "activity read"

# Annotation floor
# Pins that the activity file does not name get their activity propagated
# from their inputs, which is no measurement, so nearly every output pin must
# be named. The power engine gives the pins of the ungated clock network the
# clock's own rate even where the file names them (the file has the same
# rate there), so the named pins are read from the annotation listing
# instead of from each pin's activity.
set annotated_floor_pct 95
set listing [file rootname $report]_annotated.txt
report_activity_annotation -report_annotated > $listing
set named {}
set in [open $listing]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*saif\s+(\S+)\s*$} $line -> pin]} {
    dict set named $pin 1
  }
}
close $in
file delete $listing

# The busiest register output must toggle close to once a cycle, as a
# counter's lowest bit does, or the file's time scale was misread.
set output_pins [get_pins -of_objects [get_cells *] -filter "direction == output"]
set annotated 0
set busiest 0.0
set unnamed {}
foreach pin $output_pins {
  if {[dict exists $named [get_full_name $pin]]} {
    incr annotated
  } else {
    lappend unnamed [get_full_name $pin]
  }
  if {[regexp $register_masters [get_property [$pin instance] ref_name]]} {
    set busiest [expr {max($busiest, [lindex [get_property $pin activity] 0])}]
  }
}
set annotated_pct [expr {100.0 * $annotated / max(1, [llength $output_pins])}]
puts "[llength $unnamed] output pins not in the activity file, for example [lrange $unnamed 0 9]"
if {$annotated_pct < $annotated_floor_pct} {
  fail 126 [format "%.1f%% of %d cell output pins annotated, below the floor of %d%%" $annotated_pct \
    [llength $output_pins] $annotated_floor_pct]
}
set clock [lindex [all_clocks] 0]
set busiest_per_cycle [expr {$busiest * [$clock period]}]
if {$busiest_per_cycle < 0.5 || $busiest_per_cycle > 1.01} {
  fail 127 [format "the busiest register output toggles %.3f times a cycle, against at most one" $busiest_per_cycle]
}
step "activity checked"

# Power of each instance
set groups {buffers gates registers hold other fill sram}
foreach group $groups {
  dict set power $group {cells 0 internal 0.0 switching 0.0 leakage 0.0}
}
proc add_power {group key value} {
  dict set ::power $group $key [expr {[dict get $::power $group $key] + $value}]
}

# Hold and delay cells
# OpenROAD's hold repair (repair_timing -hold, in the tree stage) names its
# buffers hold<N>, all BUFx2_ASAP7_75t_R in release 1.0, and the ECO names
# its hold chains eco_hold_<N> (HB4xp67 or BUFx2, flavour R). The tree
# builder's cells (clkbuf_*, delaybuf_*), the ECO's clock cells
# (eco_clock_*, eco_skew_*) and the setup and electrical repair's buffers
# (rebuffer*, split*, clone*, wire*, load_slew*, place*) have other names. A
# clock cell that the rule matches stops the session.
set hold_names {^(hold[0-9]+|eco_hold_[0-9]+)$}
set fill_masters {^(TAPCELL|FILLER|DECAP)}

set clock_drivers {}
set hold_masters {}
set hold_sources {}
set sram_rows {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  if {[dict exists $clock_cells $name] || [string match ICG* $master]} {
    set group [expr {[string match ICG* $master] ? "gates" : "buffers"}]
    dict set clock_drivers $name [list $group $switching]
    if {[regexp $hold_names $name]} {
      fail 128 "the hold cell rule matches clock cell $name ($master)"
    }
  } elseif {[regexp $sram_masters $master]} {
    set group sram
    lappend sram_rows [list $name $master [expr {$internal + $switching + $leakage}]]
  } elseif {[regexp $fill_masters $master]} {
    set group fill
  } elseif {[$inst liberty_cell] eq "NULL"} {
    fail 129 "$name ($master) has no Liberty view"
  } elseif {[regexp $register_masters $master]} {
    set group registers
  } elseif {[regexp $hold_names $name]} {
    set group hold
    dict incr hold_masters $master
    dict incr hold_sources [regsub {[0-9]+$} $name {}]
  } else {
    set group other
  }
  add_power $group cells 1
  add_power $group internal $internal
  add_power $group switching $switching
  add_power $group leakage $leakage
}
step "instance power"

# Clock net switching
# A net's switching power is booked to its driver, in proportion to its
# wire and pin capacitance. The part that charges register clock pins moves
# from the clock network to the registers. The clock port drives its own net,
# which no instance pays for, so that net is listed outside the total.
set load_kinds {wire register gate buffer sram other}
foreach kind $load_kinds {
  dict set clock_split $kind 0.0
}
set port_nets {}
set sta_pin_cap 0.0
set own_pin_cap 0.0
dict for {name net} $clock_nets {
  set caps [dict create wire [sta::Net_wire_capacitance $net $scene max]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[$pin is_top_level_port]} continue
    set master [get_property [$pin instance] ref_name]
    if {[regexp $register_masters $master]} {
      set kind register
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[regexp $sram_masters $master]} {
      set kind sram
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set kind buffer
    } else {
      set kind other
    }
    dict set caps $kind [expr {([dict exists $caps $kind] ? [dict get $caps $kind] : 0.0) \
      + [sta::LibertyPort_capacitance [$pin liberty_port] $scene max]}]
  }
  set pin_cap [sta::Net_pin_capacitance $net $scene max]
  set sta_pin_cap [expr {$sta_pin_cap + $pin_cap}]
  set own_pin_cap [expr {$own_pin_cap + [tcl::mathop::+ {*}[dict values $caps]] - [dict get $caps wire]}]
  set total_cap [tcl::mathop::+ {*}[dict values $caps]]

  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    lappend port_nets [list $name [dict get $caps wire] [expr {$total_cap - [dict get $caps wire]}]]
    continue
  }
  if {[llength $drivers] > 1} {
    fail 130 "clock net $name has [llength $drivers] drivers"
  }
  lassign [dict get $clock_drivers [get_full_name [[lindex $drivers 0] instance]]] driver_group switching
  dict for {kind cap} $caps {
    set share [expr {$total_cap > 0 ? $switching * $cap / $total_cap : 0.0}]
    dict set clock_split $kind [expr {[dict get $clock_split $kind] + $share}]
    if {$kind eq "register"} {
      add_power $driver_group switching [expr {-$share}]
      add_power registers switching $share
    }
  }
}
# The load capacitance that switching power uses is the pins' capacitance
# as the timer sums it plus the wire, so the pins counted here must agree.
if {abs($own_pin_cap - $sta_pin_cap) > 0.01 * $sta_pin_cap} {
  fail 131 [format "clock net pins sum to %.1f fF here and to %.1f fF in the timer" \
    [expr {$own_pin_cap * 1e15}] [expr {$sta_pin_cap * 1e15}]]
}
step "clock nets"

# Design total
set total_file [file rootname $report]_report_power.txt
report_power -corner $corner -digits 6 > $total_file
set design_total ""
set in [open $total_file]
while {[gets $in line] >= 0} {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    set design_total $value
  }
}
close $in
if {![string is double -strict $design_total] || $design_total <= 0} {
  fail 132 "no total in $total_file"
}
set groups_total 0.0
foreach group $groups {
  foreach key {internal switching leakage} {
    set groups_total [expr {$groups_total + [dict get $power $group $key]}]
  }
}
set mismatch_pct [expr {100.0 * ($groups_total - $design_total) / $design_total}]
if {abs($mismatch_pct) > 0.5} {
  fail 133 [format "groups sum to %.4f mW, report_power to %.4f mW (%+.2f%%)" \
    [expr {$groups_total * 1e3}] [expr {$design_total * 1e3}] $mismatch_pct]
}
step "design total"

# SRAMs at the configured figures
set limits [file dirname [info script]]/../signoff/dce.limits.toml
set configured {}
set in [open $limits]
set section ""
while {[gets $in line] >= 0} {
  regexp {^\s*\[([^\]]*)\]} $line -> section
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set configured $master $value
  }
}
close $in
set sram_configured 0.0
foreach row $sram_rows {
  set master [lindex $row 1]
  if {![dict exists $configured $master]} {
    fail 134 "no configured power for $master in $limits"
  }
  set sram_configured [expr {$sram_configured + [dict get $configured $master]}]
}

# Report
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
proc group_sum {groups key} {
  return [tcl::mathop::+ {*}[lmap group $groups {dict get $::power $group $key}]]
}
proc group_total {groups} {
  return [expr {[group_sum $groups internal] + [group_sum $groups switching] + [group_sum $groups leakage]}]
}
set cell_groups {buffers gates registers hold other}
set cell_total [group_total $cell_groups]

set out [open $report w]
puts $out "Power of dce at TT (0.7 V, 25 C) on the workload activity"
puts $out ""
puts $out "database     $database"
puts $out "activity     $activity (scope $scope)"
puts $out [format "annotated    %.1f%% of %d cell output pins, busiest register output %.3f toggles a cycle" \
  $annotated_pct [llength $output_pins] $busiest_per_cycle]
puts $out "parasitics   $parasitics"
puts $out [format "clock        %s, %.3f ns, tree %s" [get_full_name $clock] [expr {[$clock period] * 1e9}] \
  [expr {[info exists ::clock_tree_built] ? "built (propagated)" : "not built (ideal)"}]]
puts $out ""
puts $out [format "%-26s %8s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
puts $out [format "%-26s %8s %10s %10s %10s %10s %7s" "" "" mW mW mW mW %]
foreach {label groups} {
  "X clock network" {buffers gates}
  "  buffers and inverters" buffers
  "  clock gates" gates
  "registers" registers
  "H hold and delay cells" hold
  "other logic" other
  "standard cells" {buffers gates registers hold other}
} {
  set total [group_total $groups]
  puts $out [format "%-26s %8d %10s %10s %10s %10s %7.1f" $label [group_sum $groups cells] \
    [mw [group_sum $groups internal]] [mw [group_sum $groups switching]] [mw [group_sum $groups leakage]] \
    [mw $total] [expr {100.0 * $total / $cell_total}]]
}
puts $out [format "%-26s %8d %43s" "fill and tap cells" [dict get $power fill cells] \
  [expr {[group_total fill] > 0 ? [mw [group_total fill]] : "none (no Liberty view)"}]]
puts $out [format "%-26s %8d %43s" "SRAMs, configured" [llength $sram_rows] [mw [expr {$sram_configured * 1e-3}]]]
puts $out [format "%-26s %8s %43s" "SRAMs, model (estimate)" "" [mw [group_total sram]]]
puts $out ""
puts $out [format "Block: %s mW with the SRAMs at their configured figures." [mw [expr {$cell_total + $sram_configured * 1e-3}]]]
puts $out [format "Check: the groups, the fill and the SRAM model sum to %s mW, report_power's total is %s mW (%+.3f%%)." \
  [mw $groups_total] [mw $design_total] $mismatch_pct]
puts $out ""

puts $out "SRAMs"
puts $out [format "%-48s %-18s %12s %12s" instance master configured_mW model_mW]
foreach row [lsort -index 0 $sram_rows] {
  lassign $row name master model
  puts $out [format "%-48s %-18s %12.3f %12s" $name $master [dict get $configured $master] [mw $model]]
}
puts $out "The SRAM model has a typical view only, so its figure is an estimate."
puts $out ""

set split_total [tcl::mathop::+ {*}[dict values $clock_split]]
puts $out [format "Clock net switching: %d nets, %s mW" [dict size $clock_nets] [mw $split_total]]
puts $out [format "%-32s %10s %7s" load mW %]
foreach kind {wire pins register gate buffer sram other} label {"wire capacitance" "pin capacitance" \
    "  register clock pins" "  clock gate clock pins" "  buffer inputs" "  SRAM clock pins" "  other pins"} {
  if {$kind eq "pins"} {
    set value [expr {$split_total - [dict get $clock_split wire]}]
  } else {
    set value [dict get $clock_split $kind]
  }
  if {$kind eq "other" && $value == 0} continue
  puts $out [format "%-32s %10s %7.1f" $label [mw $value] [expr {$split_total > 0 ? 100.0 * $value / $split_total : 0.0}]]
}
puts $out "The register clock pins' part is counted with the registers, the rest with the clock network."
foreach row $port_nets {
  lassign $row name wire pins
  puts $out [format "Net %s is driven by the port (wire %.1f fF, pins %.1f fF) and is outside report_power's total." \
    $name [expr {$wire * 1e15}] [expr {$pins * 1e15}]]
}
puts $out ""

puts $out "Hold and delay cells by name and by master"
dict for {prefix count} [lsort -stride 2 $hold_sources] {
  puts $out [format "%-24s %8d" ${prefix}* $count]
}
dict for {master count} [lsort -stride 2 $hold_masters] {
  puts $out [format "%-24s %8d" $master $count]
}
puts $out ""
puts $out "Session steps, seconds from the start"
foreach row $steps {
  puts $out [format "%-48s %6d" {*}$row]
}
close $out
puts "power_groups: report written to $report"
