name,figure,value
dce,bench_lanes,4
dce,bench_px_per_cycle,4
dce,cell_area_um2,20412
dce,core_area_um2,54760.2
dce,die_area_um2,57491.4
dce,excepted_endpoints,0
dce,exceptions,2
dce,hold_slack_ns,0.007327
dce,period_ns,0.889
dce,power_mw,75.4352
dce,px_per_lane_cycle,1
dce,setup_slack_ns,0.013474
dce,synth_cells,112304
dce,throughput_gpix_s,4.49944
dce,timed_endpoints,118658
dce,wire_length_um,723881
dce_vt,bench_lanes,4
dce_vt,bench_px_per_cycle,4
dce_vt,cell_area_um2,20412
dce_vt,core_area_um2,54760.2
dce_vt,die_area_um2,57491.4
dce_vt,excepted_endpoints,0
dce_vt,exceptions,2
dce_vt,hold_slack_ns,0.0076
dce_vt,period_ns,0.889
dce_vt,power_mw,74.2317
dce_vt,px_per_lane_cycle,1
dce_vt,setup_slack_ns,0.004998
dce_vt,synth_cells,112304
dce_vt,throughput_gpix_s,4.49944
dce_vt,timed_endpoints,118658
dce_vt,wire_length_um,723881
