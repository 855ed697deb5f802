# Global route of dce, with repair on routed parasitics
source [file dirname [info script]]/common.tcl
open_stage global_route cts
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Overflow
# The router's verbose summary ends in a table whose Total row gives the
# overflow. A summary that cannot be read is written as such, never as zero.
proc route_overflow {log} {
  set total ""
  foreach line [split $log \n] {
    if {[regexp {^\s*Total\s+(.*)$} $line -> fields]} {
      set total [lindex [regexp -all -inline {\d+} $fields] end]
    }
  }
  return [expr {$total eq "" ? "not_reported" : $total}]
}

proc route_globally {report args} {
  utl::redirectStringBegin
  set failed [catch {global_route -verbose -congestion_report_file $report -allow_congestion {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 32 "global_route failed: $message"
  }
  set markers 0
  if {[file exists $report]} {
    set in [open $report]
    while {[gets $in line] >= 0} {
      if {[string match {violation type:*} $line]} {
        incr markers
      }
    }
    close $in
  }
  return [list [route_overflow $log] $markers]
}

# Route
pin_access
lassign [route_globally $stage_dir/congestion.rpt] overflow_first markers_first
puts "global route: overflow $overflow_first, $markers_first congestion markers"
estimate_parasitics -global_routing
report_stage global_route_before_repair
file rename -force $stage_dir/report.txt $stage_dir/report_before_repair.txt

# Repair
# Placement estimated the wires as straight lines. Repair now sees the routed
# lengths and layers; the cells that it changes are legalized and their nets
# routed again. Hold is left to the ECO on the routed database, because its
# repair on these parasitics made no progress in 25 minutes on 3,068
# endpoints.
set setup_margin_ps 5
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
utl::redirectStringBegin
set failed [catch {global_route -end_incremental -verbose -congestion_report_file $stage_dir/congestion_after_repair.rpt \
  -allow_congestion} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  utl::error FLW 33 "incremental global_route failed: $message"
}
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

# The router leaves overflow in its congestion report and goes on.
set overflow_last [route_overflow $log]
set markers_last 0
if {[file exists $stage_dir/congestion_after_repair.rpt]} {
  set in [open $stage_dir/congestion_after_repair.rpt]
  while {[gets $in line] >= 0} {
    if {[string match {violation type:*} $line]} {
      incr markers_last
    }
  }
  close $in
}
if {$markers_last} {
  utl::warn FLW 31 "global route left $markers_last congested cells, see congestion_after_repair.rpt"
}

check_supplies 1
report_stage global_route
set out [open $stage_dir/report.txt a]
puts $out "overflow_first $overflow_first"
puts $out "congestion_markers_first $markers_first"
puts $out "overflow_after_repair $overflow_last"
puts $out "congestion_markers_after_repair $markers_last"
close $out
write_db $stage_dir/dce.odb

# Clock on the routed estimate
# Register arrivals by corner, and the layers that the router gave the trunk.
source $flow_dir/../scripts/clock_report.tcl
clock_report $stage_dir/clock_report.txt {SS FF}
report_wire_length -net [get_nets clock_trunk_*] -global_route -verbose -file $stage_dir/trunk_layers.rpt
