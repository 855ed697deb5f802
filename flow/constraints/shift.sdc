# dce in scan shift at 100 MHz, times in ps and loads in fF as in the kit's Liberty

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# This mode times the chains while they shift, so the scan enable is held
# high and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays get twice the
# derate to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port drive and load
set inputs [get_ports {rst_n s_test_* s_refa_* s_refb_* m_res_tready scan_en scan_in*} -filter "direction == input"]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 5 $outputs

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Sensor front-end streams, north edge
set front_in [get_ports {s_test_tdata* s_test_tvalid s_test_tlast s_test_tuser* s_refa_tdata* s_refa_tvalid s_refa_tlast s_refa_tuser* s_refb_tdata* s_refb_tvalid s_refb_tlast s_refb_tuser*}]
set front_out [get_ports {s_test_tready s_refa_tready s_refb_tready}]
set_input_delay {*}$outside -max 4000 $front_in
set_input_delay {*}$outside -min 0 $front_in
set_output_delay {*}$outside -max 4500 $front_out
set_output_delay {*}$outside -min 0 $front_out

# Defect merger stream, south edge
set merger_in [get_ports m_res_tready]
set merger_out [get_ports {m_res_tdata* m_res_tvalid m_res_tlast m_res_tuser*}]
set_input_delay {*}$outside -max 4000 $merger_in
set_input_delay {*}$outside -min 0 $merger_in
set_output_delay {*}$outside -max 4500 $merger_out
set_output_delay {*}$outside -min 0 $merger_out

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in*}]
set control_out [get_ports scan_out*]
set_input_delay {*}$outside -max 4000 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 4500 $control_out
set_output_delay {*}$outside -min 0 $control_out
