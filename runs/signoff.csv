name,figure,value
cobourg_ldpc,bench_bg2_z192_iteration_cycles,1494
cobourg_ldpc,cell_area_um2,28711.8
cobourg_ldpc,core_area_um2,110952
cobourg_ldpc,die_area_um2,113833
cobourg_ldpc,die_aspect,1.59102
cobourg_ldpc,excepted_endpoints,4220
cobourg_ldpc,exceptions,17
cobourg_ldpc,hold_slack_ns,0.005617
cobourg_ldpc,max_delays_ns,0.943
cobourg_ldpc,period_ns,0.943
cobourg_ldpc,power_mw,182.997
cobourg_ldpc,setup_slack_ns,0.04798
cobourg_ldpc,synth_cells,144935
cobourg_ldpc,timed_endpoints,160374
cobourg_ldpc,wire_length_um,2.24578e+06
