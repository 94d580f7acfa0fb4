name,figure,value
marabou_dcc,bench_cycles,22796
marabou_dcc,bench_line_cycles,1024
marabou_dcc,cell_area_um2,1.11868e+06
marabou_dcc,core_area_um2,4.64616e+06
marabou_dcc,die_area_um2,4.86968e+06
marabou_dcc,excepted_endpoints,2730
marabou_dcc,exceptions,12
marabou_dcc,hold_slack_ns,0.044204
marabou_dcc,max_delays_ns,8.51
marabou_dcc,period_ns,8.51
marabou_dcc,power_mw,84.3139
marabou_dcc,setup_slack_ns,0.026275
marabou_dcc,synth_cells,48649
marabou_dcc,timed_endpoints,38451
marabou_dcc,wire_length_um,3.86057e+06
