name,figure,value
rybnikon_trk,bench_cycles_per_iteration_x100,1070
rybnikon_trk,bench_dense_burst1_cycles_per_iteration_x100,414
rybnikon_trk,bench_dense_burst2_cycles_per_iteration_x100,412
rybnikon_trk,bench_dense_cycles,14625
rybnikon_trk,bench_dense_tracks,64
rybnikon_trk,cell_area_um2,3.787e+06
rybnikon_trk,core_area_um2,8.63072e+06
rybnikon_trk,die_area_um2,8.76489e+06
rybnikon_trk,excepted_endpoints,59710
rybnikon_trk,exceptions,16
rybnikon_trk,hold_slack_ns,0.085173
rybnikon_trk,max_delays_ns,29.259
rybnikon_trk,period_ns,9.259
rybnikon_trk,power_mw,183.502
rybnikon_trk,setup_slack_ns,0.344386
rybnikon_trk,synth_cells,192337
rybnikon_trk,timed_endpoints,168469
rybnikon_trk,wire_length_um,1.32396e+07
