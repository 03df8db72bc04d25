name,figure,value
lobatse_tr,bench_cycles,4000
lobatse_tr,bench_out_samples_per_cycle,8
lobatse_tr,cell_area_um2,10927.8
lobatse_tr,core_area_um2,19815.7
lobatse_tr,die_area_um2,21077.2
lobatse_tr,excepted_endpoints,16
lobatse_tr,exceptions,7
lobatse_tr,hold_slack_ns,0.00084
lobatse_tr,max_delays_ns,1.155
lobatse_tr,period_ns,0.889
lobatse_tr,power_mw,100.746
lobatse_tr,setup_slack_ns,0.005656
lobatse_tr,synth_cells,75130
lobatse_tr,timed_endpoints,35448
lobatse_tr,wire_length_um,378712
