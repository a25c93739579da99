name,figure,value
redm,bench_gather_re_per_cycle,3.477
redm,cell_area_um2,13202.4
redm,core_area_um2,48977.6
redm,die_area_um2,50961.4
redm,excepted_endpoints,770
redm,exceptions,8
redm,hold_slack_ns,0.005431
redm,max_delays_ns,25.9345
redm,period_ns,1.01725
redm,power_mw,60.1417
redm,setup_slack_ns,0.055068
redm,synth_cells,63208
redm,timed_endpoints,88078
redm,wire_length_um,717807
