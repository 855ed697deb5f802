# Setup and hold ECO on the routed database of dce
source [file dirname [info script]]/common.tcl
open_stage eco detail_route
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics from the routed wires
# The scan stage named each scan enable buffer and its output net alike. In
# the router's SPEF the timer then reads such a net's inner nodes as pins of
# the buffer, so the net loses its wire (run6: 1,217 nets of the scan enable
# tree, whose slew the electrical repair below could not see, and which
# sign-off then found over the limit). Those nets are renamed here as the
# final stage renames them, and the parasitics are read from a copy of the
# SPEF with the same names.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes "[$net getName]_net"
    $net rename "[$net getName]_net"
  }
}
set renamed [exec python3 $flow_dir/../scripts/spef_names.py $build/detail_route/dce.spef $stage_dir/routed.spef]
if {[lsort $renamed] ne [lsort $clashes]} {
  utl::error FLW 74 "the SPEF copy renames [llength $renamed] nets, the database [llength $clashes]"
}
puts "[llength $clashes] nets named like an instance renamed"
# Each corner reads the parasitics for itself: read once, they served the
# slow corner only, and the fast corner's slew and hold read differently
# from sign-off's (run7: ten pins over the slew limit at FF that the flow
# did not see).
utl::redirectStringBegin
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/routed.spef
}
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[regexp -line {^\[WARNING.*$} $log line]} {
  utl::error FLW 75 "parasitics not read in full: $line"
}

# The port budgets count from the mean register arrival, which the SDC
# measures when it is read, so it is read again on the routed wires (run7:
# read before them, the budgets left reference A's and B's ingest inputs
# 6 to 9 ps better than sign-off found them).
read_constraints

proc slacks {} {
  return [format "setup SS %.1f, hold SS %.1f, hold FF %.1f" [sta::worst_slack -max -corner SS] \
    [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]
}
set before [slacks]
puts "before: $before"

# Hold misses by endpoint, the worst over both corners
# Hold is repaired to a margin, because a block's hold reads a few
# picoseconds worse in the chip's flat timing than alone.
set margin_ps 6
proc hold_misses {} {
  set misses {}
  foreach corner {SS FF} {
    set file $::stage_dir/hold_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::margin_ps -format end > $file
    set in [open $file]
    while {[gets $in line] >= 0} {
      if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((VIOLATED|MET)\)} $line -> pin slack]} {
        if {![dict exists $misses $pin $corner] || $slack < [dict get $misses $pin $corner]} {
          dict set misses $pin $corner $slack
        }
      }
    }
    close $in
  }
  return $misses
}

# Delay chains
# The tree builder's repair leaves endpoints whose capture clock arrives far
# later than their launch, most of them scan inputs. Each gets a chain of
# delay cells at its pin, long enough at both corners, where the endpoint's
# setup slack at SS can pay for it; the others are listed. The cells are made
# in the database and legalized once at the end, because insert_buffer
# legalized after each of the first cells that it placed here. A miss of a
# few picoseconds on a path with less setup slack than one delay cell costs
# gets a small buffer instead (run5: 11 port registers of an ingest, -4.7 ps
# at FF with 42 to 47 ps of setup slack).
# A net that gains a delay cell loses its extracted parasitics until it is
# routed again, so the setup slack read here misses that net's wire. Each
# chain keeps $setup_guard_ps of setup slack for it (run5: sign-off read the
# ingest paths up to 18 ps short, where 12 to 17 ps were expected to remain).
set setup_guard_ps 30
set delay_cells [list \
  [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] {SS 60 FF 30} \
  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] {SS 30 FF 10}]
remove_fillers
global_route -start_incremental
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Electrical repair
# Slew, capacitance and fanout against the routed parasitics. The margins
# keep the repaired nets clear of the limits after they are routed again,
# since a net that the repair makes has no parasitics until then (run7, at
# a margin of 10%: a new buffer with 77 loads whose far pins came to
# 0.3235 ns at FF).
repair_design -slew_margin 20 -cap_margin 20

