# Threshold-voltage mix of a netlist or a database, failing above the SLVT cap

set ::vt_slvt_cap_pct 25.0

proc vt_flavour {master} {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_count_netlist {file} {
  set counts {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $line -> master]} {
      set flavour [vt_flavour $master]
      if {$flavour ne ""} {
        dict incr counts $flavour
      }
    }
  }
  close $in
  return $counts
}

proc vt_count_block {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Writes the table and returns the SLVT share in percent
proc vt_report {counts file} {
  set total 0
  foreach flavour {L R SL SRAM} {
    if {![dict exists $counts $flavour]} {
      dict set counts $flavour 0
    }
    incr total [dict get $counts $flavour]
  }
  if {$total == 0} {
    error "no standard cells found"
  }
  set lines [list [format "%-6s %8s %8s" flavour cells share]]
  foreach flavour {L R SL SRAM} name {LVT RVT SLVT SRAM} {
    set count [dict get $counts $flavour]
    lappend lines [format "%-6s %8d %7.1f%%" $name $count [expr {100.0 * $count / $total}]]
  }
  lappend lines [format "%-6s %8d" total $total]
  set text [join $lines \n]
  puts $text
  if {$file ne ""} {
    set out [open $file w]
    puts $out $text
    close $out
  }
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

proc vt_check {share} {
  if {$share > $::vt_slvt_cap_pct} {
    error [format "SLVT is %.1f%% of cells, above the cap of %.0f%%" $share $::vt_slvt_cap_pct]
  }
}

proc vt_mix {file} {
  vt_check [vt_report [vt_count_block] $file]
}

if {[info level] == 0} {
  if {[info commands ord::get_db_block] ne ""} {
    if {[catch {vt_mix ""} message]} {
      puts stderr "vt_mix: $message"
      exit 1
    }
  } else {
    if {[llength $argv] < 1} {
      puts stderr "usage: tclsh vt_mix.tcl NETLIST \[REPORT\], or openroad -db DATABASE vt_mix.tcl"
      exit 2
    }
    lassign $argv netlist report
    if {[catch {vt_check [vt_report [vt_count_netlist $netlist] $report]} message]} {
      puts stderr "vt_mix: $message"
      exit 1
    }
  }
}
