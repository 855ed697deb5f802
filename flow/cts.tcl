# Clock tree of dce, then setup and hold repair at both corners
source [file dirname [info script]]/common.tcl
source $flow_dir/eco_common.tcl
open_stage cts scan
read_constraints
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers
# Clock nets above the leaves are routed on M6 and M7, so the tree's wires
# are estimated on M6 here rather than on the flow's M5.
set_wire_rc -clock -layer M6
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

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc mean_xy {points} {
  set count [llength $points]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point end-1}]] / double($count))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point end}]] / double($count))}]
  return [list $x $y]
}

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [list $iterm {*}[iterm_xy $iterm]]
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
# where the inner enable does not imply the outer one.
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
# so that every clone drives its group directly at the leaves of the tree.
# The span keeps an ICGx4's clock slew within the limit at TT. Every clone
# then moves to the middle of its sinks' pins, which puts an SRAM's gate at
# the macro's clock pin.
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

# Clock sinks
# After cloning, the port net drives every clock gate, the SRAM gates and the
# free registers. These are the sinks that the regions share out.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks [list $iterm {*}[iterm_xy $iterm]]
}
puts "[llength $sinks] clock sinks on the port net"

# Trunk
# The trunk runs down the logic column at the sinks' mean x and splits as a
# balanced binary tree along y into 2^region_levels regions of equal height.
# Every region driver sits at the middle of its band with the same buffers
# and the same length of trunk wire above it, so the regions differ only in
# their local trees. The trunk nets are routed at double spacing on M6 and
# M7, the layers that the flow gives to clock nets above the leaves, double
# width on M7 and triple width on M6, since the kit's rules bar an M6 wire
# whose width is an even multiple of the minimum (M6.W.3).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_levels 3
set regions [expr {1 << $region_levels}]
set region_height [expr {double([$core dy]) / $regions}]
lassign [mean_xy $sinks] trunk_x
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set region_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
create_ndr -name clock_trunk -width {M6 *3 M7 *2} -spacing {M6:M7 *2}

