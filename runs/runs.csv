run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001a,full RTL with early ROM,place,-2.150,-60.26,-0.429,,,
001b,full RTL with early ROM,place,-1.597,-100.91,-0.511,,,
001c,full RTL with early ROM,place,-1.648,-109.80,-0.570,,,
001d,full RTL with early ROM,place,-0.113,-0.11,-0.514,,,2361155
002a,first synthesis (108096 cells),place,0.086,0.00,-0.481,,,
002b,first synthesis (107929 cells),place,0.213,0.00,-0.424,,,2346320
002c,sign-off views (108068 cells),place,0.072,0.00,-0.483,,,
003,first synthesis (107929 cells),cts,-0.073,-0.16,-0.479,,,2409949
004,sign-off views (108068 cells),cts,0.128,0.00,0.013,,,2425016
002d,RTL of the last session (109773 cells),place,-0.109,-0.11,-0.507,,,2372243
005a,RTL of 109532 cells,global route,-6.74,,,20% of die over 115% (peak 164%),,
005b,as 005a with lower layer adjustments,global route,-4.71,,,26% of die over 115% (peak 164%),,
005c,as 005b with TopMetal1 signals,global route,-5.72,,,25% of die over 115% (peak 159%),,
006,RTL of the last session (109773 cells),cts,0.061,0.00,0.099,,,2438840
020,flow run 010 layout (109918 cells),signoff (copies A and B),-1.561,-426.7,-0.016,,0,1893628
021,CI flow layout of 08e63be (109918 cells),signoff whole,-1.787,-259.4,0.066,,0,1876939
