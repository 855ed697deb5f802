# Extraction, final timing and views of dce
source [file dirname [info script]]/common.tcl
open_stage final eco_swap
set ::clock_tree_built 1
read_constraints
set_cell_limits

set block [ord::get_db_block]

check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
check_supplies 1

# Net names
# The scan stage named each enable buffer and its net alike, which Verilog
# does not allow in one scope, so such nets are renamed here.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Views before extraction
# Extraction drops the router's patches from the database, so the database
# and the DEF are written first.
write_db $stage_dir/dce.odb
write_def $stage_dir/dce.def

# Extraction
# M8 and M9 carry only the grid, but the kit gives them no resistance, which
# stops the drop analysis. They get the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/dce.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/dce.spef
}

# The port budgets' reference register is measured again on the extracted
# wires.
read_constraints

report_stage final
source $flow_dir/../scripts/clock_report.tcl
clock_report $stage_dir/clock_report.txt {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -setup -scenes SS > $stage_dir/skew.rpt
report_clock_skew -hold -scenes FF >> $stage_dir/skew.rpt

# Netlists and constraints
write_verilog $stage_dir/dce.v
write_verilog -include_pwr_gnd $stage_dir/dce_power.v
write_sdc $stage_dir/dce.sdc
file copy -force $build/cts/chains.txt $stage_dir/chains.txt
