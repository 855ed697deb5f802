# Floorplan of dce: outline, SRAM column, taps and pins
source [file dirname [info script]]/common.tcl
open_stage floorplan synth
read_constraints
check_constrained
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan ties
# Synthesis ties the scan enable and scan input of every flop to one tie-low
# cell. The resizer walks all pins of a net for each of its loads, so a net
# of that size stalls placement. Until the chains are stitched, every group
# of $scan_tie_group flops in name order gets a tie cell of its own instead.
set tie_master [[ord::get_db] findMaster $scan_tie_cell]
set tie_nets {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie_master} {
    dict set tie_nets [[[$inst findITerm L] getNet] getName] 1
  }
}
set flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [dict exists $tie_nets [[$enable getNet] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set ties 0
set flops [lsort -index 0 -dictionary $flops]
for {set first 0} {$first < [llength $flops]} {incr first $scan_tie_group} {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
  set net [odb::dbNet_create $block scan_tie_$ties]
  [$tie findITerm L] connect $net
  foreach entry [lrange $flops $first [expr {$first + $scan_tie_group - 1}]] {
    set flop [lindex $entry 1]
    foreach pin {SE SI} {
      set iterm [$flop findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr ties
}
puts "[llength $flops] flops on $ties scan ties"

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Synthesis buffers
# ABC buffers the nets that it sees loaded, as chains of small buffers. They
# go now that the outline is fixed, and placement repair buffers the nets by
# their real loads and lengths.
remove_buffers

# SRAM column
# Each macro sits beside the logic that uses it, in the order of the data
# flow: reference A's ingest, moments and row fetch, then the test store with
# the control and the arbitration, then reference B's share, and the solvers
# and the result buffer beside the sum store. Each share gets a band of the
# core's height in proportion to its synthesized area (from the synthesis
# report) plus its macro's area, and its macro is centred in that band. The
# resamplers serve both references and count half to each.
set unit_area {}
set report [open $build/synth/cells_per_unit.rpt]
gets $report
while {[gets $report line] >= 0} {
  lassign $line unit cells area
  if {$unit ne "total"} {
    dict set unit_area $unit $area
  }
}
close $report

proc share_area {patterns weight} {
  global unit_area
  set sum 0.0
  dict for {unit area} $unit_area {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set sum [expr {$sum + $weight * $area}]
        break
      }
    }
  }
  return $sum
}

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set shares {}
set total 0.0
foreach entry $macro_column {
  lassign $entry pattern master own shared
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "$pattern matches [llength $found] instances of $master, not one"
  }
  set inst [lindex $found 0]
  set master_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set master_area [expr {$master_height * double([[$inst getMaster] getWidth]) / $dbu}]
  set logic [expr {[share_area $own 1.0] + [share_area $shared 0.5]}]
  if {$logic <= 0.0} {
    utl::error FLW 11 "no synthesized area matches the share of $pattern"
  }
  set weight [expr {$logic / $place_density + $master_area}]
  lappend shares [list $inst $master_height $weight]
  set total [expr {$total + $weight}]
}

# Macro bottoms step in 2.16 um, eight rows and 45 M4 tracks, so each macro
# starts on a row and its pins sit on tracks.
set macro_step 2.16
set band_top $core_top
set previous_bottom [expr {$core_top - $macro_top_gap + $macro_gap}]
foreach share $shares {
  lassign $share inst height weight
  set band [expr {($core_top - $core_bottom) * $weight / $total}]
  set centre [expr {$band_top - $band / 2.0}]
  set y [expr {floor(($centre - $height / 2.0) / $macro_step) * $macro_step}]
  set highest [expr {floor(($previous_bottom - $macro_gap - $height) / $macro_step) * $macro_step}]
  if {$y > $highest} {
    set y $highest
  }
  if {$y < $core_bottom} {
    utl::error FLW 12 "[$inst getName] does not fit in the column"
  }
  place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts [format "%s: band of %.1f um, bottom at %.2f um" [$inst getName] $band $y]
  set band_top [expr {$band_top - $band}]
  set previous_bottom $y
}

set macros [check_macros]

# Rows and taps
# Rows stop short of each macro by its halo, so no cell sits against the pins.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Keep-outs
# A soft blockage beyond the halo on the pin side keeps global placement out,
# so that the SRAM inputs keep room for their hold buffers.
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMax]) / $dbu + $halo_x}]
  set x1 [expr {$x0 + $macro_keepout}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Pins
# Everything enters from the sensor side in the north, apart from the result
# stream, which leaves south toward the defect merger. Each stream keeps its
# bits together and in order, so its ingest can sit under it.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set grouped {}
foreach stream {s_refa_ s_test_ s_refb_} {
  set names [port_names ${stream}*]
  set_io_pin_constraint -pin_names $names -region top:* -group -order
  lappend grouped {*}$names
}
set south [port_names $south_ports]
set_io_pin_constraint -pin_names $south -region bottom:* -group -order
lappend grouped {*}$south
set others {}
foreach name [port_names *] {
  if {$name ni $grouped} {
    lappend others $name
  }
}
set_io_pin_constraint -pin_names $others -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

report_stage floorplan
write_db $stage_dir/dce.odb
