# Detailed route of dce
source [file dirname [info script]]/common.tcl
open_stage detail_route global_route
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
# Decap and filler cells go in before the router, which then keeps its wires
# clear of them. Each threshold-voltage flavour has its own implant, so every
# flavour's fillers are offered.
set fillers {}
foreach flavour $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
global_connect

# Route
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
  -save_guide_updates -verbose 1

# Antennas
# The kit's LEFs carry no antenna areas and the library has no diode, so the
# router's check is recorded but has nothing to repair.
check_antennas -report_file $stage_dir/antenna.rpt

# Shorts and spacing left by the router stop the flow here.
source $flow_dir/route_violations.tcl
set violations [route_violations $stage_dir/drc.rpt]
puts "routing violations $violations"
write_db $stage_dir/dce.odb
if {$violations} {
  utl::error FLW 41 "$violations routing violations remain, see drc.rpt"
}

# Routed timing
# Extraction drops the router's patches, so it comes after the database is
# written. The parasitics serve the ECO stage.
set ::clock_tree_built 1
read_constraints
set_cell_limits
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/dce.spef
report_stage detail_route
