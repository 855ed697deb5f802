# Timing repair and legal placement of dce
source [file dirname [info script]]/common.tcl
open_stage detail_place global_place
read_constraints
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Setup repair
# The clock is still ideal here, so only setup is repaired. Hold waits for
# the clock tree, where the real skew is known.
repair_timing -setup
estimate_parasitics -placement

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
estimate_parasitics -placement

check_supplies 1
report_stage detail_place
write_db $stage_dir/dce.odb
