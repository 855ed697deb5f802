# Session setup and reports shared by the OpenROAD stages
source [file dirname [info script]]/settings.tcl
set flow_dir [file dirname [info script]]
set build $::env(FLOW_BUILD)
set_thread_count $threads

# The kit's FF view of a few RVT cells (HA, XOR, XNOR) has one timing arc
# more than its SS view, which the timer reports and ignores. The SRAM views
# are read into both corners on purpose.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc open_stage {stage previous} {
  global build platform tech_lef flavours macro_masters
  set ::stage_dir $build/$stage
  set ::stage_start [clock seconds]
  file mkdir $::stage_dir

  if {$previous eq "synth"} {
    read_lef $tech_lef
    foreach flavour $flavours {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
      read_lef $platform/lef/$master.lef
    }
  } else {
    read_db $build/$previous/dce.odb
  }

  define_corners SS FF
  foreach corner {SS FF} {
    foreach flavour $flavours {
      foreach file [cell_libraries $corner $flavour] {
        read_liberty -corner $corner $file
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }

  if {$previous eq "synth"} {
    read_verilog $build/synth/dce.v
    link_design dce
  }
}

# Constraints
# The flow times func mode with scan_en free, so that the shift paths get
# their hold repair too, while sign-off holds scan_en in each mode. It only
# switches around scan shift, which leaves 6 ns after the input delay, so
# its own paths get seven functional periods for setup here. Any warning
# while the SDC is read stops the stage, because a pattern that matches
# nothing only warns.
proc read_constraints {} {
  global flow_dir
  set sdc $flow_dir/constraints/func.sdc
  if {[info exists ::env(FLOW_SDC)]} {
    set sdc $::env(FLOW_SDC)
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  if {[regexp -line {^\[WARNING.*$} $log line]} {
    utl::error FLW 2 "$sdc: $line"
  }
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 7 -from [get_ports scan_en]
  set_multicycle_path -hold 6 -from [get_ports scan_en]
}

proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
    utl::error FLW 3 "timing checks failed, see check_setup above"
  }
}

# Macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      utl::error FLW 11 "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 12 "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 13 "$name is off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height} {
      utl::error FLW 14 "$name does not start on a row boundary"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        utl::error FLW 15 "$name overlaps [$other getName]"
      }
    }
  }
  return $macros
}

# Wire parasitics
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc set_cell_limits {} {
  global dont_use
  set_dont_use $dont_use
}

# Supply connections
# Cells touch the rails only once they are legalized, so before that the grid
# check covers the grid and the macros alone.
proc check_supplies {legal} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$open supply pins are not connected"
  }
  set scope [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$scope -error_file $::stage_dir/grid_$net.rpt
  }
}

# Stage report
proc report_stage {stage} {
  set file $::stage_dir/report.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {TAPCELL*} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set out [open $file w]
  puts $out "stage $stage"
  puts $out [format "runtime_s %d" [expr {[clock seconds] - $::stage_start}]]
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "utilization_pct %.2f" $utilization]
  foreach corner {SS FF} {
    puts $out [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
    puts $out [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $out [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  }
  close $out

  source $::flow_dir/../scripts/vt_mix.tcl
  vt_mix $::stage_dir/vt_mix.txt

  report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $::stage_dir/setup_paths.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded > $::stage_dir/hold_paths.rpt

  # Setup misses by unit
  report_checks -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $::stage_dir/setup_endpoints.rpt
  set misses {}
  set in [open $::stage_dir/setup_endpoints.rpt]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} {
      set unit [join [lrange [split $pin .] 0 end-1] .]
      if {$unit eq ""} {
        set unit (ports)
      }
      dict lappend misses $unit $slack
    }
  }
  close $in
  set rows {}
  dict for {unit slacks} $misses {
    lappend rows [list $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  set out [open $::stage_dir/setup_by_unit.rpt w]
  puts $out [format "%-48s %9s %10s" unit endpoints worst_ps]
  foreach row [lsort -real -index 2 $rows] {
    puts $out [format "%-48s %9d %10.1f" {*}$row]
  }
  close $out

  set report [open $file]
  puts [read $report]
  close $report
}