# The repair left one slew miss in run6 and run7 (0.333 ns at SS), on a
# scan hop whose SDFHx1 also drives an inverter 121 um away. A driver of a
# pin still over a limit takes the strongest cell of its family and flavour.
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_before.rpt
set in [open $stage_dir/electrical_before.rpt]
set upsized {}
while {[gets $in line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 77 "electrical report names no pin $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> family size fast flavour]} continue
  set strongest NULL
  foreach candidate {16 12 10 8 6 5 4 3 2} {
    set master [[ord::get_db] findMaster ${family}x${candidate}${fast}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} {
      set strongest $master
      break
    }
  }
  if {$strongest ne "NULL" && [$strongest getName] ne [[$inst getMaster] getName]} {
    puts "[$inst getName]: [[$inst getMaster] getName] to [$strongest getName] for $name"
    $inst swapMaster $strongest
    lappend upsized [$inst getName]
  }
}
close $in
puts "after electrical repair: [slacks], [llength $upsized] drivers upsized"

# Free register clocks
# The tree builder hangs the few registers without a clock gate on a subtree
# of their own, balanced against the gated ones by a chain of delay buffers.
# Its leaves in the middle of the block hang on one repeater net about 150 um
# long, so that the fifteen registers on them (the run and reset registers of
# the control, the ingests and the stores) came 45 to 71 ps after the mean at
# SS on run6's routed wires, against a window of 44.5 ps for port registers,
# and u_control.run_reg's paths to the solver's gate enables missed setup by
# 23 ps. Run6's ECO moved the reset registers onto that long net itself,
# whose added wire made them and everything below it later still.
# Here each group of such registers within $cluster_span_um gets a leaf buffer
# of its own, tapped off the tree where the clock gates take their clock: a
# gated register's clock is a leaf buffer and a gate delay below that level,
# and a buffer of the tree's leaf size stands in for the gate. The buffer
# stands at the tap, so that the tap net gains one pin and the buffer drives
# the wire to its registers. The tap is the gate clock pin within
# $tap_reach_um whose arrival, with the buffer's delay measured on the first
# tap tried, lies nearest the mean at SS and FF. A leaf buffer or repeater
# left without loads is removed.
set clock_window_ps 25
set cluster_span_um 30
set tap_reach_um 30
set tap_candidates 12
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

proc register_means {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set means {}
  foreach corner {SS FF} {
    set sum 0.0
    dict for {pin arrivals} $latencies {
      set sum [expr {$sum + [dict get $arrivals $corner]}]
    }
    dict set means $corner [expr {$sum / [dict size $latencies]}]
  }
  return [list $latencies $means]
}
lassign [register_means] latencies means

proc mean_error {arrivals} {
  set error 0.0
  foreach corner {SS FF} {
    set error [expr {max($error, abs([dict get $arrivals $corner] - [dict get $::means $corner]) * 1e12)}]
  }
  return $error
}

# The timer's names carry no escapes before brackets, and a name with
# brackets is no pattern for get_pins.
proc timer_pin {inst port} {
  set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/$port"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 76 "no timer pin [$inst getName]/$port"
  }
  return $pin
}

# The arrivals are read off the timing graph, so it is brought up to date
# first, as the port budgets' own measurement does.
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
}

proc group_arrival {group} {
  set sum {SS 0.0 FF 0.0}
  foreach sink $group {
    set arrivals [pin_arrival [lindex $sink 0]]
    foreach corner {SS FF} {
      dict set sum $corner [expr {[dict get $sum $corner] + [dict get $arrivals $corner] / [llength $group]}]
    }
  }
  return $sum
}

# Groups of at most $size sinks {iterm x y}, each within $span of half
# perimeter, taken in order of y
proc near_groups {sinks size span} {
  set groups {}
  foreach sink [lsort -integer -index 2 $sinks] {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set members [concat [lindex $groups $index] [list $sink]]
      set xs [lmap member $members {lindex $member 1}]
      set ys [lmap member $members {lindex $member 2}]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $members] <= $size && $extent <= $span} {
        lset groups $index $members
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }
  return $groups
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set out [open $stage_dir/port_clocks.txt w]
puts $out [format "mean SS %.1f ps, FF %.1f ps, %d registers" [expr {[dict get $means SS] * 1e12}] \
  [expr {[dict get $means FF] * 1e12}] [dict size $latencies]]

# Late registers without a gate, by leaf net
set late {}
dict for {pin arrivals} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set error [mean_error $arrivals]
  if {$error <= $clock_window_ps} continue
  lappend late [list $iterm {*}[iterm_xy $iterm]]
  puts $out [format "%s on %s off the mean by %.1f ps (SS %+.1f, FF %+.1f)" [[$iterm getInst] getName] \
    [[$iterm getNet] getName] $error [expr {([dict get $arrivals SS] - [dict get $means SS]) * 1e12}] \
    [expr {([dict get $arrivals FF] - [dict get $means FF]) * 1e12}]]
}

