# Setup swaps on the ECO's extracted wires, and hold at SS, TT and FF
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_common.tcl
set stage_dir $build/eco_swap
set stage_start [clock seconds]
file mkdir $stage_dir
read_db $build/eco_route/dce.odb
read_corners {SS TT FF}
set ::clock_tree_built 1
read_constraints
set_cell_limits

set block [ord::get_db_block]

# Margins in ps
# Release 1.1 asks for 10 ps of setup at SS in the closed database,
# which this stage's extraction matches, so the swaps aim 2 ps above it.
set setup_margin_ps 12
set hold_margin_ps 6
set max_rounds 10

# Extraction
# As in the final stage. Extraction drops the router's patches from the
# database in memory, so the swaps are applied to a second copy read from
# the ECO's file, which keeps them, and that copy is written.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/extracted.spef
foreach corner {SS TT FF} {
  utl::redirectStringBegin
  read_spef -corner $corner $stage_dir/extracted.spef
  set spef_log [utl::redirectStringEnd]
  puts -nonewline $spef_log
  if {[regexp -line {^\[WARNING.*$} $spef_log line]} {
    utl::error FLW 91 "parasitics not read in full at $corner: $line"
  }
}
read_constraints

proc summary {} {
  format "setup SS %.1f FF %.1f, hold SS %.1f TT %.1f FF %.1f" \
    [worst max SS] [worst max FF] [worst min SS] [worst min TT] [worst min FF]
}
set out [open $stage_dir/swaps.txt w]
proc note {text} {
  puts $::out $text
  flush $::out
  puts $text
}
note "before: [summary]"
set hold_before {}
foreach corner {SS TT FF} {
  dict set hold_before $corner [worst min $corner]
}

# Clock cells keep their flavour, since a clock gate's flavour moves its
# registers' clock.
lassign [clock_network $block] traced clock_cells
note "clock network: [dict size $traced] nets, [dict size $clock_cells] cells kept"

# Worst hold slack over the output pins of a cell at any corner, ps
proc hold_slack {cell} {
  set worst Inf
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Rounds
# Each round takes the worst path to every endpoint below the setup margin at
# SS and moves each of its cells one flavour faster, keeping a swap only where
# the cell's hold slack stays at or above the hold margin, or at its own
# slack before where that was lower. With no endpoint below the margin, the
# ECO's database is written unchanged.
set faster {R L L SL}
set swaps {}
set undone 0
for {set round 0} {$round < $max_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_margin_ps]
  if {![llength $path_ends]} break
  set cells {}
  foreach path_end $path_ends {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set cell [$pin instance]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} continue
      if {[flavour_twin $master $faster] eq "NULL"} continue
      dict set cells [$inst getName] [list $inst $cell]
    }
  }
  if {![dict size $cells]} {
    note "round $round: [llength $path_ends] endpoints below $setup_margin_ps ps, no cell left to swap"
    break
  }
  set kept 0
  dict for {name pair} $cells {
    lassign $pair inst cell
    set old [$inst getMaster]
    set before [hold_slack $cell]
    $inst swapMaster [flavour_twin [$old getName] $faster]
    set after [hold_slack $cell]
    if {$after < min($hold_margin_ps, $before)} {
      $inst swapMaster $old
      incr undone
      continue
    }
    lappend swaps $name [[$inst getMaster] getName]
    incr kept
  }
  note "round $round: [llength $path_ends] endpoints below $setup_margin_ps ps, [dict size $cells] cells, $kept swapped; [summary]"
  if {!$kept} break
}
note "swaps: [expr {[llength $swaps] / 2}], undone for hold: $undone"

