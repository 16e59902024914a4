name,figure,value
guillemot,bench_gpixel_per_s,2.2419
guillemot,cell_area_um2,1863.78
guillemot,core_area_um2,171955
guillemot,die_area_um2,173861
guillemot,excepted_endpoints,2232
guillemot,exceptions,14
guillemot,hold_slack_ns,0.004061
guillemot,max_delays_ns,10.889
guillemot,period_ns,0.889
guillemot,power_mw,408.572
guillemot,setup_slack_ns,0.001043
guillemot,synth_cells,10237
guillemot,timed_endpoints,12420
guillemot,wire_length_um,231117
guillemot-release_1_1,bench_gpixel_per_s,2.2419
guillemot-release_1_1,cell_area_um2,1900.88
guillemot-release_1_1,core_area_um2,171955
guillemot-release_1_1,die_area_um2,173861
guillemot-release_1_1,excepted_endpoints,2296
guillemot-release_1_1,exceptions,14
guillemot-release_1_1,hold_slack_ns,0.003219
guillemot-release_1_1,max_delays_ns,10.889
guillemot-release_1_1,period_ns,0.889
guillemot-release_1_1,power_mw,408.649
guillemot-release_1_1,setup_slack_ns,0.002062
guillemot-release_1_1,synth_cells,10497
guillemot-release_1_1,timed_endpoints,12616
guillemot-release_1_1,wire_length_um,236290
guillemot-release_1_2,bench_gpixel_per_s,2.2419
guillemot-release_1_2,cell_area_um2,1900.88
guillemot-release_1_2,core_area_um2,171955
guillemot-release_1_2,die_area_um2,173861
guillemot-release_1_2,excepted_endpoints,2296
guillemot-release_1_2,exceptions,14
guillemot-release_1_2,hold_slack_ns,0.00279
guillemot-release_1_2,max_delays_ns,10.889
guillemot-release_1_2,period_ns,0.889
guillemot-release_1_2,power_mw,408.642
guillemot-release_1_2,setup_slack_ns,0.002062
guillemot-release_1_2,synth_cells,10497
guillemot-release_1_2,timed_endpoints,12616
guillemot-release_1_2,wire_length_um,236290
guillemot-release_1_3,bench_gpixel_per_s,2.2419
guillemot-release_1_3,cell_area_um2,1929.78
guillemot-release_1_3,core_area_um2,171955
guillemot-release_1_3,die_area_um2,173861
guillemot-release_1_3,excepted_endpoints,2296
guillemot-release_1_3,exceptions,14
guillemot-release_1_3,hold_slack_ns,0.002512
guillemot-release_1_3,max_delays_ns,10.889
guillemot-release_1_3,period_ns,0.889
guillemot-release_1_3,power_mw,408.651
guillemot-release_1_3,setup_slack_ns,0.003584
guillemot-release_1_3,synth_cells,10497
guillemot-release_1_3,timed_endpoints,12616
guillemot-release_1_3,wire_length_um,236504
guillemot-release_1_4,bench_gpixel_per_s,2.2419
guillemot-release_1_4,cell_area_um2,1929.78
guillemot-release_1_4,core_area_um2,171955
guillemot-release_1_4,die_area_um2,173861
guillemot-release_1_4,excepted_endpoints,2296
guillemot-release_1_4,exceptions,14
guillemot-release_1_4,hold_slack_ns,0.003672
guillemot-release_1_4,max_delays_ns,10.889
guillemot-release_1_4,period_ns,0.889
guillemot-release_1_4,power_mw,408.651
guillemot-release_1_4,setup_slack_ns,0.004324
guillemot-release_1_4,synth_cells,10497
guillemot-release_1_4,timed_endpoints,12616
guillemot-release_1_4,wire_length_um,236572
guillemot_slice,bench_gpixel_per_s,2.2419
guillemot_slice,cell_area_um2,4147.72
guillemot_slice,core_area_um2,17246.9
guillemot_slice,die_area_um2,17818.9
guillemot_slice,excepted_endpoints,0
guillemot_slice,exceptions,4
guillemot_slice,hold_slack_ns,0.007424
guillemot_slice,period_ns,0.889
guillemot_slice,power_mw,50.5193
guillemot_slice,setup_slack_ns,0.00976
guillemot_slice,synth_cells,25513
guillemot_slice,timed_endpoints,15768
guillemot_slice,wire_length_um,154128
guillemot_slice-release_1_3,bench_gpixel_per_s,2.2419
guillemot_slice-release_1_3,cell_area_um2,4198.53
guillemot_slice-release_1_3,core_area_um2,17246.9
guillemot_slice-release_1_3,die_area_um2,17818.9
guillemot_slice-release_1_3,excepted_endpoints,0
guillemot_slice-release_1_3,exceptions,4
guillemot_slice-release_1_3,hold_slack_ns,0.007424
guillemot_slice-release_1_3,period_ns,0.889
guillemot_slice-release_1_3,power_mw,50.5204
guillemot_slice-release_1_3,setup_slack_ns,0.009399
guillemot_slice-release_1_3,synth_cells,25513
guillemot_slice-release_1_3,timed_endpoints,15768
guillemot_slice-release_1_3,wire_length_um,154744
guillemot_slice-release_1_4,bench_gpixel_per_s,2.2419
guillemot_slice-release_1_4,cell_area_um2,4198.53
guillemot_slice-release_1_4,core_area_um2,17246.9
guillemot_slice-release_1_4,die_area_um2,17818.9
guillemot_slice-release_1_4,excepted_endpoints,0
guillemot_slice-release_1_4,exceptions,4
guillemot_slice-release_1_4,hold_slack_ns,0.007424
guillemot_slice-release_1_4,period_ns,0.889
guillemot_slice-release_1_4,power_mw,50.5204
guillemot_slice-release_1_4,setup_slack_ns,0.009399
guillemot_slice-release_1_4,synth_cells,25513
guillemot_slice-release_1_4,timed_endpoints,15768
guillemot_slice-release_1_4,wire_length_um,154744
