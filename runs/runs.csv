run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,agg_slice,global placement,60.6,0,not run,not run,not run,3985,outline 263 x 1972 sites from the synthesis rule; placed utilization 52.7%
001,agg_slice,global placement,93.4,0,not run,0,not run,3997,outline 271 x 2033 sites from the placed scan netlist; density 0.65
002,agg_slice,global placement,135.6,0,not run,0,not run,3997,density 0.5; kept
002,agg_slice,global placement,58.3,0,not run,0,not run,4011,uniform density
003,aqaba_agg,global placement,91.3,0,not run,0,not run,41918,bus stages placed freely
003,aqaba_agg,global placement,98.5,0,not run,0,not run,42013,bus stages fenced at the spine's ends; kept
004,agg_slice,global placement,109.2,0,not run,not run,not run,3998,first placement of the ready netlists
004,aqaba_agg,global placement,57.6,0,not run,0,not run,41879,first placement of the ready netlists
005,aqaba_agg,global placement,142.6,0,not run,0,not run,42248,lanes placed freely; kept
005,aqaba_agg,global placement,69.0,0,not run,0,not run,42113,lanes fenced against their tables in 8 um strips
005,aqaba_agg,global placement (failed),not run,not run,not run,not run,not run,not run,lanes fenced across the full lane width; detailed placement failed (DPL-0036)
006,aqaba_agg,global placement,78.7,0,not run,0,not run,41903,placer's buffering left out; 3658 cells added
006,agg_slice,global placement,115.2,0,not run,not run,not run,3987,placer's buffering left out; 830 cells added; kept
006,aqaba_agg,global placement,57.8,0,not run,0,not run,41824,placer's buffering left out, on the new slice views; 3760 cells added; kept
007,agg_slice,global placement,73.8,0,not run,not run,not run,4445,CQ_DEPTH 16 on the 271 x 2033 outline; placed utilization 55.3%
007,agg_slice,global placement,109.4,0,not run,not run,not run,4456,CQ_DEPTH 16 on 287 x 2153 sites (116.26 x 77.49 um); placed utilization 49.5%; kept
007,aqaba_agg,global placement,70.5,0,not run,4.0% of die above 100%,not run,46159,die 244.51 x 251.10 um on the new slice views; kept