# Enable gates
# A clock gate's enable needs about 18 ps less setup at SS one flavour
# faster (RVT to LVT), and the gate then passes the clock about 13 ps
# sooner. A gate whose enable is still below the setup margin takes the
# faster flavour, which moves no wire, where the gate and its registers keep
# their setup and hold slack down to the margins or to their own slack
# before, and where its registers' clock stays within the window below and
# no earlier than the earliest register's at SS and FF, so that the skew
# does not grow.
set window_ps 44.2
proc register_arrivals {} {
  dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk
}
proc arrival_bounds {arrivals} {
  set bounds {}
  foreach corner {SS TT FF} {
    set values [lmap {pin times} $arrivals {expr {[dict get $times $corner] * 1e12}}]
    dict set bounds $corner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values]]
  }
  return $bounds
}
# {corner ps} of each register clock pin that a gate's output drives
proc gated_arrivals {driver} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk]} continue
    lappend found [dict map {corner seconds} [dict get $times core_clk] {expr {$seconds * 1e12}}]
  }
  return $found
}
proc gate_cells {driver} {
  set cells [list [$driver instance]]
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    if {[get_property $pin direction] eq "input"} {
      lappend cells [$pin instance]
    }
  }
  return $cells
}
set bounds [arrival_bounds [register_arrivals]]
set enable_gates {}
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_margin_ps] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ne "ENA"} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    dict set enable_gates [$inst getName] $inst
  }
}
set enable_swaps 0
dict for {name inst} $enable_gates {
  set old [$inst getMaster]
  set twin [flavour_twin [$old getName] $faster]
  if {$twin eq "NULL"} {
    note "enable gate $name: no faster flavour"
    continue
  }
  set driver [get_pins $name/GCLK]
  set cells [gate_cells $driver]
  set before [lmap cell $cells {list [worst_setup_ps $cell] [hold_slack $cell]}]
  $inst swapMaster $twin
  set failed {}
  foreach cell $cells pair $before {
    lassign $pair setup hold
    set setup_after [worst_setup_ps $cell]
    set hold_after [hold_slack $cell]
    if {$setup_after < min($setup_margin_ps, $setup) && $setup_after <= $setup} {
      set failed [format "setup of %s %.1f to %.1f ps" [get_full_name $cell] $setup $setup_after]
      break
    }
    if {$hold_after < min($hold_margin_ps, $hold)} {
      set failed [format "hold of %s %.1f to %.1f ps" [get_full_name $cell] $hold $hold_after]
      break
    }
  }
  if {$failed eq ""} {
    foreach times [gated_arrivals $driver] {
      dict for {corner ps} $times {
        if {![dict exists $bounds $corner]} continue
        lassign [dict get $bounds $corner] mean earliest
        if {abs($ps - $mean) > $window_ps || ($corner ne "TT" && $ps < $earliest)} {
          set failed [format "a register's clock at %.1f ps at %s, mean %.1f, earliest %.1f" $ps $corner $mean $earliest]
          break
        }
      }
      if {$failed ne ""} break
    }
  }
  if {$failed ne ""} {
    $inst swapMaster $old
    note "enable gate $name: faster flavour undone, $failed"
    continue
  }
  lappend swaps $name [$twin getName]
  incr enable_swaps
}
note "enable gates: [dict size $enable_gates] below $setup_margin_ps ps, $enable_swaps one flavour faster; [summary]"

# Hold by flavour
# Endpoints under the hold margin at SS, TT or FF, with 1 ps to spare, take
# a slower flavour on their worst path where the cell keeps the setup margin.
set hold_swap_margin_ps [expr {$hold_margin_ps + 1}]
set hold_swaps [hold_by_flavour {SS TT FF} $hold_swap_margin_ps $setup_margin_ps $clock_cells]
foreach {name master} $hold_swaps {
  lappend swaps $name $master
}
note "hold swaps: [expr {[llength $hold_swaps] / 2}]"

# Slew and capacitance
# The route can leave a load pin just over its slew or capacitance limit,
# behind a long wire. Its driver takes a faster flavour, which moves no
# wire, where the driver's hold slack stays at or above the margin or its
# own slack before; clock network cells, gates and macros keep theirs. A pin
# still over its limit after three rounds is reported, not stopped on, and
# sign-off judges it.
proc electrical_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $in
  return [lsort -unique $names]
}
set electrical_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set names [electrical_violators $stage_dir/electrical_$round.rpt]
  if {![llength $names]} break
  set kept 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [$driver instance]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]]} continue
    set old [$inst getMaster]
    if {[regexp {^(ICG|fakeram)} [$old getName]] || [$old isBlock]} continue
    set twin [flavour_twin [$old getName] $faster]
    if {$twin eq "NULL"} continue
    set before [hold_slack $cell]
    $inst swapMaster $twin
    if {[hold_slack $cell] < min($hold_margin_ps, $before)} {
      $inst swapMaster $old
      continue
    }
    lappend swaps [$inst getName] [$twin getName]
    incr kept
  }
  incr electrical_swaps $kept
  note "electrical round $round: [llength $names] pins over a limit, $kept drivers one flavour faster"
  if {!$kept} break
}
set left [llength [electrical_violators $stage_dir/electrical_after.rpt]]
if {$left} {
  utl::warn FLW 96 "$left pins over their slew or capacitance limit after the swaps, see electrical_after.rpt"
}
note "electrical swaps: $electrical_swaps, pins left over a limit: $left"

