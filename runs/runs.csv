run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place-lane-1,rxdsp_lane,place,-0.0254,-0.1538,,0,,7347
place-lane-2,rxdsp_lane,place,-0.0055,-0.0055,0.0255,0,,6575
place-top-1,rxdsp,place,0.0205,0.0000,0.0313,0,,48364
place-lane-3,rxdsp_lane,place,0.0157,0.0000,0.0243,0,,6596
place-lane-3,rxdsp,place,0.0304,0.0000,0.0332,0,,48359
place-lane-4,rxdsp_lane,place,0.0072,0.0000,0.0275,0,,6425
place-lane-4,rxdsp,place,0.0305,0.0000,0.0323,0,,48314
route-lane-1,rxdsp_lane,route,0.0103,0.0000,0.0043,0,0,6491
route-lane-1,rxdsp_lane,route,0.0009,0.0000,0.0067,0,0,6537
route-lane-1,rxdsp_lane,signoff,0.0066,0.0000,0.0007,0,0,6511
route-top-1,rxdsp,route,,,,27213,,48649
route-top-1,rxdsp,route,0.0192,0.0000,0.0089,0,0,49141
route-top-1,rxdsp,route,0.0034,0.0000,0.0097,0,0,48999
route-top-1,rxdsp,signoff,-0.4138,-45.9400,0.0095,0,0,48999
route-lane-2,rxdsp_lane,route,0.0071,0.0000,0.0137,0,0,6606
route-lane-2,rxdsp_lane,signoff,0.0065,0.0000,0.0133,0,0,6568
route-top-2,rxdsp,route,0.0196,0.0000,0.0067,0,0,48920
route-top-2,rxdsp,signoff,0.0136,0.0000,0.0067,0,0,48920
signoff-top-4,rxdsp,signoff,0.0231,0.0000,0.0106,0,0,48920
route-3,rxdsp_lane,route,0.0081,0.0000,0.0138,0,0,6605
route-3,rxdsp,route,0.0265,0.0000,0.0101,0,0,48831
signoff-lane-6,rxdsp_lane,signoff,0.0051,0.0000,0.0132,0,0,6567
route-4,rxdsp,route,0.0379,0.0000,0.0097,0,0,48843
signoff-lane-7,rxdsp_lane,signoff,0.0064,0.0000,0.0133,0,0,6568
signoff-top-5,rxdsp,signoff,0.0367,0.0000,0.0089,0,0,48843
signoff-lane-8,rxdsp_lane,signoff,0.0064,0.0000,0.0133,0,0,6568
signoff-lane-9,rxdsp_lane,signoff,0.0064,0.0000,0.0133,0,0,6568
signoff-top-6,rxdsp,signoff,0.0367,0.0000,0.0089,0,0,48843
signoff-lane-10,rxdsp_lane,signoff,0.0193,0.0000,0.0134,0,0,6556
signoff-top-7,rxdsp,signoff,0.0448,0.0000,0.0074,0,0,48511
release-1,rxdsp_lane,signoff,0.0193,0.0000,0.0134,0,0,6556
release-1,rxdsp,signoff,0.0448,0.0000,0.0074,0,0,48511
capture-1,rxdsp_lane,capture,0.7236,0.0000,0.0138,,,
capture-1,rxdsp,capture,1.6368,0.0000,0.0095,,,
release-1-0-1,rxdsp_lane,signoff,0.0193,0.0000,0.0134,0,0,6556
release-1-0-1,rxdsp,signoff,0.0448,0.0000,0.0074,0,0,48511
release-1-1,rxdsp_lane,signoff,0.0218,0.0000,0.0120,0,0,6376
release-1-1,rxdsp,signoff,0.0424,0.0000,0.0067,0,0,45948
grid-1,rxdsp,route,0.0449,0.0000,0.0061,0,0,48775
insertion-1,rxdsp,flat,0.0209,0.0000,0.0302,,,
faults-1,rxdsp_lane,faults,,,,,,
faults-1,rxdsp,faults,,,,,,
mutants-3,rxdsp_lane,mutants,,,,,,
mutants-3,rxdsp,mutants,,,,,,
bench-time-1,rxdsp_lane,bench,,,,,,
bench-time-1,rxdsp,bench,,,,,,
insertion-1,rxdsp_lane,trial-signoff,0.0332,0.0000,0.0128,,,
insertion-1,rxdsp,trial-signoff,0.0361,0.0000,0.0100,,,
ci-3,both,ci,,,,,,
release-1-1-1,rxdsp_lane,signoff,0.0218,0.0000,0.0120,0,0,6376
release-1-1-1,rxdsp,signoff,0.0424,0.0000,0.0067,0,0,45948
bench-time-2,rxdsp_lane,bench,,,,,,
bench-time-2,rxdsp,bench,,,,,,
release-1-1-2,rxdsp_lane,signoff,0.0218,0.0000,0.0120,0,0,6376
release-1-1-2,rxdsp,signoff,0.0424,0.0000,0.0067,0,0,45948
ci-4,both,ci,,,,,,
checks-8,rxdsp_lane,flat,0.0209,0.0000,0.0131,,,
checks-8,rxdsp,flat,0.0209,0.0000,0.0119,,,
insertion-2,rxdsp,signoff,0.0254,0.0000,0.0107,,,
insertion-2,rxdsp_lane,signoff,0.0448,0.0000,0.0114,,,
insertion-2,rxdsp,flat,0.0188,0.0000,0.0105,,,
release-1-2,rxdsp_lane,signoff,0.0448,0.0000,0.0114,0,0,6487
release-1-2,rxdsp,signoff,0.0497,0.0000,0.0099,0,0,46131
release-1-2,rxdsp,flat,0.0417,0.0000,0.0046,,,
repairs-1,rxdsp,flat,0.0316,0.0000,0.0130,,,
release-1-3,rxdsp_lane,signoff,0.0452,0.0000,0.0128,0,0,6467
release-1-3,rxdsp,signoff,0.0489,0.0000,0.0162,0,0,46134
release-1-3,rxdsp,flat,0.0316,0.0000,0.0130,,,
release-1-4,rxdsp_lane,signoff,0.0322,0.0000,0.0123,0,0,6502
release-1-4,rxdsp,signoff,0.0391,0.0000,0.0140,0,0,46237
release-1-4,rxdsp,flat,0.0286,0.0000,0.0130,,,
