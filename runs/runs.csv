run,commit,stage,core_wns_ps,core_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth-nb-trial,945c362,synthesis,,,,,,,86911,"NB 12: 85895 cells, NB 16: 86911, NB 18: 88135; about 250 cells a bank"
place-trial,f861e96,placement,-426.6,-2881.0,,,,14349.6,102029,"ideal clocks, SS; register to register +12.8 ps; all misses are scan_in into chain heads; arbiter loop +127.7 ps"
synth-gating,115c143,synthesis,-98.8,-28719,,,,23147.0,63951,"RTL f861e96; ideal clocks; 971 inferred clock gates on sets of 16 bits or more, area goal at high effort; was 86783 cells, 24968.0 um2"
place-gating,ad9e056,placement,-10.1,-10.1,,,,12266.5,77856,"ideal clocks, SS; one endpoint in u_grid_writer lookahead; fft_clk +974.1 ps; arbiter loop +129.3 ps; core 279.9 x 175.0 um at 51.8%"
