# Leakage recovery of dce: an ECO on the closed database that moves cells up in threshold voltage
source [file dirname [info script]]/common.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
# The mix script runs its own check when sourced at the top level, so it is
# sourced one level down.
apply {{file} {source $file}} $flow_dir/../scripts/vt_mix.tcl
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/eco_common.tcl
set stage_dir $build/vt_recovery
set stage_start [clock seconds]
file mkdir $stage_dir
set log [open $stage_dir/recovery.txt w]
proc note {text} {
  puts $::log $text
  flush $::log
  puts $text
}

# Closed database at SS, TT and FF
read_db $build/final/dce.odb
set block [ord::get_db_block]
set corners {SS TT FF}
read_corners $corners

# Parasitics
# The kit has one set of extraction rules, so the final stage's SPEF is the
# only process corner and each timing corner reads it. Only masters change
# here, so the wires and their parasitics stay valid. The SPEF is read ahead
# of the SDC, whose port budgets take their reference register from the
# clock arrivals, as sign-off reads them.
foreach corner $corners {
  utl::redirectStringBegin
  read_spef -corner $corner $build/final/dce.spef
  set spef_log [utl::redirectStringEnd]
  puts -nonewline $spef_log
  if {[regexp -line {^\[WARNING.*$} $spef_log line]} {
    utl::error FLW 81 "parasitics not read in full at $corner: $line"
  }
}
set ::clock_tree_built 1
read_constraints
note "loaded in [expr {[clock seconds] - $stage_start}] s"

# Margins in ps
# No endpoint may end below its own slack before the ECO or below these,
# whichever is lower, at any corner. Hold keeps the closure's margin. The
# slew limit is read 5 ps short, so that no pin ends right at the limit. A
# change under 0.01 ps (or 0.01 fF of load) is the timer's rounding and
# counts as none.
set setup_guard_ps 5
set hold_margin_ps 6
set rounding 0.01
set slew_margin_ps 5
set slew_limit_ps 320
set_max_transition [expr {$slew_limit_ps - $slew_margin_ps}] [current_design]

# The database escapes the brackets of instance names that the timer prints
# plain. Names below follow the database; port names have no escapes.
proc db_pin_name {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]
}

# Endpoints below a limit at one corner, {pin slack_ps}
proc endpoints {path_delay corner limit} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set object [[$path_end vertex] pin]
    set pin [db_pin_name [get_full_name $object]]
    dict set ::pin_objects $pin $object
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# Tight endpoints at every corner, {setup|hold corner} -> {pin slack_ps}
proc tight_endpoints {} {
  set tight {}
  foreach corner $::corners {
    dict set tight [list setup $corner] [endpoints max $corner $::setup_guard_ps]
    dict set tight [list hold $corner] [endpoints min $corner $::hold_margin_ps]
  }
  return $tight
}

# Slew and capacitance violators, {kind pin} -> slack
proc electrical_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -max_count 1000000 -no_line_splits
  set text [utl::redirectStringEnd]
  set found {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      dict set found [list $kind [db_pin_name $pin]] $slack
    }
  }
  return $found
}

proc timing_summary {} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-3s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return [join $lines \n]
}

# Leakage at TT by flavour, {flavour {cells nW}}, from each instance's
# Liberty leakage. Fill, decap and tap cells have no Liberty view.
proc leakage_by_flavour {} {
  set scene [sta::find_scene TT]
  set sums {}
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set flavour [expr {[$master isBlock] ? "macro" : [vt_flavour [$master getName]]}]
    if {$flavour eq ""} continue
    lassign [expr {[dict exists $sums $flavour] ? [dict get $sums $flavour] : {0 0.0}}] count sum
    set leakage [lindex [sta::instance_power $cell $scene] 2]
    dict set sums $flavour [list [incr count] [expr {$sum + $leakage * 1e9}]]
  }
  return $sums
}

# Port budgets
# The SDC counts the port budgets from a register near the mean clock
# arrival, and the recovery moves that mean: an RVT register's clock pin
# loads its leaf net less, so its clock comes a little earlier. This session
# keeps the register that it chose, whose clock path is left as it is, but
# sign-off chooses afresh. The shift of the mean is reported, since port
# paths read that much different there, inputs against outputs.
set budget_clock [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 0]
set before_means [lindex [::clock_arrival::measure $budget_clock] 2]

