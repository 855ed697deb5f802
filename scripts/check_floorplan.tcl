# Floorplan targets of the specification, held against a placed database and the flow settings

source [file dirname [info script]]/../flow/settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
  if {$ok} {
    puts [format "pass  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization at the floorplan
# The synthesized cells are counted from the netlist, so that buffers added
# by placement do not move the figure.
set netlist $::env(FLOW_BUILD)/synth/dce.v
set cell_area 0.0
set in [open $netlist]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $in
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 53.0) <= 1.0}] utilization [format "%.2f%% of the core (53 +-1)" $utilization]

# Outline
# The outline is frozen: core and die must match the settings to the
# manufacturing grid.
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set found [format "core %.3f x %.3f um, die %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] \
  [microns [$die dx]] [microns [$die dy]]]
set grid [expr {double([$tech getManufacturingGrid]) / $dbu}]
verdict [expr {abs([microns [$core dx]] - $core_width) < $grid && abs([microns [$core dy]] - $core_height) < $grid \
  && abs([microns [$die dx]] - $die_width) < $grid && abs([microns [$die dy]] - $die_height) < $grid \
  && [$core xMin] - [$die xMin] == round($die_margin * $dbu) && [$core yMin] - [$die yMin] == round($die_margin * $dbu)}] \
  outline "$found (frozen: core $core_width x $core_height um, margin $die_margin um)"
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($aspect / 5.0 - 1.0) <= 0.02}] aspect [format "%.3f tall (5 +-2%%)" $aspect]

# Macro column
set expected {
  {*store_refa* fakeram7_256x256}
  {*store_test* fakeram7_256x256}
  {*store_refb* fakeram7_256x256}
  {*sum_store*  fakeram7_64x256}
}
set column [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
verdict [expr {[llength $column] == 4}] macro_count "[llength $column] macros"
foreach inst $column entry $expected {
  if {$inst eq "" || $entry eq ""} continue
  lassign $entry pattern master
  set name [$inst getName]
  verdict [expr {[string match $pattern $name] && [[$inst getMaster] getName] eq $master}] macro_order "$name, expected $pattern"
}
set west [$core xMin]
foreach inst $column {
  set box [$inst getBBox]
  set gap [microns [expr {[$box xMin] - $west}]]
  verdict [expr {$gap >= 0 && $gap <= 1.0}] macro_west_edge [format "%s at %.3f um from the west core edge" [$inst getName] $gap]
}

# Macro orientation
# Every signal pin of a macro must lie on its east edge once it is placed.
foreach inst $column {
  set box [$inst getBBox]
  set west_pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getBBox] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$box xMax] - [$pin xMax] > [$box getDX] / 10} {
      incr west_pins
    }
  }
  verdict [expr {$west_pins == 0}] macro_pins_east "[$inst getName] [$inst getOrient], $west_pins pins away from the east edge"
}

# Halos and keep-outs
lassign $macro_halo halo_x halo_y
verdict [expr {$halo_x > 0 && $halo_y > 0}] halo_setting "macro_halo $macro_halo"
foreach inst $column {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  set crossing 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      incr crossing
    }
  }
  verdict [expr {$crossing == 0}] macro_halo "[$inst getName], $crossing rows inside the halo"
  set kept 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] >= [$box xMax] && [$b xMin] <= $x1 + 1 && [$b yMin] < [$box yMax] && [$box yMin] < [$b yMax]} {
      incr kept
    }
  }
  verdict [expr {$kept > 0}] macro_keepout "[$inst getName], $kept blockages on the pin side"
}

# Pins
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
    lappend vertical [$layer getName]
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape yMax] >= [$die yMax]} {
        set side north
      } elseif {[$shape yMin] <= [$die yMin]} {
        set side south
      } elseif {[$shape xMin] <= [$die xMin]} {
        set side west
      } elseif {[$shape xMax] >= [$die xMax]} {
        set side east
      }
      if {$layer ni $vertical} {
        lappend misplaced "$name on $layer"
      }
    }
  }
  set want [expr {[string match m_res_* $name] ? "south" : "north"}]
  if {$side ne $want} {
    lappend misplaced "$name on the [expr {$side eq {} ? {inside} : $side}] edge"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Layers
set names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend names [$layer getName]
  }
}
lassign [split $signal_layers -] low high
verdict [expr {[lsearch $names $low] >= 0 && [lsearch $names $high] == [lsearch $names M7]}] signal_layers "signals on $signal_layers"
lassign [split $clock_layers -] low high
verdict [expr {[lsearch $names $high] <= [lsearch $names M7]}] clock_layers "clock on $clock_layers"
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pins {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pins [[$shape getTechLayer] getName]
      }
    }
  }
  verdict [expr {"M8" in $layers && "M9" in $layers}] grid_$net "straps on [lsort -unique $layers]"
  verdict [expr {"M8" in $pins || "M9" in $pins}] grid_pins_$net "pins on [lsort -unique $pins]"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
