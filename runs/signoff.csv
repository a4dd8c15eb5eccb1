name,figure,value
cobourg_ldpc,bench_bg2_z192_iteration_cycles,1494
cobourg_ldpc,cell_area_um2,27686.2
cobourg_ldpc,core_area_um2,110710
cobourg_ldpc,die_area_um2,113567
cobourg_ldpc,die_aspect,1.59102
cobourg_ldpc,excepted_endpoints,4712
cobourg_ldpc,exceptions,17
cobourg_ldpc,hold_slack_ns,0.006049
cobourg_ldpc,max_delays_ns,0.943
cobourg_ldpc,period_ns,0.943
cobourg_ldpc,power_mw,182.325
cobourg_ldpc,setup_slack_ns,0.027938
cobourg_ldpc,synth_cells,143187
cobourg_ldpc,timed_endpoints,160468
cobourg_ldpc,wire_length_um,2.27354e+06
cobourg_ldpc_eco,bench_bg2_z192_iteration_cycles,1494
cobourg_ldpc_eco,bench_llr_longest_stall_cycles,92
cobourg_ldpc_eco,cell_area_um2,27686.2
cobourg_ldpc_eco,core_area_um2,110710
cobourg_ldpc_eco,die_area_um2,113567
cobourg_ldpc_eco,die_aspect,1.59102
cobourg_ldpc_eco,eco_cells,0
cobourg_ldpc_eco,excepted_endpoints,4718
cobourg_ldpc_eco,exceptions,17
cobourg_ldpc_eco,hold_slack_ns,0.006061
cobourg_ldpc_eco,max_delays_ns,0.943
cobourg_ldpc_eco,period_ns,0.943
cobourg_ldpc_eco,power_mw,182.326
cobourg_ldpc_eco,setup_slack_ns,0.02794
cobourg_ldpc_eco,synth_cells,144609
cobourg_ldpc_eco,timed_endpoints,160474
cobourg_ldpc_eco,wire_length_um,2.27407e+06
cobourg_ldpc_fast,bench_bg2_z192_iteration_cycles,1494
cobourg_ldpc_fast,cell_area_um2,27683.2
cobourg_ldpc_fast,core_area_um2,110952
cobourg_ldpc_fast,die_area_um2,113833
cobourg_ldpc_fast,die_aspect,1.59102
cobourg_ldpc_fast,excepted_endpoints,4220
cobourg_ldpc_fast,exceptions,17
cobourg_ldpc_fast,hold_slack_ns,0.003792
cobourg_ldpc_fast,max_delays_ns,0.869
cobourg_ldpc_fast,period_ns,0.869
cobourg_ldpc_fast,power_mw,198.401
cobourg_ldpc_fast,setup_slack_ns,0.042969
cobourg_ldpc_fast,synth_cells,144983
cobourg_ldpc_fast,timed_endpoints,160374
cobourg_ldpc_fast,wire_length_um,2.27876e+06
