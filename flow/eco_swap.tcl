# Setup repair of dce on the ECO's routed and extracted wires, by flavour swaps only
#
# The ECO judges its repairs before it routes them, and a net that its
# electrical repair splits has no parasitics until it is routed. In run12 the
# repair put a BUFx2 (LVT) on reference B's tuser input wire, which drove
# 30 fF of wire once routed: the final stage read setup -4.5 ps at SS where the
# ECO had read +7.3 ps. This stage reads the ECO's database, extracts it as
# the final stage does, and moves cells on the paths below the margin to a
# faster flavour (RVT to LVT, LVT to SLVT). The kit's flavours share their
# size, pins and metal, which is checked for each pair before use, so no wire
# changes and the extraction stays valid. A swap that would take a pin's hold
# slack below the margin (or below its own slack before, where that is lower)
# is undone. Clock cells keep their flavour, for the reason the leakage
# recovery gives (a gate clone's flavour moves its registers' clock).
source [file dirname [info script]]/common.tcl
open_stage eco_swap eco
set ::clock_tree_built 1
read_constraints
set_cell_limits

set block [ord::get_db_block]

# Margins in ps
set setup_margin_ps 3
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
foreach corner {SS FF} {
  utl::redirectStringBegin
  read_spef -corner $corner $stage_dir/extracted.spef
  set spef_log [utl::redirectStringEnd]
  puts -nonewline $spef_log
  if {[regexp -line {^\[WARNING.*$} $spef_log line]} {
    utl::error FLW 91 "parasitics not read in full at $corner: $line"
  }
}
read_constraints

# Worst slack at a corner, ps, from the worst path itself
proc worst {path_delay corner} {
  set path_end [lindex [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    utl::error FLW 94 "no $path_delay path at $corner"
  }
  return [expr {[$path_end slack] * 1e12}]
}
proc summary {} {
  format "setup SS %.1f FF %.1f, hold SS %.1f FF %.1f" \
    [worst max SS] [worst max FF] [worst min SS] [worst min FF]
}
set out [open $stage_dir/swaps.txt w]
proc note {text} {
  puts $::out $text
  flush $::out
  puts $text
}
note "before: [summary]"
set hold_before_ss [worst min SS]
set hold_before_ff [worst min FF]

# Clock network, traced from the clock sources up to the registers' and
# macros' clock pins; these cells keep their flavour.
set clock_cells {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
set traced {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $traced [$net getName]]} continue
  dict set traced [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [$master getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
note "clock network: [dict size $traced] nets, [dict size $clock_cells] cells kept"

# Faster twin of a master with the same abstract
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shapes [lsort $obstructions]
  return $shapes
}
set faster {R L L SL}
set twins {}
proc faster_twin {name} {
  if {[dict exists $::twins $name]} {
    return [dict get $::twins $name]
  }
  set twin NULL
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    set candidate [[ord::get_db] findMaster $stem[dict get $::faster $flavour]]
    if {$candidate ne "NULL" && [master_shapes [[ord::get_db] findMaster $name]] eq [master_shapes $candidate]} {
      set twin $candidate
    }
  }
  dict set ::twins $name $twin
  return $twin
}

# Worst hold slack over the output pins of a cell at either corner, ps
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
# Each round takes the worst path to every endpoint below the margin at SS
# and moves each of its cells one flavour faster, the slowest stage first,
# keeping a swap only where the cell's hold slack stays at or above the
# margin, or at its own slack before where that was lower.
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
      if {[faster_twin $master] eq "NULL"} continue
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
    $inst swapMaster [faster_twin [$old getName]]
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
note "after: [summary]"
foreach {name master} $swaps {
  puts $out "swap $name $master"
}
close $out

set hold_after_ss [worst min SS]
set hold_after_ff [worst min FF]
if {$hold_after_ss < min($hold_margin_ps, $hold_before_ss) - 0.01 || $hold_after_ff < min($hold_margin_ps, $hold_before_ff) - 0.01} {
  utl::error FLW 92 "hold fell below its margin after the swaps"
}

# Stage report
# The timer's worst-slack figure read wrong after the swaps in this session
# (-1,248 ps at SS in a trial where the final stage, on the same database,
# read +7.9 ps), so the report takes its figures from the worst paths, and
# the final stage times the result afresh.
set report [open $stage_dir/report.txt w]
puts $report "stage eco_swap"
puts $report [format "runtime_s %d" [expr {[clock seconds] - $::stage_start}]]
puts $report [format "swaps %d" [expr {[llength $swaps] / 2}]]
puts $report [format "undone_for_hold %d" $undone]
foreach corner {SS FF} {
  puts $report [format "setup_wns_%s_ps %.1f" $corner [worst max $corner]]
  puts $report [format "hold_wns_%s_ps %.1f" $corner [worst min $corner]]
}
close $report
apply {{file stage_dir} {source $file; vt_mix $stage_dir/vt_mix.txt}} $flow_dir/../scripts/vt_mix.tcl $stage_dir
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $stage_dir/setup_paths.rpt

# The swaps on the ECO's database as written, with the router's patches
set copy [odb::dbDatabase_create]
odb::read_db $copy $build/eco/dce.odb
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