# Taps: the clock pins of the gates, whose nets carry the free clock
set taps {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend taps [list $iterm {*}[iterm_xy $iterm]]
    }
  }
}

set rewired {}
set emptied {}
set buffers 0
set groups [near_groups $late 8 [expr {round($cluster_span_um * $dbu)}]]
foreach group $groups {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
  set near {}
  foreach tap $taps {
    lassign $tap iterm tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance <= $tap_reach_um * $dbu} {
      lappend near [list $iterm $distance]
    }
  }
  set near [lrange [lsort -integer -index 1 $near] 0 [expr {$tap_candidates - 1}]]
  set names [lmap sink $group {[[lindex $sink 0] getInst] getName}]
  if {![llength $near]} {
    puts $out "[join $names {, }]: no gate clock pin within $tap_reach_um um, left"
    continue
  }

  set buffer [odb::dbInst_create $block $leaf_master eco_clock_$buffers]
  set net [odb::dbNet_create $block eco_clock_net_$buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    set old [$iterm getNet]
    dict set rewired [$old getName] $old
    dict set emptied [$old getName] $old
    $iterm disconnect
    $iterm connect $net
  }
  incr buffers

  # The buffer's delay, with its wire to the registers, from the nearest tap
  set first [lindex $near 0 0]
  [$buffer findITerm A] connect [$first getNet]
  $buffer setLocation {*}[iterm_xy $first]
  $buffer setPlacementStatus PLACED
  set tap_arrival [pin_arrival $first]
  set arrival [group_arrival $group]
  set delay {}
  foreach corner {SS FF} {
    dict set delay $corner [expr {[dict get $arrival $corner] - [dict get $tap_arrival $corner]}]
  }

  set best $first
  set best_error Inf
  foreach candidate $near {
    set iterm [lindex $candidate 0]
    set expected {}
    set tap_arrival [pin_arrival $iterm]
    foreach corner {SS FF} {
      dict set expected $corner [expr {[dict get $tap_arrival $corner] + [dict get $delay $corner]}]
    }
    set error [mean_error $expected]
    if {$error < $best_error} {
      set best $iterm
      set best_error $error
    }
  }
  if {$best ne $first} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$best getNet]
    $buffer setLocation {*}[iterm_xy $best]
  }
  dict set rewired [[$best getNet] getName] [$best getNet]
  set arrival [group_arrival $group]
  puts $out [format "%s: eco_clock_%d at the clock pin of %s, buffer delay SS %.1f FF %.1f ps, expected %.1f ps off the mean, timed SS %+.1f FF %+.1f" \
    [join $names {, }] [expr {$buffers - 1}] [[$best getInst] getName] [expr {[dict get $delay SS] * 1e12}] \
    [expr {[dict get $delay FF] * 1e12}] $best_error [expr {([dict get $arrival SS] - [dict get $means SS]) * 1e12}] \
    [expr {([dict get $arrival FF] - [dict get $means FF]) * 1e12}]]
}

# Clock buffers left without loads
set removed {}
while {[dict size $emptied]} {
  set next {}
  dict for {name net} $emptied {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset rewired $name
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      dict set rewired [$input getName] $input
      dict set next [$input getName] $input
    }
  }
  set emptied $next
}
puts $out "$buffers leaf buffers added; removed without loads: [join $removed {, }]"
close $out
puts "after free register clocks: [slacks]"

# Setup
# Sizes and flavours only, so that no new net appears on the critical paths.
# The margin covers the wire of the nets that this stage changes, which the
# timer sees only once they are routed again (run7: two endpoints 1.3 and
# 2.4 ps short after the reroute, behind a new slew repair buffer and an
# ingest input wire, with 5 ps here).
# A pin swap or a removed buffer leaves a net whose routed parasitics no
# longer name its pins, and the timer then sees no wire on it: in run6 four
# swaps took reference A's ingest from -17.6 to +5.1 ps here, and sign-off
# read -15 ps after routing.
set setup_margin_ps 15
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -repair_tns 100
puts "after setup repair: [slacks]"

