run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,2026-12-21,synth,-35,,,,,24300,62337
r02,2026-12-21,synth,1,,,,,24482,65282
r03,2026-12-21,place,-267.2,-118621.7,10.6,,,26133,62013
r04,2026-12-21,cts,-90.0,-61382.2,0.9,,,26092,57487
r05,2026-12-21,cts,5.4,0.0,5.1,,,25773,55521
r06,2026-12-21,route,,,,,612,,
r07,2026-12-21,route,,,,,1501,,
r08,2026-12-21,route,,,,,8,,
r09,2026-12-21,final,10.1,0.0,5.9,0,0,25971,67109
r10,2026-12-21,final,13.1,0.0,1.0,0,0,26006,67363
r11,2026-12-21,final,13.1,0.0,1.0,0,0,26006,67363
r12,2026-12-21,eco,13.1,0.0,12.0,0,0,26033,67740
r13,2026-12-21,signoff,21.7,0.0,8.8,0,0,26033,67740
r14,2026-12-21,eco,15.0,0.0,12.0,0,0,26079,67535
r15,2026-12-21,signoff,21.4,0.0,8.1,0,0,26079,67535
r16,2026-12-21,signoff,21.4,0.0,8.1,0,0,26079,67535
r17,2026-12-21,views,15.2,0.0,1.4,,,26079,67535
r18,2026-12-21,function,,,,,,,
r19,2026-12-21,release,21.4,0.0,8.1,0,0,26079,67535
r20,2026-12-21,release,21.4,0.0,8.1,0,0,26079,67535
r21a,2026-12-22,eco,,,-11.4,0,0,26153,
r21b,2026-12-22,eco,7.7,0.0,9.0,0,0,26153,
r21c,2026-12-22,eco,3.9,0.0,9.0,0,0,26156,
r21,2026-12-22,eco,21.4,0.0,7.5,0,0,26159,68280
r22,2026-12-22,release,21.4,0.0,7.5,0,0,26159,68280
r24,2026-12-22,metal_eco,17.0,,8.0,0,0,26159,
r25,2026-12-22,metal_eco,21.4,0.0,7.8,0,0,26159,
r26,2026-12-22,record,21.4,0.0,7.8,0,0,26159,68280
r27,2026-12-22,release_failed,21.4,0.0,7.8,0,0,26159,68280
r28,2026-12-22,record,21.4,0.0,7.5,0,0,26159,68280
r29,2026-12-23,release,21.4,0.0,7.8,0,0,26159,68280
r30,2026-12-23,place,-28.1,-125.7,18.6,,,25547,55875
r31,2026-12-23,eco,2.6,0.0,6.2,0,0,26408,70504
r32,2026-12-23,record,2.4,0.0,4.7,0,0,26408,70504
r33,2026-12-23,release,2.4,0.0,4.7,0,0,26408,70504
r34,2026-12-23,release,2.4,0.0,4.7,0,0,26408,70504
r35,2026-12-24,eco,2.8,0.0,6.5,0,0,26492,72280
r36,2026-12-24,record,2.7,0.0,6.4,0,0,26492,72280
r37,2026-12-24,release,2.7,0.0,6.4,0,0,26492,72280
