# Registers on port paths of the open database, by instance name

# The search runs through combinational cells from every data port. Clock
# gates and macros end it, and scan inputs do not count.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in {core_clk scan_en} || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
          if {!$forward || [[$iterm getMTerm] getName] ni {SE SI}} {
            dict set found [$inst getName] $port
          }
          continue
        }
        if {[$master isBlock] || [string match ICG* $name]} continue
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
