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