# Input path capture clocks
# An input's budget counts from the mean register arrival, and the capture
# register's clock, early-derated, costs 5% of its insertion delay (CR2 in
# the design review). Run6 left reference A's ingest with input paths 15 to
# 18 ps short at SS, whose wires from the north pins sizing cannot shorten.
# A clock gate whose registers end such paths, or paths within
# $skew_guard_ps of missing, gets the shortest chain of one or two buffers
# ahead of its clock pin with which the paths that its registers and enable
# launch and end keep $skew_guard_ps of setup, or else the one that leaves
# them the most, while the registers stay within $skew_window_ps of the mean at
# SS and FF. The window leaves room below sign-off's 44.5 ps for the new
# nets' wire, which the timer sees only after routing (run7: 26.7 ps here,
# 28.5 ps on the final extraction). In run8 a window of 30 ps turned away
# six gates at 30.1 to 34.9 ps, and one buffer left reference A's offset
# registers at -3.7 ps where two went past the window. In run9, at 36 ps
# with four chains, the best for them left -1.1 ps at 30.6 ps off the mean,
# so the list now has steps of a few picoseconds between one buffer and
# two.
set skew_window_ps 38
set skew_guard_ps 10
set skew_gates {}
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $skew_guard_ps] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin [[$path_end vertex] pin]]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL"} continue
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set gate [[$driver getInst] getName]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $skew_gates $gate] || $slack < [dict get $skew_gates $gate]} {
    dict set skew_gates $gate $slack
  }
}

# Worst setup slack in ps over a gate's enable, its registers' data inputs
# and outputs, and the failing endpoints; the worst arrival error of its
# registers
proc gate_state {gate} {
  set worst Inf
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lappend sinks [list $iterm]
    set inst [$iterm getInst]
    foreach name {D Q QN} {
      if {[$inst findITerm $name] eq "NULL"} continue
      set slack [get_property [timer_pin $inst $name] slack_max]
      if {$slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  set slack [get_property [timer_pin $gate ENA] slack_max]
  if {$slack ne "INF"} {
    set worst [expr {min($worst, $slack)}]
  }
  set error 0.0
  foreach sink $sinks {
    set error [expr {max($error, [mean_error [pin_arrival [lindex $sink 0]]])}]
  }
  return [list $worst $error]
}

proc insert_chain {gate masters} {
  set pin [$gate findITerm CLK]
  set cells {}
  foreach master $masters {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco_skew_$::skewed]
    set net [odb::dbNet_create [ord::get_db_block] eco_skew_net_$::skewed]
    $net setSigType CLOCK
    incr ::skewed
    [$cell findITerm A] connect [$pin getNet]
    [$cell findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  return $cells
}

proc remove_chain {gate cells} {
  set pin [$gate findITerm CLK]
  set source [[[lindex $cells 0] findITerm A] getNet]
  $pin disconnect
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  $pin connect $source
}

# Chains in order of delay
set skew_chains {
  {BUFx4_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_R}
  {BUFx4_ASAP7_75t_R}
  {HB2xp67_ASAP7_75t_L}
  {HB2xp67_ASAP7_75t_R}
  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R}
}
set skewed 0
set out [open $stage_dir/input_clocks.txt w]
dict for {name slack} $skew_gates {
  set gate [$block findInst $name]
  set source [[$gate findITerm CLK] getNet]
  lassign [gate_state $gate] before_worst before_error
  set best {}
  set best_worst $before_worst
  foreach chain $skew_chains {
    set cells [insert_chain $gate $chain]
    lassign [gate_state $gate] worst error
    remove_chain $gate $cells
    puts $out [format "%s: %s, worst setup %.1f ps (before %.1f), registers within %.1f ps of the mean (before %.1f)" \
      $name [join $chain +] $worst $before_worst $error $before_error]
    if {$error > $skew_window_ps || $worst <= $best_worst} continue
    set best $chain
    set best_worst $worst
    if {$worst >= $skew_guard_ps} break
  }
  if {[llength $best]} {
    insert_chain $gate $best
    dict set rewired [$source getName] $source
    puts $out "$name: [join $best +] kept"
  } else {
    puts $out "$name: none kept"
  }
}
close $out
puts "after input path capture clocks: [slacks]"

# Where the endpoint's own setup slack cannot pay for the delay, the cells go
# on an earlier input pin of the worst hold path, so that the long paths into
# the endpoint keep their slack (run5: the ingest window registers, whose
# short path from s_refa_tuser missed hold at FF while their long path had
# 42 ps of setup slack at SS).
proc hold_path_inputs {pin corners} {
  set worst [lindex [lsort -real -stride 2 -index 1 $corners] 0]
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -corner $worst -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return {}
  }
  set inputs {}
  foreach step [lrange [[$path_end path] pins] 1 end] {
    set cell [[$step instance] liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} break
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [$cell name]]} break
    if {[get_property $step direction] eq "input"} {
      lappend inputs $step
    }
  }
  return $inputs
}

