run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct
948604c,2026-12-20,gstm_bank_group,place,26.3,0.0,n/a,n/a,n/a,10175,61
948604c,2026-12-20,gstm_bank_group,groute,-24.7,-238.8,n/a,0,n/a,10175,61
948604c,2026-12-20,gstm,place,-99.7,-232.7,n/a,n/a,n/a,76923,59
948604c,2026-12-20,gstm,groute,-369.4,-185086.7,n/a,636901,n/a,76923,59
2548adc,2026-12-20,gstm_bank_group,place,8.0,0.0,n/a,n/a,n/a,10275,57.3
c7663d3,2026-12-20,gstm_bank_group,groute,-23.1,-146.7,n/a,0,n/a,10275,57.3
d0171d6,2026-12-20,gstm,place,-129.5,-858.0,n/a,n/a,n/a,82471,60
d0171d6,2026-12-20,gstm,groute,-465.7,-87938.9,n/a,711560,n/a,82471,60
61a261b,2026-12-20,gstm,place,-82.8,-197.8,n/a,n/a,n/a,n/a,n/a
129b030,2026-12-20,gstm_bank_group,place,-204.0,-102203.0,n/a,n/a,n/a,10278,57
129b030,2026-12-20,gstm,place,-810.9,-1794.4,n/a,n/a,n/a,n/a,n/a
936c145,2026-12-20,gstm_bank_group,place,15.2,0.0,n/a,n/a,n/a,10207,56.9
87de8ab,2026-12-20,gstm,place,-12.3,-21.2,n/a,n/a,n/a,82503,60
87de8ab,2026-12-20,gstm,groute,-354.9,-63258.8,n/a,700233,n/a,82503,60
e05726a,2026-12-20,gstm_bank_group,cts,-17.8,-37.5,7.0,n/a,n/a,11112,62
38f6530,2026-12-20,gstm_bank_group,groute,-103.2,-92338.9,-100.4,0,n/a,n/a,n/a
54f9c4b,2026-12-20,gstm,place,12.7,0.0,n/a,n/a,n/a,82255,60
54f9c4b,2026-12-20,gstm,groute,-276.8,-45427.2,n/a,129277,n/a,82255,60
718e627,2026-12-20,gstm,place,15.3,0.0,n/a,n/a,n/a,82269,57
3caa8fa,2026-12-21,gstm,cts,-212.7,-140970.0,-615.4,n/a,n/a,84872,59
3caa8fa,2026-12-21,gstm,groute,n/a,n/a,n/a,354,n/a,84872,59
8006858,2026-12-21,gstm_bank_group,cts,-26.8,-74.8,7.7,n/a,n/a,11017,61
8006858,2026-12-21,gstm_bank_group,groute,-38.8,-2651.0,-17.9,0,n/a,11017,61
8006858,2026-12-21,gstm_bank_group,route,-20.9,-47.5,n/a,n/a,0,11017,61
542295d,2026-12-21,gstm_bank_group,final,-83.0,-12919.6,-12.9,n/a,0,11018,61
8006858,2026-12-21,gstm,place,-45.5,-90.4,n/a,n/a,n/a,82442,57
8006858,2026-12-21,gstm,cts,-89.8,-15108.8,-576.6,n/a,n/a,84763,58
8006858,2026-12-21,gstm,groute,-502.6,-421396.9,-423.8,322,n/a,84763,58
c10598e,2026-12-21,gstm,route,-211.0,-75271.6,n/a,n/a,105634,84763,58
c10598e,2026-12-21,gstm,final,-603.9,-765433.2,n/a,n/a,105634,84812,58
0d0d6fa,2026-12-21,gstm_bank_group,place,29.6,0.0,n/a,n/a,n/a,10471,58
0d0d6fa,2026-12-21,gstm_bank_group,cts,4.3,0.0,7.3,n/a,n/a,11137,62
0d0d6fa,2026-12-21,gstm_bank_group,groute,-63.2,-846.4,-4.0,0,n/a,n/a,n/a
0d0d6fa,2026-12-21,gstm_bank_group,route,-6.3,-14.4,-11.3,n/a,1,n/a,n/a
0d0d6fa,2026-12-21,gstm_bank_group,final,-71.8,-3070.7,-1.3,n/a,1,11241,63
0d0d6fa,2026-12-21,gstm,place,11.7,0.0,n/a,n/a,n/a,82635,57
0d0d6fa,2026-12-21,gstm,cts,-99.3,-18069.3,-566.6,n/a,n/a,84575,58
0d0d6fa,2026-12-21,gstm,groute,-500.2,-385982.5,-417.1,336,n/a,n/a,n/a
0d0d6fa,2026-12-21,gstm,route,-196.1,-44619.9,-93.6,n/a,55621,n/a,n/a
0d0d6fa,2026-12-21,gstm,final,-535.0,-680135.4,-426.4,n/a,55621,84694,58
cfeed47,2026-12-21,gstm,place,-21.9,-21.9,n/a,n/a,n/a,82215,57
cfeed47,2026-12-21,gstm,cts,-220.5,-14756.3,-474.0,n/a,n/a,84033,58
cfeed47,2026-12-21,gstm,groute,-392.2,-69859.2,n/a,506,n/a,n/a,n/a
bc19612,2026-12-21,gstm,place,62.3,0.0,n/a,n/a,n/a,84070,58
bc19612,2026-12-21,gstm,cts,-163.9,-1581.4,-273.7,n/a,n/a,87016,60
5e09d96,2026-12-21,gstm,cts,-163.9,-1581.4,-273.7,n/a,n/a,87016,60
5e09d96,2026-12-21,gstm,groute,-291.6,-88342.2,-281.1,48028,n/a,n/a,n/a
7dbc28b,2026-12-21,gstm_bank_group,place,36.1,0.0,n/a,n/a,n/a,10430,58
7dbc28b,2026-12-21,gstm_bank_group,cts,7.5,0.0,7.9,n/a,n/a,11118,62
7dbc28b,2026-12-21,gstm_bank_group,groute,-281.7,-4045.5,-13.1,0,n/a,n/a,n/a
fbb6f67,2026-12-21,gstm,place,18.2,0.0,n/a,n/a,n/a,84274,43
fbb6f67,2026-12-21,gstm,cts,-157.7,-1647.2,-287.4,n/a,n/a,86081,44
fbb6f67,2026-12-21,gstm,groute,-224.2,-35295.3,-301.0,3442,n/a,n/a,n/a
3ad6973,2026-12-21,gstm_bank_group,groute,-68.9,-406.3,-1.2,0,n/a,n/a,n/a
3ad6973,2026-12-21,gstm_bank_group,route,4.8,0.0,-5.6,n/a,0,n/a,n/a
3ad6973,2026-12-21,gstm_bank_group,final,-96.7,-3309.9,2.6,n/a,0,11158,62
77ac0fe,2026-12-21,gstm,place,18.2,0.0,n/a,n/a,n/a,84274,43
77ac0fe,2026-12-21,gstm,cts,-137.9,-1527.7,-297.9,n/a,n/a,86189,44
77ac0fe,2026-12-21,gstm,groute,-344.0,-64553.9,-313.2,1,n/a,n/a,n/a
6d4b631,2026-12-22,gstm,place,25.4,0.0,n/a,n/a,n/a,84259,43
6d4b631,2026-12-22,gstm,cts,-126.3,-1524.1,-255.6,n/a,n/a,86124,44
6d4b631,2026-12-22,gstm,groute,-208.4,-26053.0,-255.6,0,n/a,n/a,n/a
5528bba,2026-12-22,gstm,place,20.7,0.0,n/a,n/a,n/a,84259,43
5528bba,2026-12-22,gstm,cts,-161.3,-2046.4,-224.1,n/a,n/a,86336,44
5528bba,2026-12-22,gstm,groute,-280.5,-22721.4,-225.4,0,n/a,n/a,n/a
5528bba,2026-12-22,gstm,route,-175.0,-1545.4,-38.5,n/a,25590,n/a,n/a
8c4ff3a,2026-12-22,gstm_bank_group,place,36.1,0.0,n/a,n/a,n/a,10430,58
8c4ff3a,2026-12-22,gstm_bank_group,cts,7.5,0.0,7.9,n/a,n/a,11118,62
8c4ff3a,2026-12-22,gstm_bank_group,groute,-68.9,-406.3,-1.2,0,n/a,n/a,n/a
8c4ff3a,2026-12-22,gstm_bank_group,route,4.8,0.0,-5.6,n/a,0,n/a,n/a
8c4ff3a,2026-12-22,gstm_bank_group,final,-96.7,-3309.9,2.6,n/a,0,11158,62
8c4ff3a,2026-12-22,gstm,place,-8.1,-14.9,n/a,n/a,n/a,85313,43
8c4ff3a,2026-12-22,gstm,cts,-75.5,-840.7,-349.1,n/a,n/a,87225,44
73860d7,2026-12-22,gstm_bank_group,place,36.1,0.0,n/a,n/a,n/a,10430,58
73860d7,2026-12-22,gstm_bank_group,cts,7.5,0.0,7.9,n/a,n/a,11118,62
73860d7,2026-12-22,gstm_bank_group,groute,-68.9,-406.3,-1.2,0,n/a,n/a,n/a
73860d7,2026-12-22,gstm_bank_group,route,4.8,0.0,-5.6,n/a,0,n/a,n/a
73860d7,2026-12-22,gstm_bank_group,final,-96.7,-3309.9,2.6,n/a,0,11158,62
73860d7,2026-12-22,gstm,place,-8.1,-14.9,n/a,n/a,n/a,85313,43
73860d7,2026-12-22,gstm,cts,-75.5,-840.7,-349.1,n/a,n/a,87225,44
73860d7,2026-12-23,gstm,groute,-208.2,-11202.1,-354.9,0,n/a,n/a,n/a
43f2578,2026-12-23,gstm,route,-67.1,-334.6,-48.8,n/a,329407,n/a,n/a
43f2578,2026-12-23,gstm,final,-91.8,-7953.2,-373.0,n/a,329407,88492,45
6daf364,2026-12-23,gstm,cts,-73.1,-904.9,-340.2,n/a,n/a,87407,44
acb3128,2026-12-24,gstm_bank_group,place,36.1,0.0,n/a,n/a,n/a,10430,58
acb3128,2026-12-24,gstm_bank_group,cts,7.5,0.0,7.9,n/a,n/a,11118,62
acb3128,2026-12-24,gstm_bank_group,route,4.8,0.0,-5.6,n/a,0,n/a,n/a
acb3128,2026-12-24,gstm_bank_group,final,-96.7,-3309.9,2.6,n/a,0,11158,62
f02b952,2026-12-24,gstm,place,-37.5,-37.5,n/a,n/a,n/a,85518,31
f02b952,2026-12-24,gstm,cts,-97.9,-3382.5,-163.7,n/a,n/a,87880,32
f02b952,2026-12-24,gstm,groute,-392.6,-222266.6,-147.3,874,n/a,n/a,n/a
f02b952,2026-12-24,gstm,route-repair,-197.3,-32300.7,-152.9,n/a,n/a,n/a,n/a
a64a69d,2026-12-24,gstm,cts,-97.9,-3382.5,-163.7,n/a,n/a,87880,32
42e7eed,2026-12-24,gstm_bank_group,final,-96.7,-3309.9,2.6,n/a,0,11158,62
cd8a54a,2026-12-24,gstm,place,61.6,0.0,n/a,n/a,n/a,85522,31
cd8a54a,2026-12-24,gstm,cts,-94.1,-1498.4,-105.9,n/a,n/a,87685,32
cd8a54a,2026-12-24,gstm,groute,-436.7,-259474.2,-123.8,97,n/a,n/a,n/a
9d0e187,2026-12-24,gstm,route-repair,-198.6,-21803.0,-28.2,n/a,n/a,n/a,n/a
9d0e187,2026-12-24,gstm,route,-417.6,-147713.5,-7.6,n/a,59824,n/a,n/a
9d0e187,2026-12-24,gstm,final,-326.4,-194996.9,-78.1,n/a,59824,89254,33
e59aff1,2026-12-25,gstm_bank_group,final,-96.7,-3309.9,2.6,n/a,0,11158,62
e59aff1,2026-12-25,gstm,place,-111.2,-221.6,n/a,n/a,n/a,85544,31
e59aff1,2026-12-25,gstm,cts,-92.4,-1255.3,-139.5,n/a,n/a,87675,32
e59aff1,2026-12-25,gstm,groute,-371.7,-235390.3,-112.0,36,n/a,n/a,n/a
e59aff1,2026-12-25,gstm,route-repair,-290.6,-21277.2,-7.3,n/a,n/a,n/a,n/a
e59aff1,2026-12-25,gstm,route-pass1,-284.8,-92116.6,-41.1,1767,50873,n/a,n/a
e59aff1,2026-12-25,gstm,final,-328.6,-159652.9,-56.7,n/a,50873,89203,33
c4296d2,2026-12-25,gstm,place,-8.2,-8.2,n/a,n/a,n/a,85525,31
c4296d2,2026-12-25,gstm,cts,-370.9,-4897.9,-108.2,n/a,n/a,87863,32
c4296d2,2026-12-25,gstm,groute,-516.0,-166300.2,-116.2,2,n/a,n/a,n/a
c4296d2,2026-12-25,gstm,route-repair,-428.7,-10458.0,1.6,n/a,n/a,n/a,n/a
c4296d2,2026-12-25,gstm,route-pass1,-343.5,-78443.2,-53.6,650,48357,n/a,n/a
c4296d2,2026-12-25,gstm,final,-313.2,-127093.7,-56.6,n/a,48357,89132,33
368cda6,2026-12-25,gstm,eco,-302.2,-96134.6,5.3,n/a,13908,n/a,n/a
368cda6,2026-12-25,gstm,final,-321.5,-92392.8,-56.2,n/a,13908,89644,33
