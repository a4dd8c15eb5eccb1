name,figure,value
cobourg_ldpc,bench_bg2_z192_iteration_cycles,1494
cobourg_ldpc,cell_area_um2,28920.6
cobourg_ldpc,core_area_um2,110725
cobourg_ldpc,die_area_um2,113600
cobourg_ldpc,excepted_endpoints,8140
cobourg_ldpc,exceptions,16
cobourg_ldpc,hold_slack_ns,0.005161
cobourg_ldpc,max_delays_ns,0.943
cobourg_ldpc,period_ns,0.943
cobourg_ldpc,power_mw,183.185
cobourg_ldpc,setup_slack_ns,0.029868
cobourg_ldpc,synth_cells,143901
cobourg_ldpc,timed_endpoints,160372
cobourg_ldpc,wire_length_um,2.24279e+06
