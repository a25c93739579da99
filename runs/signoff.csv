name,figure,value
redm,bench_gather_re_per_cycle,3.477
redm,cell_area_um2,13793.4
redm,core_area_um2,50194.4
redm,die_area_um2,51426.1
redm,excepted_endpoints,668
redm,exceptions,8
redm,hold_slack_ns,0.01678
redm,max_delays_ns,25.9345
redm,period_ns,1.01725
redm,power_mw,60.9047
redm,setup_slack_ns,0.067554
redm,synth_cells,67797
redm,timed_endpoints,92916
redm,wire_length_um,722971
redm_eco,bench_gather_re_per_cycle,3.436
redm_eco,cell_area_um2,13834
redm_eco,cells_moved_or_resized,65
redm_eco,core_area_um2,50194.4
redm_eco,die_area_um2,51426.1
redm_eco,excepted_endpoints,668
redm_eco,exceptions,8
redm_eco,hold_slack_ns,0.01678
redm_eco,max_delays_ns,25.9345
redm_eco,period_ns,1.01725
redm_eco,power_mw,60.9609
redm_eco,setup_slack_ns,0.037191
redm_eco,synth_cells,65633
redm_eco,timed_endpoints,92956
redm_eco,wire_length_um,728231
redm_meco,bench_gather_re_per_cycle,3.436
redm_meco,cell_area_um2,13834
redm_meco,cells_added_or_removed,16
redm_meco,cells_moved_or_resized,0
redm_meco,core_area_um2,50194.4
redm_meco,die_area_um2,51426.1
redm_meco,excepted_endpoints,668
redm_meco,exceptions,8
redm_meco,hold_slack_ns,0.016988
redm_meco,max_delays_ns,25.9345
redm_meco,period_ns,1.01725
redm_meco,power_mw,60.9611
redm_meco,setup_slack_ns,0.037191
redm_meco,synth_cells,65736
redm_meco,timed_endpoints,92972
redm_meco,wire_length_um,729880