set before_timing [timing_summary]
set before_tight [tight_endpoints]
set before_electrical [electrical_violators]
set before_leakage [leakage_by_flavour]
note "before:\n$before_timing"
foreach key [dict keys $before_tight] {
  note "before: [dict size [dict get $before_tight $key]] endpoints under the margin, $key"
}
note "before: [dict size $before_electrical] slew or capacitance violators"
clock_report $stage_dir/clock_before.txt $corners

# Clock network
# A clock gate or clock buffer keeps its flavour: one gate moved to RVT
# delays its registers' clock by about 14 ps at SS, which its own slack does
# not show.
lassign [clock_network $block] traced clock_cells

# Names that the tree builder and the timing ECO give their clock cells,
# checked against the trace. A cell found by name alone also stays.
set named_only {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf_|delaybuf_|eco_clock_|eco_skew_)} $name] || [string match ICG* [[$inst getMaster] getName]]} {
    if {![dict exists $clock_cells $name]} {
      lappend named_only $name
      dict set clock_cells $name 1
    }
  }
}
note "clock network: [dict size $traced] nets, [dict size $clock_cells] cells kept; by name but not traced: [llength $named_only] [lrange $named_only 0 9]"

# Nets of a register's clock path, from its clock pin up to the source
proc clock_path_nets {iterm} {
  set nets {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[dict exists $nets [$net getName]]} break
    dict set nets [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set iterm NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $::traced [[$input getNet] getName]]} {
        set iterm $input
        break
      }
    }
  }
  return [dict values $nets]
}

# Port budget reference
# The input and output delays count from the clock of one reference register
# (the SDC's at_mean_arrival). A register moved on a net of that clock path
# changes the net's load and so every port path's budget, so the cells on
# those nets keep their flavour.
set reference_cells {}
foreach pin [lsort -unique [lmap key [array names ::clock_arrival::chosen] {set ::clock_arrival::chosen($key)}]] {
  set iterm [sta::sta_to_db_pin $pin]
  foreach net [clock_path_nets $iterm] {
    foreach other [$net getITerms] {
      dict set reference_cells [[$other getInst] getName] 1
    }
  }
  note "port budget reference [[$iterm getInst] getName], [dict size $reference_cells] cells on its clock path kept"
}

# Flavour pairs, one step slower
set slower {SL L L R}

# Candidates: every standard cell off the clock network in LVT or SLVT,
# registers included, each with its pins but the clock
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $clock_cells [$inst getName]] || [dict exists $reference_cells [$inst getName]]} continue
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins $pin
  }
  dict set candidates [$inst getName] [list $inst $pins]
}
note "[dict size $candidates] candidates"

proc cell_slack {pins} {
  set worst Inf
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Failures against the state before the ECO
proc failures {} {
  set failed {}
  dict for {key found} [tight_endpoints] {
    lassign $key check corner
    set limit [expr {$check eq "setup" ? $::setup_guard_ps : $::hold_margin_ps}]
    set was [dict get $::before_tight $key]
    dict for {pin slack} $found {
      set floor [expr {[dict exists $was $pin] ? min($limit, [dict get $was $pin]) : $limit}]
      if {$slack < $floor - $::rounding} {
        dict set failed [list $check $corner $pin] [expr {$floor - $slack}]
      }
    }
  }
  dict for {key slack} [electrical_violators] {
    if {![dict exists $::before_electrical $key] || $slack < [dict get $::before_electrical $key] - $::rounding} {
      dict set failed [concat electrical $key] [expr {-$slack}]
    }
  }
  return $failed
}

# The cells of the worst path to an endpoint, {instance delay_ps}, from
# the path report: a cell's delay is the largest step at its pins, and the
# capture register counts with its setup or hold time.
proc path_cells {check corner pin} {
  utl::redirectStringBegin
  report_checks -to [dict get $::pin_objects $pin] -corner $corner -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
    -format full -digits 3 -group_path_count 1 -endpoint_path_count 1
  set text [utl::redirectStringEnd]
  set cells {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+ [v^] (\S+/[^/\s]+) \(\S+\)$} $line -> delay name]} {
      set name [db_pin_name $name]
      set name [string range $name 0 [expr {[string last / $name] - 1}]]
      if {![dict exists $cells $name] || $delay > [dict get $cells $name]} {
        dict set cells $name $delay
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $line -> delay]} {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {$name ne ""} {
        dict set cells $name [expr {abs($delay)}]
      }
    }
  }
  return $cells
}

# The net of an instance pin or a port, or NULL
proc pin_net {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    set term [$::block findBTerm $pin]
  } else {
    set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  }
  return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}

