# Global placement of dce with timing, then electrical repair
source [file dirname [info script]]/common.tcl
open_stage global_place pdn
read_constraints
check_constrained
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan ties
# The tie nets carry no timing and are left as they are.
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == $scan_tie_cell"] -filter "direction == output"]] {
  set_dont_touch $net
}

# Placement
# The placer's timing pass rebuffers every net that it may touch, one net at
# a time on one thread. Nets whose driver has more than $timing_pass_slack_ps
# of slack before placement are held out of that pass, so that it works on
# the nets that can become critical, and one pass at 30% overflow replaces
# the default two. With both, this stage took 3 to 10 minutes at 120,000 to
# 140,000 cells.
set held {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > $timing_pass_slack_ps} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
puts "[llength $held] nets held out of the timing pass"
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow 30
foreach net $held {
  $net setDoNotTouch 0
}
estimate_parasitics -placement

# Electrical repair
repair_design
estimate_parasitics -placement

check_macros
check_supplies 0
report_stage global_place
write_db $stage_dir/dce.odb
