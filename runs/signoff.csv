name,figure,value
mmse_detector,bench_prb_cycles,10022
mmse_detector,bench_prb_cycles_mixed,10022
mmse_detector,cell_area_um2,9452.81
mmse_detector,core_area_um2,25604.4
mmse_detector,die_area_um2,27035.8
mmse_detector,excepted_endpoints,498
mmse_detector,exceptions,16
mmse_detector,hold_slack_ns,0.00582
mmse_detector,max_delays_ns,0.941
mmse_detector,period_ns,0.941
mmse_detector,power_mw,68.6471
mmse_detector,setup_slack_ns,0.018716
mmse_detector,synth_cells,48152
mmse_detector,timed_endpoints,56201
mmse_detector,wire_length_um,385563
mmse_detector_1125,bench_prb_cycles,10022
mmse_detector_1125,bench_prb_cycles_mixed,10022
mmse_detector_1125,cell_area_um2,9503.71
mmse_detector_1125,core_area_um2,25604.4
mmse_detector_1125,die_area_um2,27035.8
mmse_detector_1125,excepted_endpoints,498
mmse_detector_1125,exceptions,16
mmse_detector_1125,hold_slack_ns,0.006997
mmse_detector_1125,max_delays_ns,10.888
mmse_detector_1125,period_ns,0.888
mmse_detector_1125,power_mw,72.5067
mmse_detector_1125,prb_time_ns,8899.54
mmse_detector_1125,setup_slack_ns,0.019158
mmse_detector_1125,synth_cells,48267
mmse_detector_1125,timed_endpoints,56189
mmse_detector_1125,wire_length_um,387649
mmse_detector_compact,bench_prb_cycles,10022
mmse_detector_compact,bench_prb_cycles_mixed,10022
mmse_detector_compact,cell_area_um2,9264.89
mmse_detector_compact,core_area_um2,20862.5
mmse_detector_compact,die_area_um2,22156.5
mmse_detector_compact,excepted_endpoints,498
mmse_detector_compact,exceptions,16
mmse_detector_compact,hold_slack_ns,0.009075
mmse_detector_compact,max_delays_ns,0.941
mmse_detector_compact,period_ns,0.941
mmse_detector_compact,power_mw,32.6229
mmse_detector_compact,setup_slack_ns,0.027775
mmse_detector_compact,synth_cells,48204
mmse_detector_compact,timed_endpoints,56229
mmse_detector_compact,wire_length_um,367572
mmse_detector_eco,bench_prb_cycles,10022
mmse_detector_eco,bench_prb_cycles_mixed,10022
mmse_detector_eco,cell_area_um2,9453.18
mmse_detector_eco,core_area_um2,25604.4
mmse_detector_eco,die_area_um2,27035.8
mmse_detector_eco,excepted_endpoints,498
mmse_detector_eco,exceptions,16
mmse_detector_eco,hold_slack_ns,0.00582
mmse_detector_eco,max_delays_ns,0.941
mmse_detector_eco,period_ns,0.941
mmse_detector_eco,power_mw,68.6473
mmse_detector_eco,setup_slack_ns,0.018716
mmse_detector_eco,synth_cells,48156
mmse_detector_eco,timed_endpoints,56201
mmse_detector_eco,wire_length_um,385589
mmse_detector_lp,bench_prb_cycles,10022
mmse_detector_lp,bench_prb_cycles_mixed,10022
mmse_detector_lp,cell_area_um2,9184.29
mmse_detector_lp,core_area_um2,25604.4
mmse_detector_lp,die_area_um2,27035.8
mmse_detector_lp,excepted_endpoints,498
mmse_detector_lp,exceptions,16
mmse_detector_lp,hold_slack_ns,0.008447
mmse_detector_lp,max_delays_ns,0.941
mmse_detector_lp,period_ns,0.941
mmse_detector_lp,power_mw,32.8472
mmse_detector_lp,setup_slack_ns,0.017372
mmse_detector_lp,synth_cells,48204
mmse_detector_lp,timed_endpoints,56229
mmse_detector_lp,wire_length_um,381092
mmse_detector_metal,bench_prb_cycles,10022
mmse_detector_metal,bench_prb_cycles_mixed,10022
mmse_detector_metal,cell_area_um2,9316.58
mmse_detector_metal,core_area_um2,20862.5
mmse_detector_metal,die_area_um2,22156.5
mmse_detector_metal,excepted_endpoints,498
mmse_detector_metal,exceptions,16
mmse_detector_metal,hold_slack_ns,0.008546
mmse_detector_metal,max_delays_ns,0.941
mmse_detector_metal,period_ns,0.941
mmse_detector_metal,power_mw,32.7493
mmse_detector_metal,setup_slack_ns,0.023669
mmse_detector_metal,synth_cells,48214
mmse_detector_metal,timed_endpoints,56229
mmse_detector_metal,wire_length_um,369105
mmse_detector_spare,bench_prb_cycles,10022
mmse_detector_spare,bench_prb_cycles_mixed,10022
mmse_detector_spare,cell_area_um2,9316.58
mmse_detector_spare,core_area_um2,20862.5
mmse_detector_spare,die_area_um2,22156.5
mmse_detector_spare,excepted_endpoints,498
mmse_detector_spare,exceptions,16
mmse_detector_spare,hold_slack_ns,0.008546
mmse_detector_spare,max_delays_ns,0.941
mmse_detector_spare,period_ns,0.941
mmse_detector_spare,power_mw,32.7485
mmse_detector_spare,setup_slack_ns,0.023669
mmse_detector_spare,synth_cells,48204
mmse_detector_spare,timed_endpoints,56229
mmse_detector_spare,wire_length_um,369000
