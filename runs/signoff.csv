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
