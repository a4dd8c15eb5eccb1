name,figure,value
cobourg_ldpc,bench_bg2_z192_iteration_cycles,1494
cobourg_ldpc,cell_area_um2,28784.3
cobourg_ldpc,core_area_um2,110753
cobourg_ldpc,die_area_um2,113635
cobourg_ldpc,excepted_endpoints,4214
cobourg_ldpc,exceptions,16
cobourg_ldpc,hold_slack_ns,0.00092
cobourg_ldpc,max_delays_ns,0.943
cobourg_ldpc,period_ns,0.943
cobourg_ldpc,power_mw,182.766
cobourg_ldpc,setup_slack_ns,0.029794
cobourg_ldpc,synth_cells,143773
cobourg_ldpc,timed_endpoints,160374
cobourg_ldpc,wire_length_um,2.25427e+06
