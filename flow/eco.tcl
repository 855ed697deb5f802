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
read_spef $build/detail_route/dce.spef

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
# keep the repaired nets clear of the limits after they are routed again.
repair_design -slew_margin 10 -cap_margin 10
puts "after electrical repair: [slacks]"

# Port register clocks
# Sign-off holds every register on a port path within 5% of the period of the
# mean register clock arrival, at every corner. The tree builder clocks some
# free registers late (run5: five reset registers 62 ps after the mean at SS,
# behind two leaf buffers of four and seven loads), so a register outside
# $port_window_ps moves up the tree to the first buffer input, within
# $port_reach_um of it, whose arrival lies well inside the window at both
# corners, or else the nearest to the mean.
source $flow_dir/../scripts/port_registers.tcl
set port_window_ps 25
set port_reach_um 60
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set means {}
foreach corner {SS FF} {
  set sum 0.0
  dict for {pin arrivals} $latencies {
    set sum [expr {$sum + [dict get $arrivals $corner]}]
  }
  dict set means $corner [expr {$sum / [dict size $latencies]}]
}

proc mean_error {arrivals} {
  set error 0.0
  foreach corner {SS FF} {
    set error [expr {max($error, abs([dict get $arrivals $corner] - [dict get $::means $corner]) * 1e12)}]
  }
  return $error
}

set ports [port_registers]
set rewired {}
set out [open $stage_dir/port_clocks.txt w]
puts $out [format "mean SS %.1f ps, FF %.1f ps, %d port registers" [expr {[dict get $means SS] * 1e12}] \
  [expr {[dict get $means FF] * 1e12}] [dict size $ports]]
dict for {pin arrivals} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![dict exists $ports [$inst getName]]} continue
  set error [mean_error $arrivals]
  if {$error <= $port_window_ps} continue
  set best NULL
  set best_error $error
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $port_reach_um * [$block getDbUnitsPerMicron]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set vertex [lindex [[get_pins [[$driver getInst] getName]/A] vertices] 0]
    set candidate [mean_error [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]]
    if {$candidate < $best_error} {
      set best $net
      set best_error $candidate
    }
    if {$candidate <= $port_window_ps - 10} break
  }
  if {$best eq "NULL"} {
    puts $out [format "%s off the mean by %.1f ps, left" [$inst getName] $error]
    continue
  }
  dict set rewired [[$iterm getNet] getName] [$iterm getNet]
  dict set rewired [$best getName] $best
  $iterm disconnect
  $iterm connect $best
  puts $out [format "%s off the mean by %.1f ps, moved to %s (%.1f ps expected)" [$inst getName] $error \
    [$best getName] $best_error]
}
close $out
puts "after port register clocks: [slacks]"

# Setup
# Sizes and flavours only, so that no new net appears on the critical paths.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -repair_tns 100
puts "after setup repair: [slacks]"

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
# The router can stop on a pin with no access point on a net that the ECO did
# not touch (DRT-1231, after 65 minutes in run4). Such a net loses its wires
# too, and the router starts again.
for {set attempt 0} {$attempt < 4} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -save_guide_updates -verbose 1} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {!$failed} {
    break
  }
  set pins [concat [regexp -all -inline {Pin (\S+) does not have access point} $log] \
    [regexp -all -inline {No access point for (\S+) \(} $log]]
  if {![llength $pins]} {
    utl::error FLW 71 "detailed_route failed: $message"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 73 "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "wires of [$net getName] removed for $pin"
  }

  # A third miss takes every signal wire, and the router starts from the
  # guides alone.
  if {$attempt == 2} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "every signal wire removed"
  }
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
