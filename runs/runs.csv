run,level,variant,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
tile_place_1,aic_tile,LANES=4 outline 50.436x108.0,place,4.0,0.0,,,,3042.2,22818,tile_place_1.rst
tile_place_2,aic_tile,LANES=4 outline 50.436x108.0,place,17.5,0.0,,,,3010.4,22438,tile_place_1.rst
tile_place_3,aic_tile,LANES=4 outline 52.272x107.19,place,23.3,0.0,,,,3021.3,22559,tile_place_2.rst
tile_lanes2,aic_tile,LANES=2 outline 52.272x107.19,place,20.4,0.0,1.8,,,2279.7,16242,tile_lanes.rst
tile_place_4,aic_tile,LANES=4 outline 52.272x107.19,place,24.8,0.0,1.8,,,3022.5,22573,tile_place_2.rst
tile_place_5,aic_tile,LANES=4 outline 52.272x107.19 chain pins near the spine,place,22.1,0.0,1.8,,,3020.7,22551,tile_floorplan.rst
top_global_place_1,aic_top,one fence of three bands,global_place,,,,,,,9944,top_floorplan.rst
top_place_1,aic_top,two fences; scan ports at the southwest corner,place,-123.2,-318.1,-0.1,,,1932.2,11347,top_place_1.rst
top_place_2,aic_top,tiles' scan ports below the array,place,28.7,0.0,-3.4,,,1914.6,11271,top_place_1.rst
top_place_3,aic_top,slew limit of 120 ps; chain 26 on reg_clk,place,29.5,0.0,-4.0,,,2202.5,12670,top_place_1.rst
tile_route_1,aic_tile,LANES=4 clock tree routing hold ECO,finish,18.7,0.0,6.2,,0,3177.8,23899,tile_route_1.rst
tile_cts_1,aic_tile,own clock tree with leaves within 20 um,cts,12.8,0.0,4.2,,,3302.9,24504,tile_clock_tree.rst
tile_cts_2,aic_tile,own clock tree with leaves for every gate within 40 um,cts,16.0,0.0,6.8,,,3163.0,23697,tile_clock_tree.rst
tile_route_wide,aic_tile,clock root net routed 0.12 um wide,route,17.2,0.0,-6.1,0,0,3171.0,23806,tile_route_1.rst
tile_eco_free,aic_tile,hold ECO with every cell free to move,eco,18.8,0.0,0.4,1,0,3172.8,23831,tile_route_1.rst
tile_signoff_2,aic_tile,sign-off after the gatesim and structure fixes,signoff,17.7,0.0,6.2,,0,3177.8,23899,tile_route_1.rst
top_cts_stock,aic_top,stock tree with SRAMs hung on leaves,cts,,,,,,,,top_clock_tree.rst
top_cts_1,aic_top,own tree with balanced taps,cts,12.5,0.0,2.8,,,,15406,top_clock_tree.rst
top_ir,aic_top,M8 and M9 mesh at 5.4 um over the whole core,pdn,,,,,,,,top_ir.rst
top_route_1,aic_top,routed with hold ECO; first whole sign-off run,signoff,0.3,0.0,3.8,0,0,2508.8,15728,top_route_1.rst
top_eco_split,aic_top,ECO with a root buffer per trunk and slew repair,eco,-14.5,-26.3,-4.0,,0,,15746,top_route_1.rst
top_eco_round2,aic_top,second ECO round with 15 ps setup margin,eco,-50.7,-178.7,4.0,,0,,,top_route_1.rst
top_route_2,aic_top,one ECO round with strong slew buffers and 15 ps setup margin,signoff,4.8,0.0,-4.1,0,0,2524.2,15757,top_route_1.rst
top_route_3,aic_top,second ECO round,signoff,15.9,0.0,4.0,0,0,2527.4,15792,top_route_1.rst
tile_rebuild_1,aic_tile,clean rebuild from synthesis with content stamps,finish,18.7,0.0,6.2,,0,3177.8,23899,tile_rebuild_1.rst
top_place_4,aic_top,registered credit loop; wire length limit 45 um,place,20.7,0.0,-5.3,,,2231.2,14433,top_route_4.rst
top_cts_2,aic_top,taps balanced on their sinks' range,cts,13.1,0.0,3.0,,,,16519,top_route_4.rst
top_gr_wire45,aic_top,wire length limit 45 um at global route; stopped in detailed route,route,-9.2,-15.0,3.0,0,,,18533,top_route_4.rst
tile_signoff_3,aic_tile,sign-off of the rebuilt tile,signoff,17.7,0.0,6.2,,0,3177.8,23899,tile_rebuild_1.rst
top_place_5,aic_top,registered credit loop; no wire length limit,place,35.2,0.0,-3.8,,,2202.2,12698,top_route_4.rst
top_cts_3,aic_top,taps balanced on their range,cts,10.4,0.0,2.2,,,,14829,top_route_4.rst
top_gr_5,aic_top,global route of the closure run,route,2.3,0.0,3.9,0,,,15080,top_route_4.rst
top_place_6,aic_top,fence members kept inside their fence,place,36.5,0.0,-3.8,,,2202.2,12698,top_route_5.rst
top_cts_4,aic_top,fence members kept inside their fence,cts,15.9,0.0,2.2,,,,14969,top_route_5.rst
top_route_5,aic_top,routed with fence members kept inside; markers 0 after pass 6,route,52.7,0.0,-17.8,0,0,,15174,top_route_5.rst
top_eco_5,aic_top,first ECO round on the routed top,eco,25.6,0.0,-8.7,,0,,,top_route_5.rst
top_eco2_5,aic_top,second ECO round; finish and GDS,finish,25.6,0.0,4.0,,0,2509.1,15499,top_route_5.rst
closure_1,both,make signoff from a clean checkout (0e145a8); both levels SIGNOFF PASS; flat hold -4.2 ps at the chain end,signoff,22.7,0.0,2.8,0,0,2504.6,15437,closure_1.rst
top_route_6,aic_top,ECO with the tile's early delays derated to 0.87; flat hold +4.0 ps and chain end +14.4 ps,finish,31.1,0.0,4.0,,0,,,top_route_6.rst
closure_2,both,make signoff from a clean checkout (3ab3d33); both levels SIGNOFF PASS and every project script passes,signoff,22.2,0.0,4.0,0,0,2510.3,15523,closure_2.rst
top_cts_mirror,aic_top,optimize_mirroring in a session of its own on closure_2's placed database; three runs byte for byte the same,cts,,,,,,,,top_cts_mirror.rst
release_1,both,make signoff RELEASE=1 from a clean checkout (b7538fb); tile SIGNOFF PASS; top stopped in its first ECO round on DRT-1231,route,55.3,0.0,-19.5,,0,,,release_1.rst
release_2,both,make signoff RELEASE=1 from a clean checkout (1c96023); both levels SIGNOFF PASS under the release bars and every project script passes; release 1.0,signoff,22.2,0.0,4.0,0,0,2510.3,15523,release_2.rst
top_eco_pad,aic_top,ECO round on release_1's routed top with one free site each side of its new cells; failed with 117 markers named,eco,,,,,117,,,top_eco_channels.rst
top_eco_channels,aic_top,ECO round on release_1's routed top with new cells kept out of the channels beside the bands and padded; 0 markers,eco,37.9,0.0,1.1,,0,,,top_eco_channels.rst
repeat_3,both,second clean build of 9c836b7 beside release_3; every stage of both levels byte for byte the same,finish,20.5,0.0,4.0,,0,2508.4,15490,repeat_1.rst
release_3,both,make signoff RELEASE=1 from a clean checkout (9c836b7); both levels SIGNOFF PASS under the release bars and every project script passes; release 1.0.1,signoff,20.5,0.0,4.0,0,0,2508.4,15490,release_3.rst
change_1,aic_top_eco1,release 1.1 change with the new cells at the mean of their pins; the router stalled at 267 violations after 9 passes and the run was stopped,change,,,,,267,,,change_1.rst
change_2,aic_top_eco1,new cells spread over bins of the east band at 55%; the count's gate enable missed setup behind start_accept,change,-16.7,-16.7,0.8,,0,,,change_1.rst
change_3,aic_top_eco1,count cleared by the registered start; repair on wire-load models left a scan hold miss and 24 slew misses,change,38.5,0.0,-5.3,,0,,,change_1.rst
change_4,aic_top_eco1,repair on placement estimates; database written after extraction without the router's patches,change,36.7,0.0,2.9,,0,,,change_1.rst
change_5,aic_top_eco1,commit 821a5be by make on release 1.0.1's top; sign-off passed 29 checks and missed the goal on nets routed again (444 of 400) and the record row,signoff,20.6,0.0,2.9,,0,2536.9,15701,change_1.rst
change_6,aic_top_eco1,new flip-flops stitched as one run (change_6_scan_run.patch); 472 nets with new wires against 449 for change_5 by the same DEF comparison,route,37.4,0.0,4.0,,0,,,change_1.rst
change_7,aic_top_eco1,as change_6 with a padding of 2 sites; 441 nets with new wires,route,37.0,0.0,2.9,,0,,,change_1.rst
change_8,aic_top_eco1,as change_6 with bins filled to 45%; repair failed (RSZ-3006) on a buffer before a locked start flip-flop,place,,,,,,,,change_1.rst
change_9,aic_top_eco1,every unchanged net held fixed during the detailed route (change_9_held_wires.patch); stopped at 79 violations after 9 passes,route,,,,,79,,,change_1.rst
change_10,aic_top_eco1,as change_9 for 8 passes then the 43 held nets named by markers given back; stopped at 145 violations,route,,,,,145,,,change_1.rst
release_4,all,make signoff RELEASE=1 from a clean checkout (27f62f9) on a new machine; stopped in the top's sign-off; its change stage gave change_5's figures and the record row of aic_top_eco1,change,36.7,0.0,2.9,,0,,,release_5.rst
repeat_4,both,clean build of release 1.0.1's commit 9438b6a beside release_4; tile and top byte for byte those of release_4 and release_5,finish,,,,,0,,,release_5.rst
release_5,all,make signoff RELEASE=1 from a clean checkout (d64ed59); aic_tile and aic_top SIGNOFF PASS and aic_top_eco1 30 passed with goals failed on nets rerouted (444 of 400); every project script passes; release 1.1,signoff,20.6,0.0,2.9,0,0,2536.9,15701,release_5.rst
change_11,aic_top_eco1,nets farther than 8 um from every new cell held during the route (change_11_near_free.patch); change_5's passes and 449 nets by the DEF comparison,route,36.7,0.0,2.9,,0,,,change_1.rst
change_12,aic_top_eco1,as change_11 with a margin of 2 um; the same 449 nets,route,36.7,0.0,2.9,,0,,,change_1.rst
change_13,aic_top_eco1,new cells only in bins with at most the band's median M2 wire (change_13_access_bins.patch); repair failed (RSZ-3006) on a buffer before a locked start flip-flop,place,,,,,,,,change_1.rst
release_6,all,make signoff RELEASE=1 from a clean checkout (7f9b537); stopped after 1 h 17 min in the top's ECO stage when change_14 changed the change stage,eco,,,,,,,,release_7.rst
change_14,aic_top_eco1,new cells moved within 1.5 um to places where kept wires leave their pins free (access.tcl); router 768 to 0 in 5 passes; 377 nets by the DEF comparison and 373 by sign-off (at most 400),route,34.6,0.0,4.0,,0,,,change_1.rst
release_7,all,make signoff RELEASE=1 from a clean checkout (74ea443); aic_tile aic_top and aic_top_eco1 SIGNOFF PASS under the release bars (nets rerouted 373 of 400); every project script passes with the floorplan check on each final database; release 1.1.1,signoff,18.5,0.0,4.0,0,0,2536.9,15701,release_7.rst
