name,figure,value
redm,bench_gather_re_per_cycle,3.477
redm,cell_area_um2,13428
redm,core_area_um2,48977.6
redm,die_area_um2,51426.1
redm,excepted_endpoints,770
redm,exceptions,8
redm,hold_slack_ns,0.015443
redm,max_delays_ns,25.9345
redm,period_ns,1.01725
redm,power_mw,60.3867
redm,setup_slack_ns,0.060546
redm,synth_cells,63208
redm,timed_endpoints,88078
redm,wire_length_um,723457
