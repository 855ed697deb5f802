# Clock tree of dce, then setup and hold repair at both corners
source [file dirname [info script]]/common.tcl
open_stage cts scan
read_constraints
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# Clock gates
proc split_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc gated_by_gate {gate} {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

proc drives_macro {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Nested gates
# A gate clocked by another gate's output adds a second gate delay that the
# tree cannot balance. It takes the free clock instead, with the AND of both
# enables, which gives its registers the same edges: a gate passes an edge
# when the enable latched while the clock was low is high, so two gates in a
# row pass it when both enables are. The test enable is common to both. A
# gate in front of an SRAM stays behind its gate: the equivalence check
# compares the gate's own latch and the macro's clock input, which differ
# where the inner enable does not imply the outer one (run4).
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set merged 0
for {set pass 0} {$pass < 8} {incr pass} {
  set nested {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [gated_by_gate $inst] && ![drives_macro $inst]} {
      set outer [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
      if {![gated_by_gate $outer]} {
        lappend nested [list $inst $outer]
      }
    }
  }
  if {![llength $nested]} break
  foreach pair $nested {
    lassign $pair inst outer
    set name "[$inst getName]_enable"
    set gate [odb::dbInst_create $block $and_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$gate findITerm A] connect [[$outer findITerm ENA] getNet]
    [$gate findITerm B] connect [[$inst findITerm ENA] getNet]
    [$gate findITerm Y] connect $net
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $net
    set clock [[$outer findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $clock
    $gate setLocation {*}[$inst getLocation]
    $gate setPlacementStatus PLACED
    incr merged
  }
}
puts "$merged nested clock gates moved to the free clock"

# Clock gate cloning
# A gate that drives a large bank sits at the top of a deep subtree, and its
# enable, launched from registers at the leaves, loses that subtree's whole
# insertion delay. Each gate is cloned for every group of at most
# $gate_fanout sinks within $gate_span_um of half perimeter, grouped by place,
# so that the clones stand at the leaves of one balanced tree. In run4 the
# groups had no span limit, and an ICGx2 with scattered sinks gave clock
# slews of up to 275 ps at TT against the limit of 60. Every gate then moves
# to the middle of its sinks' pins, the SRAM gates to the macro's clock pin:
# left where placement put them, single groups stood up to 35 um from their
# registers and the SRAM gates up to 138 um from the macro (run5 trial).
set gate_fanout 16
set gate_span_um 30
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} continue
  $gate swapMaster $gate_master
  set span [expr {round($gate_span_um * [$block getDbUnitsPerMicron])}]
  set groups [split_groups $sinks $gate_fanout $span]
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [gate_sinks $inst]] > $gate_fanout} {
    utl::error FLW 61 "[$inst getName] still drives [llength [gate_sinks $inst]] sinks"
  }
}
puts "$clones clock gate clones"

# The enables now reach many more gates.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# SRAM gates
# A gate that drives an SRAM sees the macro's 25 fF clock pin, which the
# smallest gate drives with a slew of nearly 500 ps at SS.
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $macro_gate_master
    }
  }
}

# Tree
# One tree is built from the port to the gates, the SRAMs' gates and the free
# registers, all as sinks at one level. Each gate drives its group directly,
# so no tree is built behind it and every gated register is one gate delay
# after the free ones. The tree builder's dummy loads stop it here (CTS-0118,
# no physical master), so it goes without.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets core_clk \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
estimate_parasitics -placement
detailed_placement

# Scan chains by clock group
# The scan stage stitched the chains by place, before there was a tree, so
# neighbours in a chain sat on different leaves and most of the tree stage's
# hold buffers went on scan inputs (run5: 11,969). The chains are cut again
# here from one order in which the flops of each leaf net follow each other:
# leaves in 16 columns of equal flop count, down the west half of a column
# and up the east half, and nearest neighbour within a leaf. Each chain keeps
# its scan input net and its output buffer.
set scan_chains 16
set scan_no_last {*.reset_reg}
set old_chains [lrepeat $scan_chains {}]
set in [open $build/scan/chains.txt]
while {[gets $in line] >= 0} {
  set gap [string first " " $line]
  set chain [string range $line 0 [expr {$gap - 1}]]
  lset old_chains $chain [concat [lindex $old_chains $chain] [list [string range $line [expr {$gap + 1}] end]]]
}
close $in
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [$block findInst [lindex $old_chains $chain 0]]
  if {$first eq "NULL"} {
    utl::error FLW 62 "chain $chain: no flop [lindex $old_chains $chain 0]"
  }
  lappend heads [[$first findITerm SI] getNet]
}

set leaves {}
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    incr count
  }
}
set groups {}
dict for {leaf flops} $leaves {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / double([llength $flops])}]
  lappend groups [list $flops $x $y]
}
set groups [lsort -real -index 1 $groups]

proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    lassign [lrange $flop 1 2] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

set order {}
set column {}
set column_flops 0
set x 0
set y [[$block getCoreArea] yMax]
foreach group $groups {
  lappend column $group
  incr column_flops [llength [lindex $group 0]]
  if {$column_flops < $count / $scan_chains && $group ne [lindex $groups end]} continue
  set half [expr {[llength $column] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set up [lsort -real -index 2 [lrange $column $half end]]
  foreach group [concat $down $up] {
    set flops [nearest_order [lindex $group 0] $x $y]
    lappend order {*}$flops
    lassign [[lindex $flops end] getLocation] x y
  }
  set column {}
  set column_flops 0
}
if {[llength $order] != $count} {
  utl::error FLW 63 "chain order holds [llength $order] of $count flops"
}

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set members [lrange $order $first [expr {$first + $size - 1}]]
  incr first $size
  if {[string match $scan_no_last [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }
  lappend chains $members
}

# Restitching
foreach inst $order {
  [$inst findITerm SI] disconnect
}
set listing [open $stage_dir/chains.txt w]
set chain 0
foreach members $chains {
  set previous [lindex $heads $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    puts $listing "$chain [$inst getName]"
  }
  set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
  $tail disconnect
  $tail connect $previous
  incr chain
}
close $listing

# Buffers that the scan stage put on the old chain nets now drive nothing.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
set breaks 0
foreach members $chains {
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr breaks
    }
    set previous $leaf
  }
}
puts "chains restitched by clock group: $breaks leaf changes along the chains, $removed dead buffers removed"
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Port budgets after the tree
# The SDC measures the mean register arrival once the tree is built, so it is
# read again and the port delays follow the real latency.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -scenes SS > $stage_dir/skew.rpt
report_clock_skew -hold -scenes FF >> $stage_dir/skew.rpt
report_clock_latency -scenes SS > $stage_dir/latency.rpt

# Repair
set setup_margin_ps 5
set hold_margin_ps 10
repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
  -repair_tns 100 -max_buffer_percent 30
estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
estimate_parasitics -placement

check_supplies 1
report_stage cts
write_db $stage_dir/dce.odb