proc place_clock_buffer {name master x y input} {
  global block core site_width row_height
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The pin buffer stands inside the core below the pin, and the root at the
# middle of the core's height.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_buffer [place_clock_buffer clock_trunk_pin $trunk_master $pin_x [expr {[$core yMax] - 2 * $row_height}] $port_net]
set root [place_clock_buffer clock_trunk_root $trunk_master $trunk_x [expr {[$core yMin] + [$core dy] / 2}] \
  [[$pin_buffer findITerm Y] getNet]]
set trunk_cells [list $pin_buffer $root]
set level_cells [list $root]
for {set level 1} {$level <= $region_levels} {incr level} {
  set offset [expr {double([$core dy]) / (2 << $level)}]
  set next {}
  foreach parent $level_cells {
    set parent_y [lindex [$parent getLocation] 1]
    foreach side {-1 1} {
      set y [expr {round($parent_y + $side * $offset)}]
      set index [llength $next]
      if {$level == $region_levels} {
        lappend next [place_clock_buffer clock_region_$index $region_master $trunk_x $y [[$parent findITerm Y] getNet]]
      } else {
        lappend next [place_clock_buffer clock_trunk_${level}_$index $trunk_master $trunk_x $y [[$parent findITerm Y] getNet]]
      }
    }
  }
  lappend trunk_cells {*}$next
  set level_cells $next
}
set region_cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $level_cells]
foreach inst $trunk_cells {
  if {[string match clock_region_* [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
puts [format "trunk at x %.2f um: %d buffers, %d regions of %.2f um" [expr {double($trunk_x) / $dbu}] \
  [expr {[llength $trunk_cells] - $regions}] $regions [expr {$region_height / $dbu}]]

# Ingest late branches
# The reference ingests capture input paths whose budget counts from the mean
# register arrival. Each ingest's registers take the clock on a late branch
# of their own, a sibling of the region driver nearest them followed by one
# delay stage, so that they capture later within the port window. The
# stage's cell is chosen below, once the local trees are built.
set late_groups {u_ingest_refa.* u_ingest_refb.*}
set late_sinks [lrepeat [llength $late_groups] {}]
set region_sinks [lrepeat $regions {}]
foreach sink $sinks {
  set name [[[lindex $sink 0] getInst] getName]
  set group -1
  foreach pattern $late_groups {
    if {[string match $pattern $name]} {
      set group [lsearch -exact $late_groups $pattern]
    }
  }
  if {$group >= 0} {
    lset late_sinks $group [concat [lindex $late_sinks $group] [list $sink]]
    continue
  }
  set region [expr {min(max(int(([lindex $sink 2] - [$core yMin]) / $region_height), 0), $regions - 1)}]
  lset region_sinks $region [concat [lindex $region_sinks $region] [list $sink]]
}
set late_stages {}
set late_regions {}
for {set group 0} {$group < [llength $late_groups]} {incr group} {
  lassign [mean_xy [lindex $late_sinks $group]] x y
  set region [expr {min(max(int(($y - [$core yMin]) / $region_height), 0), $regions - 1)}]
  set tap [lindex $region_cells $region]
  set driver [place_clock_buffer clock_late_${group}_0 $region_master $trunk_x [lindex [$tap getLocation] 1] \
    [[$tap findITerm A] getNet]]
  set stage [place_clock_buffer clock_late_${group}_1 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $x $y \
    [[$driver findITerm Y] getNet]]
  lappend trunk_cells $driver $stage
  lappend late_stages $stage
  lappend late_regions $region
}

# Sinks onto the region nets
set tree_nets {}
proc move_sinks {group net} {
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}
for {set region 0} {$region < $regions} {incr region} {
  set net [[[lindex $region_cells $region] findITerm Y] getNet]
  move_sinks [lindex $region_sinks $region] $net
  lappend tree_nets [$net getName]
}
foreach stage $late_stages group $late_sinks {
  set net [[$stage findITerm Y] getNet]
  move_sinks $group $net
  lappend tree_nets [$net getName]
}
puts "sinks by region from the south: [join [lmap group $region_sinks {llength $group}] {, }]"
puts "late branches: [join [lmap group $late_sinks region $late_regions {format {%d sinks off region %d} [llength $group] $region}] {, }]"
if {[llength [$port_net getITerms]] != 1} {
  utl::error FLW 64 "the port net still drives [expr {[llength [$port_net getITerms]] - 1}] sinks"
}

# Region trees
# The tree builder treats a clock gate's clock pin like a macro's, so gates
# and free registers are clustered alike, up to $leaf_sinks within
# $leaf_span_um on one leaf buffer, which keeps the local trees shallow.
# The tree builder builds each region's local tree and each late branch's
# from their driver's net alone. The trunk nets are kept from every repair,
# which reads their wire at the placement estimate's clock layer, far more
# resistive than the double-width M7 that they are routed on.
# Each gate drives its group directly, so no tree is built behind it. The
# tree builder's dummy loads stop it on this kit (CTS-0118, no physical
# master).
estimate_parasitics -placement
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_sinks 16
set leaf_span_um 30
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_span_um \
  -macro_clustering_size $leaf_sinks -macro_clustering_max_diameter $leaf_span_um -dont_use_dummy_load
estimate_parasitics -placement
detailed_placement

# Gates at the leaf level
# The tree builder can hang a gate's clock pin on a buffer above the leaves
# of its tree, where the gate's registers take the clock a whole stage
# early. Each such pin moves to the nearest buffer of the same tree that
# drives gates at the deepest level. A buffer left without loads goes.
# {pin depth}: each sink pin below the net, with the number of tree buffers
# above it.
proc tree_pins {net depth} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
      lappend pins {*}[tree_pins [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend pins [list $iterm $depth]
    }
  }
  return $pins
}

proc remove_unloaded_buffer {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set moved_gates 0
foreach name $tree_nets {
  set gate_pins {}
  foreach pin [tree_pins [$block findNet $name] 0] {
    if {[string match ICG* [[[[lindex $pin 0] getInst] getMaster] getName]]} {
      lappend gate_pins $pin
    }
  }
  if {![llength $gate_pins]} continue
  set deepest [tcl::mathfunc::max {*}[lmap pin $gate_pins {lindex $pin 1}]]
  set leaves {}
  foreach pin $gate_pins {
    lassign $pin iterm depth
    if {$depth == $deepest && [lsearch -exact $leaves [$iterm getNet]] < 0} {
      lappend leaves [$iterm getNet]
    }
  }
  foreach pin $gate_pins {
    lassign $pin iterm depth
    if {$depth == $deepest} continue
    lassign [iterm_xy $iterm] x y
    set nearest ""
    set distance Inf
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) < $distance} {
        set nearest $leaf
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      }
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $nearest
    remove_unloaded_buffer $old
    puts [format "%s moves from depth %d to %s at depth %d, %.1f um away" [[$iterm getInst] getName] $depth \
      [$nearest getName] $deepest [expr {double($distance) / $dbu}]]
    incr moved_gates
  }
}
puts "$moved_gates clock gates moved to the leaf level"
if {$moved_gates} {
  estimate_parasitics -placement
  detailed_placement
}

# Free registers at the gates' level
# The tree builder gives a branch's free registers a subtree of their own
# (a net named *_regs), which it balances against the gates' clock pins and
# not against the registers behind the gates, so they come early. Where the
# subtree holds no more registers than a leaf cluster, it is taken out, and
# each group of its registers hangs on one buffer that takes its clock from
# the leaf net of the nearest gate of the branch, as a gate clone would. The
# buffer's cell is chosen with the branches below.
proc clock_subtree {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

set free_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set free_buffers {}
set free_nets {}
foreach net [$block getNets] {
  if {[string match clock_*_net_regs [$net getName]]} {
    lappend free_nets $net
  }
}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free_nets] {
  set head [[$net getFirstOutput] getInst]
  set branch_net [[$head findITerm A] getNet]
  lassign [clock_subtree $net] buffers registers
  if {[llength $registers] > $leaf_sinks} continue
  set gate_pins [lmap iterm [lindex [clock_subtree $branch_net] 1] {
    expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  foreach inst [concat [list $head] $buffers] {
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      if {$old eq "NULL" || [$old getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      if {$old ne $branch_net && [llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $inst
  }
  set points [lmap iterm $registers {list $iterm {*}[iterm_xy $iterm]}]
  # By name: a sort of the handles follows their memory addresses, which
  # changes the order of the nets' removal, and so the ids that later nets
  # reuse, from one build to the next.
  set old_nets [lmap name [lsort -unique [lmap iterm $registers {[$iterm getNet] getName}]] {
    $block findNet $name
  }]
  foreach group [split_groups $points $leaf_sinks [expr {round($leaf_span_um * $dbu)}]] {
    lassign [mean_xy $group] x y
    set nearest ""
    set distance Inf
    foreach pin $gate_pins {
      lassign [iterm_xy $pin] pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) < $distance} {
        set nearest $pin
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 67 "[$branch_net getName] has no clock gate for its free registers"
    }
    set buffer [place_clock_buffer clock_free_[llength $free_buffers] $free_master $x $y [$nearest getNet]]
    move_sinks $group [[$buffer findITerm Y] getNet]
    lappend free_buffers $buffer
  }
  foreach old $old_nets {
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}
puts "[llength $free_buffers] free register buffers at the gates' level"

# Region drivers
# The tree builder puts root buffers of its own behind each region driver,
# one for the gates and one for a subtree of free registers where it made
# one. A driver that feeds only such root buffers is taken out, and they
# take their clock from the trunk, which saves a stage on every path.
set region_heads {}
foreach inst $region_cells {
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set root [$block findInst clkbuf_0_[$output getName]]
  set roots [lmap iterm $loads {
    set load [$iterm getInst]
    expr {$load eq $root || [string match clkbuf_regs_* [$load getName]] ? $iterm : [continue]}
  }]
  if {$root eq "NULL" || [llength $roots] != [llength $loads]} {
    lappend region_heads $inst
    continue
  }
  set trunk_net [[$inst findITerm A] getNet]
  $trunk_net setDoNotTouch 0
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $trunk_net
  }
  $trunk_net setDoNotTouch 1
  lappend region_heads $root
}
puts "region heads: [join [lmap inst $region_heads {$inst getName}] {, }]"
estimate_parasitics -placement
detailed_placement

# Clock arrivals by branch
# Each register's arrival is read at SS and FF, midway between its early and
# late latency as the port budgets count it, and filed under the region
# driver or late stage above it.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# The branch above a register: its region driver or late stage, with
# "_regs" added where the tree builder gave the branch's free registers a
# subtree of their own, or the name of the free register buffer above it.
proc clock_source {iterm} {
  set suffix ""
  while 1 {
    set net [$iterm getNet]
    if {[regexp {^(clock_(?:region_\d+|late_\d+_1))_net_regs$} [$net getName] -> branch]} {
      return ${branch}_regs
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_free_* [$inst getName]]} {
      set suffix /[$inst getName]
    }
    if {[regexp {^(?:clkbuf_0_)?(clock_(?:region_\d+|late_\d+_1))(?:_net)?$} [$inst getName] -> branch]} {
      return $branch$suffix
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
}

# {source {corner {arrival ...}}}, with the source "all" for every register
# and "ports:" and the source for the registers on port paths. The scan
# stage's register names stand through the tree, so they are found once.
source [file dirname [info script]]/../scripts/port_registers.tcl
set port_register_names [port_registers]
proc branch_arrivals {} {
  set arrivals {}
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set source [clock_source $iterm]
    set keys [list $source all]
    if {[dict exists $::port_register_names [[$iterm getInst] getName]]} {
      lappend keys ports:[regsub {(_regs)?(/.*)?$} $source {}]
    }
    foreach corner {SS FF} {
      set value [expr {[dict get $corners $corner] * 1e12}]
      foreach key $keys {
        dict set arrivals $key $corner [concat [expr {[dict exists $arrivals $key $corner] ? [dict get $arrivals $key $corner] : {}}] $value]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_branches {arrivals file} {
  set out [open $file w]
  puts $out [format "%-16s %9s %9s %9s %9s %9s %9s" source registers mean_SS min_SS max_SS mean_FF max_FF]
  foreach source [lsort [dict keys $arrivals]] {
    set ss [dict get $arrivals $source SS]
    set ff [dict get $arrivals $source FF]
    puts $out [format "%-16s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $source [llength $ss] [mean $ss] \
      [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] [mean $ff] [tcl::mathfunc::max {*}$ff]]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

set arrivals [branch_arrivals]
report_branches $arrivals $stage_dir/branches_built.rpt
if {[dict exists $arrivals ""]} {
  utl::error FLW 65 "[llength [dict get $arrivals {} SS]] registers have no region driver or late stage above them"
}

# A change of a cell on a branch shifts every register below it alike, so a
# trial cell is judged by the arrival at the outputs of the cells that it
# feeds, or at the pins of the registers that it feeds, {SS FF} in ps.
proc branch_shift {inst} {
  sta::worst_slack_cmd max
  set sums {SS 0 FF 0}
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set output [$load findITerm Y]
    set name [expr {$output eq "NULL" ? "[$load getName]/[[$iterm getMTerm] getName]" : "[$load getName]/Y"}]
    set vertex [lindex [[sta::get_pin_error pin $name] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk]
    foreach corner {SS FF} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $arrival $corner] * 1e12}]
    }
    incr count
  }
  return [dict create SS [expr {[dict get $sums SS] / $count}] FF [expr {[dict get $sums FF] / $count}]]
}

# A master swap drops the estimated wire of the cell's nets until they are
# estimated again, and the timer would then read the new cell with its pin
# loads alone.
proc swap_cell {inst master} {
  $inst swapMaster $master
  foreach pin {A Y} {
    est::estimate_parasitic_net [sta::find_net [[[$inst findITerm $pin] getNet] getName]]
  }
}

# Cells for tuning a branch, from the fastest to the slowest at a light load.
# A cell that drives registers stops at BUFx3, which keeps their clock slew
# within the limit at TT; the delay cells serve only ahead of other buffers.
set tuning_cells {}
foreach size {BUFx16f BUFx12f BUFx8 BUFx6f BUFx4 BUFx3 BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  lappend tuning_cells [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}
set register_driver_last 5
# A cell whose one load is a gate's clock pin may take any cell of the list:
# at a gate's clock pin of about 2 fF, HB4xp67's slew is about 34 ps at TT.
set gate_driver_last 10

# The cells of a branch's head that can be tuned: the given cell and each
# single load after it that is a buffer, down to the first branching.
proc head_cells {inst} {
  set cells {}
  while {$inst ne ""} {
    lappend cells $inst
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set inst [expr {[llength $loads] == 1 && [[lindex $loads 0] findITerm Y] ne "NULL" ? [lindex $loads 0] : ""}]
  }
  return $cells
}

# Each head cell in turn takes the cell of tuning_cells that brings the
# branch's mean arrival at SS nearest the target, and no later than the
# limit {SS FF} where one is given, until the branch is within 3 ps. The
# arrival rises along tuning_cells, so the search halves the list. {corner
# mean} are the branch's means as it stands; the new means are returned.
proc tune_branch {cells means target {limit {}}} {
  foreach inst $cells {
    set base [branch_shift $inst]
    set original [$inst getMaster]
    set tried {}
    set low 0
    set high [expr {[llength $::tuning_cells] - 1}]
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    foreach load $loads {
      if {[$load findITerm Y] eq "NULL"} {
        set last $::register_driver_last
        if {[llength $loads] == 1 && [string match ICG* [[$load getMaster] getName]]} {
          set last $::gate_driver_last
        }
        set high [expr {min($high, $last)}]
      }
    }
    while {$low <= $high} {
      set middle [expr {($low + $high) / 2}]
      swap_cell $inst [lindex $::tuning_cells $middle]
      set shift [branch_shift $inst]
      set trial [dict map {corner value} $means {expr {$value + [dict get $shift $corner] - [dict get $base $corner]}}]
      dict set tried $middle $trial
      if {[dict get $trial SS] < $target} {
        set low [expr {$middle + 1}]
      } else {
        set high [expr {$middle - 1}]
      }
    }
    set best ""
    set best_error Inf
    dict for {index trial} $tried {
      if {$limit ne "" && max([dict get $trial SS] - [dict get $limit SS], [dict get $trial FF] - [dict get $limit FF]) > 0} continue
      set error [expr {abs([dict get $trial SS] - $target)}]
      if {$error < $best_error} {
        set best $index
        set best_error $error
      }
    }
    # Where no cell keeps the registers within the limit, the cell that
    # misses it least stands, the miss is reported, and the next cell of the
    # head is tried.
    set over 0
    if {$best eq ""} {
      set best_over Inf
      dict for {index trial} $tried {
        set excess [expr {max([dict get $trial SS] - [dict get $limit SS], [dict get $trial FF] - [dict get $limit FF])}]
        if {$excess < $best_over} {
          set best $index
          set best_over $excess
        }
      }
      set over 1
    }
    swap_cell $inst [lindex $::tuning_cells $best]
    set means [dict get $tried $best]
    puts [format "%s takes %s, %+.1f ps from the target at SS" [$inst getName] [[$inst getMaster] getName] \
      [expr {[dict get $means SS] - $target}]]
    if {$over} {
      utl::warn FLW 66 [format "no cell keeps %s's registers within the limit: %+.1f ps at SS and %+.1f ps at FF past it" \
        [$inst getName] [expr {[dict get $means SS] - [dict get $limit SS]}] [expr {[dict get $means FF] - [dict get $limit FF]}]]
      continue
    }
    if {$best_error < 3} break
  }
  return $means
}

proc branch_means {arrivals name} {
  return [dict map {corner values} [dict get $arrivals $name] {mean $values}]
}

# Region balance
# The regions hold between a few and several hundred sinks, so their local
# trees differ in depth. Each region's gated registers are brought to the
# latest region's mean arrival at SS by the region driver and the root of its
# gates' tree. A weak cell there feeds one or two buffers only, so it slows
# the branch without a slew problem.
estimate_parasitics -placement
set arrivals [branch_arrivals]
set region_names {}
for {set region 0} {$region < $regions} {incr region} {
  lappend region_names clock_region_$region
}
set region_target [tcl::mathfunc::max {*}[lmap name $region_names {dict get [branch_means $arrivals $name] SS}]]
foreach inst $region_heads name $region_names {
  set cells [list $inst]
  set root [$block findInst clkbuf_0_[[[$inst findITerm Y] getNet] getName]]
  if {$root ne "NULL"} {
    lappend cells {*}[head_cells $root]
  } else {
    set cells [head_cells $inst]
  }
  tune_branch $cells [branch_means $arrivals $name] $region_target
}

# Free registers
# The free register subtrees that stayed, the result buffer's, have the
# buffers at their head take slower cells until the subtree's mean arrival
# at SS is nearest its branch's gated registers. A subtree still more than
# $regs_early_ps early with the slowest cells takes its clock one level
# down, from the output of the root of its branch's gate tree, and is tuned
# again.
set regs_early_ps 10
estimate_parasitics -placement
set arrivals [branch_arrivals]
set lowered {}
foreach key [lsort [dict keys $arrivals *_regs]] {
  set branch [string range $key 0 end-5]
  set head [[[$block findNet ${branch}_net_regs] getFirstOutput] getInst]
  set target [dict get [branch_means $arrivals $branch] SS]
  set means [tune_branch [head_cells $head] [branch_means $arrivals $key] $target]
  set root [$block findInst clkbuf_0_${branch}_net]
  if {[dict get $means SS] < $target - $regs_early_ps && $root ne "NULL" && $root ne $head} {
    set input [[$head findITerm A] getNet]
    set touch [$input isDoNotTouch]
    $input setDoNotTouch 0
    [$head findITerm A] disconnect
    [$head findITerm A] connect [[$root findITerm Y] getNet]
    $input setDoNotTouch $touch
    lappend lowered [list $key $head $target]
    puts [format "%s: %.1f ps early at SS with the slowest cells, takes its clock from %s" $key \
      [expr {$target - [dict get $means SS]}] [$root getName]]
  }
}
if {[llength $lowered]} {
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
  foreach item $lowered {
    lassign $item key head target
    tune_branch [head_cells $head] [branch_means $arrivals $key] $target
  }
}

# Each free register buffer is brought to its branch's gated registers.
foreach key [lsort [dict keys $arrivals */clock_free_*]] {
  lassign [split $key /] branch name
  tune_branch [list [$block findInst $name]] [branch_means $arrivals $key] [dict get [branch_means $arrivals $branch] SS]
}

# Early gates
# A gate whose registers take the clock more than $early_gate_ps before their
# branch's mean at SS takes a pad buffer at its clock pin, which is then
# tuned to bring them to that mean. The branch is the late branch above the
# gate, or else every register outside the late branches.
set early_gate_ps 10
proc gate_arrivals {} {
  set found {}
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin corners} $latencies {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [[$driver getInst] getName]
    foreach corner {SS FF} {
      dict set found $gate $corner [concat [expr {[dict exists $found $gate $corner] ? [dict get $found $gate $corner] : {}}] \
        [expr {[dict get $corners $corner] * 1e12}]]
    }
  }
  return [dict map {gate corners} $found {dict map {corner values} $corners {mean $values}}]
}

estimate_parasitics -placement
set arrivals [branch_arrivals]
set early_values {}
dict for {source corners} $arrivals {
  if {$source ne "all" && ![string match clock_late_* $source] && ![string match ports:* $source]} {
    lappend early_values {*}[dict get $corners SS]
  }
}
set early_reference(free) [mean $early_values]
foreach stage $late_stages {
  set early_reference([$stage getName]) [dict get [branch_means $arrivals [$stage getName]] SS]
}
set pads {}
dict for {name means} [gate_arrivals] {
  set gate [$block findInst $name]
  set source [clock_source [$gate findITerm CLK]]
  set reference $early_reference([expr {[info exists early_reference($source)] ? $source : "free"}])
  if {[dict get $means SS] >= $reference - $early_gate_ps} continue
  lassign [$gate getLocation] x y
  set input [[$gate findITerm CLK] getNet]
  set pad [place_clock_buffer clock_pad_[llength $pads] $free_master $x $y $input]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$pad findITerm Y] getNet]
  lappend pads [list $pad $name $reference]
  puts [format "%s: registers %.1f ps before their branch's mean at SS, padded" $name [expr {$reference - [dict get $means SS]}]]
}
if {[llength $pads]} {
  estimate_parasitics -placement
  detailed_placement
  estimate_parasitics -placement
  set gate_means [gate_arrivals]
  foreach pad $pads {
    lassign $pad inst name reference
    tune_branch [list $inst] [dict get $gate_means $name] $reference
  }
}
puts "[llength $pads] early clock gates padded"

# Late branch delay
# Each late branch is tuned on its latest port register, which is brought to
# $late_target_ps after the mean at SS, and no more than $late_limit_ps after
# it at SS or FF. That leaves room below the port window of 44.5 ps for the
# routed wires. The branch's own spread puts its latest port register some
# way after its mean, so the mean is not what the window bounds.
set late_target_ps 39
set late_limit_ps 40
estimate_parasitics -placement
set arrivals [branch_arrivals]
set all_means [branch_means $arrivals all]
set limit [dict map {corner value} $all_means {expr {$value + $late_limit_ps}}]
foreach stage $late_stages {
  set cells [list $stage]
  set root [$block findInst clkbuf_0_[[[$stage findITerm Y] getNet] getName]]
  if {$root ne "NULL"} {
    lappend cells {*}[head_cells $root]
  }
  # The branch's driver on the trunk comes last, for a branch that stays
  # late with the fastest cells below it.
  lappend cells [[[[$stage findITerm A] getNet] getFirstOutput] getInst]
  set key ports:[$stage getName]
  if {![dict exists $arrivals $key]} {
    utl::error FLW 68 "late branch [$stage getName] holds no port register"
  }
  set latest [dict map {corner values} [dict get $arrivals $key] {tcl::mathfunc::max {*}$values}]
  tune_branch $cells $latest [expr {[dict get $all_means SS] + $late_target_ps}] $limit
}
estimate_parasitics -placement
report_branches [branch_arrivals] $stage_dir/branches.rpt

# Scan chains by clock group
# The scan stage stitched the chains by place, before there was a tree, so
# neighbours in a chain sat on different leaves, and each leaf change costs a
# hold buffer on a scan input. The chains are cut again here from one order
# in which the flops of each leaf net follow each other:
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
# Setup first, then hold. Hold repair takes the delay cells, which the flow
# bars elsewhere: the resizer inserts the buffer with the most delay at the
# fast corner, and HB4xp67 gives about three times a BUFx2's delay for 1.4
# times its area, so a hold miss takes about a third as many cells.
set setup_margin_ps 5
set hold_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_buffer_percent 30

# Hold by flavour
# Most hold misses after the tree fall short of the margin by a few
# picoseconds, and a slower flavour of one cell on the path closes many of
# them without a delay cell. The guard leaves room for the route.
set hold_swap_setup_guard_ps 20
lassign [clock_network [ord::get_db_block]] clock_nets clock_cells
set hold_swaps [expr {[llength [hold_by_flavour {SS FF} $hold_margin_ps $hold_swap_setup_guard_ps $clock_cells]] / 2}]
estimate_parasitics -placement

set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -max_buffer_percent 30
set_dont_use $hold_cells
estimate_parasitics -placement
detailed_placement
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
estimate_parasitics -placement

report_branches [branch_arrivals] $stage_dir/branches_final.rpt
check_supplies 1
report_stage cts
set out [open $stage_dir/report.txt a]
puts $out "hold_flavour_swaps $hold_swaps"
close $out
write_db $stage_dir/dce.odb
