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
007a,RTL of the last session (109773 cells),global route,-4.13,,,"195514 tracks (30% over, peak 185%)",,
007b,RTL of the last session (109773 cells),global route,-2.91,,,"35356 tracks (9.3% over, peak 161%)",,
007c,RTL of the last session (109773 cells),global route,-2.53,,,"37484 tracks (9.7% over, peak 160%)",,
007d,RTL of the last session (109773 cells),global route,-2.44,,,"29234 tracks (7.8% over, peak 147%)",,
007f,RTL of the last session (109773 cells),global route,-1.47,,,"20815 tracks (3.9% over, peak 148%)",,
007h,RTL of this session (109930 cells),global route,-0.589,-3.66,0.095,"22430 tracks (under 5%)",,
008,RTL of the last session (109773 cells),cts,0.210,0.00,0.026,,,
009,RTL of this session (109930 cells),detailed route,-2.717,-73.27,-0.095,"24453 tracks (5% over, peak 150%)",1052,
010,RTL of this session (109930 cells),detailed route,,,,"22430 tracks",0,
011,RTL of this session (109930 cells),sign-off,-1.787,-259.4,0.066,,0,
012,RTL of this session (109930 cells),sign-off,-0.658,-86.94,0.058,,0,
012b,RTL of this session (109930 cells),sign-off,-0.702,-94.63,0.058,,0,2470177
013,RTL of this session (109930 cells),sign-off,-0.450,-44.96,0.058,,0,
014,RTL of this session (109930 cells),sign-off,-0.285,-10.55,0.064,,0,
016,RTL of this session (109930 cells),sign-off,0.120,0.00,0.058,"11756 tracks",0,2502074
022,final layout of run 013 (109918 cells),signoff whole: PASS,0.120,0.00,0.058,,0,1908212
023a,run 016's netlist (109930 cells) on a core for 62% as placed,detailed route,-2.097,-591.91,0.033,"43988 tracks",0,
023b,same; regions sized for the area as placed,detailed route,-1.983,-386.29,0.037,"13863 tracks",0,
023c,same as b; unit registers in strips,tree (stopped in global route),-1.036,-126.96,0.088,"38076 tracks",,
023d,same as b; repair on routes allowed more area,global route (stopped),-0.793,-15.79,0.055,"24233 tracks",,
023e,same as b; repair without margin first on global routes,detailed route,-2.953,-610.61,0.058,"24882 tracks",0,
023f,same as b; units in boxes (0 south, 1 south-west, 2 north),tree (stopped),-1.513,-96.66,0.078,,,
023g,same as b; engine at density 0.56 and the lanes take the rest,detailed route,-0.989,-274.62,0.061,"24644 tracks",0,
023h,same as g; register file flush east with a column west of it,detailed route (stopped in ECO),-0.656,-3.08,0.023,"13744 tracks",,
024,clean make signoff at commit d6257cb (109918 cells),signoff whole: PASS; own floorplan check fails on utilization,0.120,0.00,0.058,,0,1908212
025,final GDS of run 024,kit density rules alone: fail (no metal fill),,,,,,
023i,same as g; repeaters on wires over 400 um on global routes,global route (stopped),-6.827,-9559.3,,,,
023j,same as g; repair on routes closes every end within reach,detailed route,-1.375,-361.00,0.061,,0,
023a-s,final layout of run 023a,signoff whole: FAIL (slack only),-1.959,-517.2,0.054,,0,1898242
024b,clean make signoff at commit 929c45a (109918 cells),signoff whole: PASS; own floorplan check fails on utilization,0.120,0.00,0.058,,0,1908212
027a,frozen RTL (109930 cells); engine one block at 0.56 on a core for 62% as placed,detailed route,0.107,0.00,0.058,"17569 tracks",0,2518304
027,retimed engine (111565 cells); engine block; core planned at 63% as placed,detailed route,0.082,0.00,0.069,"21349 tracks",0,2572476
027-s,final layout of run 027,signoff slack and electrical: PASS,0.130,0.00,0.042,,,
028,clean make signoff at commit c251597 (111553 cells),signoff whole: FAIL on a stale pending row alone (goals); own checks pass,0.130,0.00,0.042,,0,2572476
029a,final GDS of run 024b,signoff drc with the kit extra rules: PASS,,,,,0,
029b,final GDS of run 028 (unfilled),signoff drc with the kit extra rules: PASS,,,,,0,
026,final layout of run 024 with metal fill (make gds),kit density rules: pass but TM2.c (the SoC's layer); signoff drc with the kit extra rules and lvs: PASS,,,,,0,
030,clean make signoff at commit 0317483 (111553 cells) with metal fill,signoff whole: PASS; own checks pass,0.130,0.00,0.042,,0,2572476
031,release run on the layout of run 030 (commit 0317483),signoff --release: PASS (30 checks),0.130,0.00,0.042,,0,2572476
029c,final GDS of run 030 with metal fill,signoff drc with the kit extra rules: PASS,,,,,0,
032a,ECO trial: patched RTL (one-cycle presence lookup) on the layout of run 030,eco stage final,-1.496,-1.69,0.069,,0,
032b,ECO trial: two-step lookup (working checkout),signoff whole: FAIL parasitics power ir gatesim record,0.117,0.00,0.039,,0,
032c,ECO trial: names and clock leaves mended,signoff whole: FAIL electrical goals record,0.111,0.00,0.037,,0,
032d,ECO trial: start nets over slew handed to repair (stage of commit ef2b801; flow extraction),signoff frozen electrical: PASS; goals set from its figures,0.064,0.00,0.069,,0,
033,clean make signoff at commit ef2b801: release 1.0 (111553 cells),signoff whole pde: PASS; own checks pass,0.130,0.00,0.042,,0,2572476
033,clean make signoff at commit ef2b801: release 1.1 ECO (112383 cells),signoff whole pde-eco: PASS; own checks pass,0.111,0.00,0.037,,0,2585357
033d,final GDS of release 1.1 with metal fill,kit density rules: pass but TM2.c (the SoC's layer),,,,,0,
034,release run on the layout of run 033 (release 1.1; commit ef2b801),signoff --release pde-eco: PASS (31 checks),0.111,0.00,0.037,,0,2585357
033e,final GDS of release 1.1 (run 033) with metal fill,signoff drc with the kit extra rules: PASS,,,,,0,
035,release 1.1 folded into the sources on its footprint (baseline),final,-0.392,-13.92,0.075,,,
036a,gates of lanes and front units; power tree; 1.1's gate handling,final,0.102,0.00,0.067,,,
036b,all gates; gate and top buffer at their loads' centre; SRAM chains,global_route,-0.008,-0.01,0.100,,,
036c,step b: SRAMs on the gate's top buffer; no single-load root,final,-4.086,-166.98,0.061,,,
036d,step c: a gate copy for each gated SRAM,final,-0.158,-1.77,0.056,,,
036e,step d: ungated level-2 buffers three levels up,final,-0.062,-0.06,0.050,,,
036f,step e: top buffer at the clk pin; ECO slews held to 1.0 ns,final,-0.030,-0.08,0.039,,,
037,clean make signoff at commit ad96611: release 1.2 (111979 cells),signoff whole pde: PASS; own checks pass but the balance check of that commit (flow extraction); passes with sign-off's extraction,0.009,0.00,0.046,,0,1992538
037r,release run on the layout of run 037 (release 1.2; commit ad96611),signoff --release pde: PASS (31 checks),0.009,0.00,0.046,,0,1992538
038,release 1.2's sources with the 170 MHz constraints (baseline),final,-1.530,-8.59,0.051,,,
038s,layout of run 038,signoff slack and clocks: FAIL (fwd_data -1.405; sequencer -0.121 on 65 endpoints; port skew 0.57),-1.405,-4.02,0.051,,,
038a,run 038 with the last forward stage in the egress strip,final,-0.019,-0.02,0.036,,,
038as,layout of run 038a,signoff slack clocks electrical: PASS,0.033,0.00,0.036,,,
038b,run 038a with the clock tree's balance step (dropped),final,-0.150,-0.38,0.037,,,
038c,routed database of run 038a with ten repair rounds at 0.15 ns,final,0.037,0.00,0.036,,,
038cs,layout of run 038c,signoff slack clocks electrical: PASS,0.107,0.00,0.031,,,
038d,run 038c's sources with the tree stage before its group report,final,-0.249,-12.81,0.011,,,
038e,run 038c's sources with placement seed 2,final,-0.344,-56.95,0.009,,,
038f,run 038d with lower Metal2 and Metal3 global-route adjustments,final,-0.793,-137.50,0.053,,,
039,clean make signoff at commit 1895d15: release 1.3 (112751 cells),signoff whole pde: PASS with 17 goals; every own check passes,0.107,0.00,0.031,,0,1973661
039r,release run on the layout of run 039 (release 1.3; configuration of commit 4f2cedb),signoff --release pde: PASS (31 checks),0.107,0.00,0.031,,0,1973661
040a,release 1.3's sources at placement seed 1,global_route,-0.152,-0.43,0.100,,,
040b,release 1.3's sources at placement seed 1,final,0.037,0.00,0.036,,,
040c,release 1.3's sources at placement seed 2,global_route,-0.862,-77.60,0.034,,,
040d,release 1.3's sources at placement seed 2,final,-0.344,-56.86,0.009,,,
041a1,estimates from the extraction rules at seed 1 (stopped at round 2: -0.215),global_route,-0.139,-0.36,0.100,,,
041a2,estimates from the extraction rules at seed 2,final,-0.806,-60.85,0.041,,,
041a3,estimates from the extraction rules at seed 3 (stopped at round 9: -1.098),global_route,-0.635,-3.22,0.009,,,
041b2,041a with the sequencer strip at seed 2 (stopped),global_route,-3.123,-1660.01,0.019,,,
041c1,041b with the clock root fixed at seed 1 (stopped),global_route,-2.324,-866.87,0.054,,,
041c2,041b with the clock root fixed at seed 2 (stopped),global_route,-0.235,-1.19,0.073,,,
041c3,041b with the clock root fixed at seed 3 (stopped),global_route,-1.849,-457.33,0.028,,,
041e1,"release 1.3's flow with the fixed root, report fix and three repair passes at seed 1",final,-0.422,-78.34,0.036,,,
041e2,"release 1.3's flow with the fixed root, report fix and three repair passes at seed 2",final,0.155,0.00,0.017,,,
041e3,"release 1.3's flow with the fixed root, report fix and three repair passes at seed 3",final,-0.062,-0.07,0.031,,,
041s1,041e with 0.3 ns of setup held at synthesis at seed 1,final,-0.226,-7.25,0.053,,,
041s2,041e with 0.3 ns of setup held at synthesis at seed 2,final,-0.877,-374.38,0.049,,,
041s3,041e with 0.3 ns of setup held at synthesis at seed 3 (stopped at round 1: -1.466),global_route,-0.826,-59.20,0.100,,,
042s2,release 1.4's sources at placement seed 2 (commit 588e877),signoff slack clocks electrical goals: FAIL (setup; balance point),-0.360,-48.95,0.006,,,
042s3,release 1.4's sources at placement seed 3 (commit 588e877),signoff slack clocks electrical goals: FAIL (setup; clock slew; balance point),-0.457,-18.01,0.013,,,
042,clean make signoff at commit 879b025: release 1.4 (112751 cells; release 1.3's layout),signoff whole pde: PASS with 17 goals; every own check passes,0.107,0.00,0.031,,0,1973661
042x,kit's extra DRC rules on run 042's filled GDS (own configuration copy),signoff --only drc: PASS (862 rules),,,,,0,
042r,release run on the layout of run 042 (release 1.4; commit 879b025),signoff --release pde: PASS (31 checks),0.107,0.00,0.031,,0,1973661
041r1,release 1.4's flow with the clock root fixed beside the clk pin outside every region at seed 1,signoff slack clocks electrical goals: FAIL (setup; balance point),-0.195,-0.53,0.025,,,
041r2,release 1.4's flow with the clock root fixed beside the clk pin outside every region at seed 2,signoff slack clocks electrical goals: FAIL (setup),-0.043,,0.034,,,
041r3,release 1.4's flow with the clock root fixed beside the clk pin outside every region at seed 3,signoff slack clocks electrical goals: FAIL (setup; port skew),-0.098,,0.047,,,
043a1,release 1.4's flow at 6.451 ns at seed 1,global_route,-1.159,-16.44,0.090,,,
043b1,release 1.4's flow at 6.451 ns at seed 1,signoff slack clocks electrical goals: FAIL (setup; balance point),-0.426,-15.94,0.058,,,
043a2,release 1.4's flow at 6.451 ns at seed 2,global_route,-0.424,-3.50,0.065,,,
043b2,release 1.4's flow at 6.451 ns at seed 2,signoff slack clocks electrical goals: FAIL (setup; electrical; balance point),-0.939,-7.34,0.024,,,
043a3,release 1.4's flow at 6.451 ns at seed 3,global_route,-1.499,-139.17,0.097,,,
043b3,release 1.4's flow at 6.451 ns at seed 3,signoff slack clocks electrical goals: FAIL (setup; port skew; clock slew; balance point),-2.652,-60.22,0.034,,,
044a1,production flow attempt 1 at seed 1 (kept round 2),eco,-0.056,,0.034,,,
044a2,production flow attempt 1 at seed 2 (kept round 4),eco,-0.928,,0.027,,,
044a3,production flow attempt 1 at seed 3 (kept round 3),eco,-0.419,,0.049,,,
044b1,production flow attempt 2 at seed 1 (kept round 1),eco,-0.018,,0.065,,,
044b2,production flow attempt 2 at seed 2 (kept round 5),eco,-0.003,,0.031,,,
044b3,production flow attempt 2 at seed 3 (kept round 1),eco,0.109,,0.063,,,
044c1,production flow attempt 3 at seed 1 (stopped at the tree stage),cts,-2.145,-131.09,0.100,,,
044d1,production flow attempt 4 at seed 1 (stopped in the routed repair),route,-0.933,,0.054,,,
044d2,production flow attempt 4 at seed 2 (stopped in the routed repair),route,-0.506,,0.046,,,
044d3,production flow attempt 4 at seed 3 (stopped in the routed repair),route,-1.016,,0.013,,,
044e1,production flow attempt 5 at seed 1 (stopped in the routed repair),route,-0.948,,0.033,,,
044e2,production flow attempt 5 at seed 2 (stopped in the routed repair),route,-0.125,,,,,
044e3,production flow attempt 5 at seed 3 (stopped in the routed repair),route,-0.334,,,,,
044f1,production flow attempt 6 at seed 1 (stopped at round 4),route,-0.127,,0.040,,,
044f2,production flow attempt 6 at seed 2 (stopped at round 3),route,-0.060,,0.048,,,
044f3,production flow attempt 6 at seed 3 (kept round 2),eco,-0.158,-0.25,0.030,,,
044g3,production flow attempt 6 at seed 3,signoff slack clocks electrical goals: FAIL (setup; electrical),-0.146,-0.17,,,,
044h1,production flow attempt 7 at seed 1 (kept round 1),eco,-0.098,,0.057,,,
044h2,production flow attempt 7 at seed 2 (stopped in the routed repair),route,-0.574,,0.047,,,
044h3,production flow attempt 7 at seed 3 (kept round 2),eco,0.157,,,,,
044i1,production flow attempt 8 at seed 1 (kept round 1),eco,0.092,0.00,0.049,,,
044i2,production flow attempt 8 at seed 2 (kept round 6),eco,-0.058,,,,,
044i3,production flow attempt 8 at seed 3 (kept round 1),eco,-0.770,,0.006,,,
044j1,production flow attempt 8 at seed 1,signoff slack clocks electrical goals: FAIL (electrical; balance point at fast),0.104,0.00,0.045,,,
045,make signoff of commit 3f1752d (production flow attempt 8 at seed 1),signoff pde: FAIL (electrical; goals: clock power and the fast balance point),0.104,0.00,0.045,,0,2021600
045a,CI's build of commit a92c81e at seed 1 (round 3 kept),signoff slack clocks electrical goals: FAIL (balance point at fast),0.192,0.00,0.035,,,
046a,flow gate of commit 985bff8 on the final layout with one short drawn in,flow gate: PASS (router report of the route stage),0.171,0.00,0.031,,0,
046b,flow gate of commit 8ac609c on the same layout,flow gate: FAIL (1 router violation; the bad twin),0.171,0.00,0.031,,1,
046c,CI of commit 8ac609c (clean clone; round 3 kept),flow gate both modes: PASS,0.171,0.00,0.031,,0,
046,make signoff of commit 8ac609c at seed 1 (round 3 kept),signoff pde: FAIL (goals: clock power and the fast balance point); own: final utilization and fast balance,0.192,0.00,0.035,,0,2032725
047a,trial: roots split and sg13g2_buf_2 leaves without leaf size-ups at seed 1 (seven threads; earlier offsets),signoff power slack clocks electrical: PASS (clock 15.94 mW; mean 1.646 / 0.741 ns),0.223,0.00,0.039,,,
047,make signoff of commit 25e3e68 at seed 1 (round 7 kept),signoff pde: PASS (clock 15.80 mW; mean 1.655 / 0.744 ns); own: final utilization 64.4%,0.199,0.00,0.032,,0,2044996