# Late registers
# The late branches are tuned on estimated wires, and the route can move
# their latest registers past the 44.5 ps by which a port register may
# follow the mean register arrival. A clock gate that drives a register more
# than $late_limit_ps after the mean at any corner takes a faster flavour,
# which moves no wire and brings its registers' clock earlier, where the
# gate and each of its registers keep their hold slack down to the hold
# margin and their setup slack down to the setup margin, or to
# $late_setup_guard_ps where the window asks for more. A gate is a step of
# about 15 ps at SS, so the limit stays close to the window, 0.25 ps inside
# the sign-off limit of 44.45 ps; this stage's extraction is the final
# stage's.
set late_limit_ps 44.2
set late_setup_guard_ps 3
proc late_gates {corners limit_ps} {
  set arrivals [register_arrivals]
  set gates {}
  foreach corner $corners {
    set values [lmap {pin times} $arrivals {expr {[dict get $times $corner] * 1e12}}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {pin times} $arrivals {
      set late [expr {[dict get $times $corner] * 1e12 - $mean}]
      if {$late <= $limit_ps} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set gate [$driver instance]
      set inst [sta::sta_to_db_inst $gate]
      if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
      dict set gates [$inst getName] [list $inst $gate $driver]
      note [format "late register %s: %+.1f ps at %s, gate %s" [get_full_name $pin] $late $corner [$inst getName]]
    }
  }
  return [dict values $gates]
}
set late_swaps 0
foreach item [late_gates {SS TT FF} $late_limit_ps] {
  lassign $item inst gate driver
  set old [$inst getMaster]
  set twin [flavour_twin [$old getName] $faster]
  if {$twin eq "NULL"} {
    note "late gate [$inst getName]: no faster flavour"
    continue
  }
  set cells [gate_cells $driver]
  set before [lmap cell $cells {list [worst_setup_ps $cell] [hold_slack $cell]}]
  $inst swapMaster $twin
  set failed {}
  foreach cell $cells pair $before {
    lassign $pair setup hold
    set setup_after [worst_setup_ps $cell]
    set hold_after [hold_slack $cell]
    if {$setup_after < min($setup_margin_ps, $setup, $late_setup_guard_ps)} {
      set failed [format "setup of %s %.1f to %.1f ps" [get_full_name $cell] $setup $setup_after]
      break
    }
    if {$hold_after < min($hold_margin_ps, $hold)} {
      set failed [format "hold of %s %.1f to %.1f ps" [get_full_name $cell] $hold $hold_after]
      break
    }
  }
  if {$failed ne ""} {
    $inst swapMaster $old
    note "late gate [$inst getName]: faster flavour undone, $failed"
    continue
  }
  lappend swaps [$inst getName] [$twin getName]
  incr late_swaps
}
set late_left [llength [late_gates {SS TT FF} $late_limit_ps]]
note "late gates swapped: $late_swaps, gates still behind a register over $late_limit_ps ps: $late_left"
note "after: [summary]"
foreach {name master} $swaps {
  puts $out "swap $name $master"
}
close $out

# Hold on the extracted wires
# The ECO repairs hold at SS and FF, and this is the one stage of the flow
# that times TT. A corner under the margin is reported with a warning, not
# stopped on, since the sign-off limit is 0 ps.
foreach corner {SS TT FF} {
  set before [dict get $hold_before $corner]
  set after [worst min $corner]
  if {$after < min($hold_margin_ps, $before) - 0.01} {
    utl::error FLW 92 "hold fell from $before to $after ps at $corner after the swaps"
  }
  if {$after < $hold_margin_ps} {
    utl::warn FLW 95 [format "hold %.1f ps at %s on the extracted wires, under the %d ps margin" $after $corner $hold_margin_ps]
  }
}

# Stage report
set report [open $stage_dir/report.txt w]
puts $report "stage eco_swap"
puts $report [format "runtime_s %d" [expr {[clock seconds] - $::stage_start}]]
puts $report [format "swaps %d" [expr {[llength $swaps] / 2}]]
puts $report [format "undone_for_hold %d" $undone]
puts $report [format "hold_swaps %d" [expr {[llength $hold_swaps] / 2}]]
puts $report [format "electrical_swaps %d" $electrical_swaps]
puts $report [format "electrical_pins_left %d" $left]
puts $report [format "enable_gate_swaps %d" $enable_swaps]
puts $report [format "late_gate_swaps %d" $late_swaps]
puts $report [format "late_gates_left %d" $late_left]
foreach corner {SS FF} {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [worst max $corner]]
}
foreach corner {SS TT FF} {
  puts $report [format "hold_wns_%s_ps %.1f" $corner [worst min $corner]]
}
close $report
apply {{file stage_dir} {source $file; vt_mix $stage_dir/vt_mix.txt}} $flow_dir/../scripts/vt_mix.tcl $stage_dir
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner TT -group_path_count 5 -format full_clock_expanded > $stage_dir/hold_paths_TT.rpt

# The swaps on the ECO's database as written, with the router's patches
set copy [odb::dbDatabase_create]
odb::read_db $copy $build/eco_route/dce.odb
set copy_block [[$copy getChip] getBlock]
set applied 0
foreach {name master} $swaps {
  set inst [$copy_block findInst $name]
  set twin [$copy findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    utl::error FLW 93 "swap of $name to $master not found in the copy"
  }
  $inst swapMaster $twin
  incr applied
}
odb::write_db $copy $stage_dir/dce.odb
puts "wrote $stage_dir/dce.odb with $applied swaps"