# Cells of this round on a pin's net
proc net_neighbours {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    set name [[$other getInst] getName]
    if {[dict exists $::round $name]} {
      lappend found $name
    }
  }
  return $found
}

# Signal pins of an instance, by name
proc instance_pins {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins $name/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Input pins of the cell that drives a pin's net
proc net_drivers_inputs {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set driver [[$net getFirstOutput] getInst]
  set pins {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [$driver getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc undo {name} {
  set inst [$::block findInst $name]
  $inst swapMaster [dict get $::round $name]
  dict unset ::round $name
  dict set ::held $name 1
}

# Cells of this round on the nets of a register's clock path
proc clock_neighbours {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return {}
  }
  set found {}
  foreach net [clock_path_nets [$inst findITerm CLK]] {
    foreach other [$net getITerms] {
      if {[dict exists $::round [[$other getInst] getName]]} {
        lappend found [[$other getInst] getName]
      }
    }
  }
  return $found
}

# Cells of this round in a pin's fan-in cone up to the registers and ports,
# on the nets of that cone and on its registers' clock paths
proc cone_neighbours {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return {}
  }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set found [clock_neighbours $name]
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[dict exists $::round [[$iterm getInst] getName]]} {
        lappend found [[$iterm getInst] getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      lappend found {*}[clock_neighbours [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $found
}

# Cells of this round that may have caused a failure. On a setup path the
# cells with the largest delay come first, until the estimated gain of about
# a quarter of their delay covers the deficit. On a hold path every cell of
# the round on it, and on a slew or capacitance violation those on the net.
# Later passes widen the search to the nets that the path's cells touch and
# the clock paths of its registers, whose loads the round changed, and then
# one level further up. The last pass takes the whole fan-in cone.
set delay_share 0.25
proc suspects {check corner pin deficit pass} {
  if {$pass == $::passes} {
    return [cone_neighbours $pin]
  }
  if {$check eq "electrical"} {
    set pins [list $pin]
    if {$pass >= 2} {
      lappend pins {*}[net_drivers_inputs $pin]
    }
    return [concat {*}[lmap one $pins {net_neighbours $one}]]
  }
  set cells [path_cells $check $corner $pin]
  if {$check eq "setup" && $pass < 2} {
    set gain 0.0
    set names {}
    foreach {name delay} [lsort -real -decreasing -stride 2 -index 1 $cells] {
      if {$gain >= $deficit + 0.5} break
      if {![dict exists $::round $name]} continue
      lappend names $name
      set gain [expr {$gain + $::delay_share * $delay}]
    }
    return $names
  }
  set names [lmap name [dict keys $cells] {expr {[dict exists $::round $name] ? $name : [continue]}}]
  if {$pass >= 2} {
    foreach name [dict keys $cells] {
      lappend names {*}[clock_neighbours $name]
      foreach one [instance_pins $name] {
        lappend names {*}[net_neighbours $one]
        if {$pass >= 3} {
          foreach upstream [net_drivers_inputs $one] {
            lappend names {*}[net_neighbours $upstream]
          }
        }
      }
    }
  }
  return $names
}

# Rounds
# Each round moves every candidate whose worst setup slack over the corners
# is at least its threshold one flavour up (SLVT to LVT, LVT to RVT), and
# then takes back the suspects of each failure until none is left. A cell
# taken back is tried no more. What still fails after the passes takes back
# the whole round.
set thresholds_ps {150 100 70 50 35 25 18 12 8}
set passes 5
set held {}
set swapped {}
foreach threshold $thresholds_ps {
  set round_start [clock seconds]
  set round {}
  dict for {name entry} $candidates {
    if {[dict exists $held $name]} continue
    lassign $entry inst pins
    set master [$inst getMaster]
    if {[flavour_twin [$master getName] $slower] eq "NULL" || [cell_slack $pins] < $threshold} continue
    dict set round $name $master
  }
  dict for {name master} $round {
    [$block findInst $name] swapMaster [flavour_twin [$master getName] $slower]
  }
  set moved [dict size $round]

  for {set pass 0} {1} {incr pass} {
    set failed [failures]
    if {![dict size $failed] || ![dict size $round] || $pass > $passes} break
    set back 0
    dict for {key deficit} $failed {
      foreach name [suspects {*}$key $deficit $pass] {
        if {[dict exists $round $name]} {
          undo $name
          incr back
        }
      }
    }
    note [format "threshold %d ps, pass %d: %d failures, %d cells back" $threshold $pass [dict size $failed] $back]
  }
  if {[dict size $failed]} {
    note "threshold $threshold ps: [dict size $failed] failures left, round taken back: [lrange $failed 0 19]"
    foreach name [dict keys $round] {
      undo $name
    }
  }
  dict for {name master} $round {
    set from [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : [$master getName]}]
    dict set swapped $name [list $from [[[$block findInst $name] getMaster] getName]]
  }
  note [format "threshold %d ps: %d moved, %d kept, %d s" $threshold $moved [dict size $round] \
    [expr {[clock seconds] - $round_start}]]
}
note "checked $flavour_pairs_checked flavour pairs, [llength $flavour_pairs_differ] differ in their abstract: $flavour_pairs_differ"

# Final check against the state before the ECO
set failed [failures]
if {[dict size $failed]} {
  utl::error FLW 82 "[dict size $failed] timing or electrical failures remain: [lrange $failed 0 19]"
}

# Views
# The wires are the closed database's, so its extraction is copied as the
# recovered database's.
write_db $stage_dir/dce.odb
write_def $stage_dir/dce.def
write_verilog $stage_dir/dce.v
write_verilog -include_pwr_gnd $stage_dir/dce_power.v
file copy -force $build/final/dce.spef $stage_dir/dce.spef

# Reports
set out [open $stage_dir/swaps.txt w]
dict for {name change} $swapped {
  puts $out "$name [join $change { }]"
}
close $out

clock_report $stage_dir/clock_after.txt $corners
set_max_transition $slew_limit_ps [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
set after_leakage [leakage_by_flavour]
vt_check [vt_report [vt_count_block] $stage_dir/vt_mix.txt]

set out [open $stage_dir/leakage.txt w]
puts $out "Leakage at TT (0.7 V, 25 C) in nW, summed from each instance's Liberty leakage"
puts $out "with the timer's default signal probabilities. The SRAM macros have a"
puts $out "typical view only, so their row and the last one are estimates."
puts $out ""
puts $out [format "%-16s %12s %12s %12s %12s %8s" flavour cells_before cells_after before_nW after_nW change]
set totals {0 0 0.0 0.0}
foreach flavour {L R SL macro} name {LVT RVT SLVT "SRAM macros"} {
  set row {}
  foreach sums [list $before_leakage $after_leakage] {
    lappend row {*}[expr {[dict exists $sums $flavour] ? [dict get $sums $flavour] : {0 0.0}}]
  }
  lassign $row cells_before was cells_after now
  puts $out [format "%-16s %12d %12d %12.1f %12.1f %8s" $name $cells_before $cells_after $was $now \
    [expr {$was > 0 ? [format "%+.1f%%" [expr {100.0 * ($now - $was) / $was}]] : "-"}]]
  set totals [lmap total $totals value [list $cells_before $cells_after $was $now] {expr {$total + $value}}]
}
lassign $totals cells_before cells_after was now
puts $out [format "%-16s %12d %12d %12.1f %12.1f %+7.1f%%" "all (estimate)" $cells_before $cells_after $was $now \
  [expr {100.0 * ($now - $was) / $was}]]
close $out
report_power -corner TT > $stage_dir/power_TT.rpt

set after_timing [timing_summary]
note "after:\n$after_timing"
set shifts [dict map {corner mean} [lindex [::clock_arrival::measure $budget_clock] 2] {
  format %.2f [expr {($mean - [dict get $before_means $corner]) * 1e12}]
}]
note "mean clock arrival moved by $shifts ps"
set out [open $stage_dir/report.txt w]
puts $out "stage vt_recovery"
puts $out [format "runtime_s %d" [expr {[clock seconds] - $stage_start}]]
puts $out "cells_swapped [dict size $swapped]"
puts $out "cells_held [dict size $held]"
puts $out "flavour_pairs_checked $flavour_pairs_checked"
foreach {label sums} [list before $before_leakage after $after_leakage] {
  set cells 0.0
  foreach flavour {L R SL} {
    if {[dict exists $sums $flavour]} {
      set cells [expr {$cells + [lindex [dict get $sums $flavour] 1]}]
    }
  }
  puts $out [format "cell_leakage_tt_nw_%s %.1f" $label $cells]
}
puts $out "clock_cells_kept [dict size $clock_cells]"
puts $out "mean_clock_shift_ps $shifts"
puts $out "before\n$before_timing"
puts $out "after\n$after_timing"
close $out
close $log
