name,figure,value
marabou_dcc,bench_cycles,22796
marabou_dcc,bench_line_cycles,1024
marabou_dcc,cell_area_um2,1.13807e+06
marabou_dcc,core_area_um2,4.64616e+06
marabou_dcc,die_area_um2,4.86968e+06
marabou_dcc,excepted_endpoints,2742
marabou_dcc,exceptions,12
marabou_dcc,hold_slack_ns,0.037824
marabou_dcc,max_delays_ns,8.51
marabou_dcc,period_ns,8.51
marabou_dcc,power_mw,87.7873
marabou_dcc,setup_slack_ns,0.116919
marabou_dcc,synth_cells,48992
marabou_dcc,timed_endpoints,38965
marabou_dcc,wire_length_um,4.03659e+06
