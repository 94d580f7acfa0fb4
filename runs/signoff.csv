name,figure,value
marabou_dcc,bench_cycles,22796
marabou_dcc,bench_line_cycles,1024
marabou_dcc,cell_area_um2,1.14662e+06
marabou_dcc,core_area_um2,4.64616e+06
marabou_dcc,die_area_um2,4.86968e+06
marabou_dcc,excepted_endpoints,2746
marabou_dcc,exceptions,12
marabou_dcc,hold_slack_ns,0.05016
marabou_dcc,max_delays_ns,8.51
marabou_dcc,period_ns,8.51
marabou_dcc,power_mw,87.8562
marabou_dcc,setup_slack_ns,0.148034
marabou_dcc,synth_cells,48992
marabou_dcc,timed_endpoints,38967
marabou_dcc,wire_length_um,4.04721e+06
