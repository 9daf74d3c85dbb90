name,figure,value
aic_tile,bench_cycles_per_pixel,16
aic_tile,cell_area_um2,3177.75
aic_tile,core_area_um2,5263.26
aic_tile,die_area_um2,5603.04
aic_tile,excepted_endpoints,0
aic_tile,exceptions,4
aic_tile,hold_slack_ns,0.006236
aic_tile,period_ns,0.943
aic_tile,power_mw,2.02273
aic_tile,setup_slack_ns,0.017685
aic_tile,synth_cells,23407
aic_tile,timed_endpoints,9176
aic_tile,wire_length_um,102228
aic_top,bench_cycles_per_pixel,16
aic_top,cell_area_um2,2508.37
aic_top,core_area_um2,97481.2
aic_top,die_area_um2,100345
aic_top,excepted_endpoints,1072
aic_top,exceptions,20
aic_top,hold_slack_ns,0.004045
aic_top,max_delays_ns,14.943
aic_top,period_ns,0.943
aic_top,power_mw,93.4268
aic_top,setup_slack_ns,0.020502
aic_top,synth_cells,9948
aic_top,timed_endpoints,16412
aic_top,wire_length_um,301631
aic_top_eco1,bench_cycles_per_pixel,16
aic_top_eco1,cell_area_um2,2536.89
aic_top_eco1,core_area_um2,97481.2
aic_top_eco1,die_area_um2,100345
aic_top_eco1,excepted_endpoints,1128
aic_top_eco1,exceptions,20
aic_top_eco1,hold_slack_ns,0.004045
aic_top_eco1,max_delays_ns,14.943
aic_top_eco1,period_ns,0.943
aic_top_eco1,power_mw,93.4337
aic_top_eco1,setup_slack_ns,0.018487
aic_top_eco1,synth_cells,10133
aic_top_eco1,timed_endpoints,16522
aic_top_eco1,wire_length_um,304130