set index 0
set upstream 0
set unfixed {}
for {set round 0} {$round < 3} {incr round} {
  set misses [hold_misses]
  if {![dict size $misses]} break
  puts "round $round: [dict size $misses] hold endpoints"
  dict for {name corners} $misses {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      dict set unfixed $name $corners
      continue
    }
    set delay_master NULL
    foreach candidate [concat $pin [hold_path_inputs $pin $corners]] {
      set setup [get_property $candidate slack_max]
      foreach {master delay_ps} $delay_cells {
        set count 1
        dict for {corner slack} $corners {
          set count [expr {max($count, int(ceil((-$slack + $margin_ps) / [dict get $delay_ps $corner])))}]
        }
        if {$setup eq "INF" || $setup >= [dict get $delay_ps SS] * $count + $setup_guard_ps} {
          set delay_master $master
          break
        }
      }
      if {$delay_master ne "NULL"} break
    }
    if {$delay_master eq "NULL"} {
      dict set unfixed $name $corners
      continue
    }
    if {$candidate ne $pin} {
      incr upstream
    }

    # The chain stands at the pin itself: an SRAM's origin lies up to 84 um
    # from its data pins, and chains placed there cost 340 ps of setup (run5).
    set iterm [sta::sta_to_db_pin $candidate]
    lassign [$iterm getAvgXY] found x y
    set location [expr {$found ? [list $x $y] : [[$iterm getInst] getLocation]}]
    for {set step 0} {$step < $count} {incr step} {
      set source [$iterm getNet]
      set cell [odb::dbInst_create $block $delay_master eco_hold_$index]
      set net [odb::dbNet_create $block eco_hold_net_$index]
      [$cell findITerm A] connect $source
      [$cell findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $cell setLocation {*}$location
      $cell setPlacementStatus PLACED
      incr index
    }
  }
}
puts "$index delay cells, $upstream chains ahead of their endpoint"
set unfixed [hold_misses]
set out [open $stage_dir/unfixed_hold.txt w]
dict for {name corners} $unfixed {
  puts $out "$name $corners"
}
close $out

# Legalization
# Only new and resized cells move: the rest is locked around the
# legalization. A resized cell that stayed locked overlapped its neighbour
# (run6: four cells after the electrical repair).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [concat [dict values $touched] [dict values $rewired]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[expr {[dict size $touched] + [dict size $rewired]}] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Route and fill
# The router can stop on a pin with no access point inside a routing window,
# on a net that the ECO did not touch (DRT-1231: after 65 minutes in run4;
# twice in run11, on scan inputs of ingest registers, in the third
# routing pass about 52 minutes into each attempt). Removing the named
# net's wires let the next attempt stop on another pin in run11, so a stop
# takes every signal wire instead, and the router starts once more from the
# guides alone, as the routing stage does (83 minutes in run11). Pin access
# in the ECO can differ from the routing stage's for cells that the ECO did
# not change, and an old wire can then meet its pin away from every access
# point; this cause is not confirmed.
for {set attempt 0} {$attempt < 2} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -save_guide_updates -verbose 1} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {!$failed} {
    break
  }
  set pins [concat [regexp -all -inline {Pin (\S+) does not have access point} $log] \
    [regexp -all -inline {No access point for (\S+) \(} $log]]
  if {![llength $pins] || $attempt > 0} {
    utl::error FLW 71 "detailed_route failed: $message"
  }
  foreach {match pin} $pins {
    puts "detailed_route stopped on $pin"
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "every signal wire removed ($count nets)"
}
if {$failed} {
  utl::error FLW 72 "detailed_route failed after $attempt attempts"
}
set fillers {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
write_db $stage_dir/dce.odb

set out [open $stage_dir/report.txt w]
puts $out "before $before"
puts $out "delay_cells $index"
puts $out "chains_ahead_of_endpoint $upstream"
puts $out "unfixed_hold_endpoints [dict size $unfixed]"
close $out
