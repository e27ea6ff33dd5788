name,figure,value
afton_agc,bench_agc_loop_cycles,8
afton_agc,bench_chain_msps,546
afton_agc,bench_lms_loop_cycles,5
afton_agc,bench_workload_from_ns,36494.5
afton_agc,bench_workload_to_ns,80662.9
afton_agc,cell_area_um2,361131
afton_agc,core_area_um2,5.25089e+06
afton_agc,die_area_um2,5.29955e+06
afton_agc,die_aspect_ratio,4.97657
afton_agc,excepted_endpoints,174
afton_agc,exceptions,17
afton_agc,hold_slack_ns,0.03237
afton_agc,max_delays_ns,7.3
afton_agc,period_ns,7.326
afton_agc,power_mw,285.318
afton_agc,setup_slack_ns,0.084602
afton_agc,synth_cells,13971
afton_agc,timed_endpoints,9973
afton_agc,wire_length_um,2.15547e+06
afton_chain,bench_agc_loop_cycles,8
afton_chain,bench_chain_msps,546
afton_chain,bench_lms_loop_cycles,5
afton_chain,bench_workload_from_ns,36494.5
afton_chain,bench_workload_to_ns,80662.9
afton_chain,cell_area_um2,434447
afton_chain,core_area_um2,905418
afton_chain,die_area_um2,921839
afton_chain,excepted_endpoints,0
afton_chain,exceptions,1
afton_chain,hold_slack_ns,0.053688
afton_chain,period_ns,7.326
afton_chain,power_mw,61.0123
afton_chain,setup_slack_ns,0.164102
afton_chain,synth_cells,23404
afton_chain,timed_endpoints,9493
afton_chain,wire_length_um,1.31934e+06
