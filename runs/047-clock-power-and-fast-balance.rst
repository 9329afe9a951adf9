.. ============================================================================
.. 047-clock-power-and-fast-balance.rst  Clock power and fast balance point
.. ============================================================================

=================================================
Run 047: Clock Power and the Fast Balance Point
=================================================

1 Fault
=======

``make signoff`` of commit 7ee395b (the flow of run 046) failed two goals
that signoff/pending does not cover::

    fail clock_power_mw: 19.141 (at most 17.3)
    fail clock_arrival_clk_func_fast_1p32V_m40C_ns/max: 0.77147 (at most 0.762)

The sign-off command's power check of that layout (``--only power``, own
``--out``) gives each instance's power. Summed by the tree's stages, the
clock network's 19.14 mW were these.

==========================================  =======  ========
Stage                                       Cells    mW
==========================================  =======  ========
Leaves behind gates, sg13g2_buf_4           1,409    3.85
Leaves behind gates, sg13g2_buf_8           771      4.90
Leaves behind gates, sg13g2_buf_16          51       0.36
Ungated leaves                              122      1.27
Level 2 (gated and ungated)                 349      4.16
Level 3 of the gates' trees                 89       1.24
Levels 4 to 6 and the two roots             44       2.43
Gates, balance delays, SRAM leaves          -        0.94
==========================================  =======  ========

The sg13g2_buf_8 and sg13g2_buf_16 leaves are the group balance's size-ups
of late groups. Swapped back on the routed layout with its extraction, the
771 sg13g2_buf_8 leaves moved the mean flop arrival 8.2 ps at slow and 2.9
ps at fast, and every sg13g2_buf_4 leaf as an sg13g2_buf_2 moved it 1.8 ps
and 0.0 ps.

The flow's extraction of that layout split the mean arrival by tree depth.
The root stage's wire took 154 ps at slow and 114 ps at fast (0.74 of it),
where a buffer stage takes 0.39 to 0.43. The route of root 0 went west from
the root site and then 1.05 mm east on Metal5 to its third load: the two
roots had taken the top level's five buffers in runs of equal count by x,
so root 0 drove buffers on both sides of the site. Its loads' Elmore delays
on the extracted net were 129 to 161 ps.

The routed trim looked at the slow corner alone: with slow at +11 ps it
stopped, and left the fast mean 49 ps late. On the same layout every
level-2 buffer a size up moved the mean -13.1 ps at slow and -0.8 ps at
fast, so no share of that stage brings the fast mean into its window.

2 Fix
=====

Commit 25e3e68.

- Each root takes a run of the top level's buffers from west to east, cut
  where the runs' widths and their heights from the root site add up
  least. Root 0 now drives the two western buffers and root 1 the three
  eastern ones. The roots' Elmore delays fell to 83 to 113 ps, and the root
  stage's wire to 117 ps at slow and 90 ps at fast.
- Leaves start at sg13g2_buf_2 and take the next size above 130 ps of slew
  at slow (837 of 2,365 stay at sg13g2_buf_2 at the tree stage).
- The group balance sizes up a late group's buffers above its leaves only.
- The routed trim takes the share of a stage's size changes that leaves the
  larger of the two corners' offsets least, in either direction.
- CLOCK_SIGNOFF_OFFSET is measured again on the new tree: -0.031 ns at slow
  and -0.012 ns at fast (it was -0.022 and -0.008 on run 043's tree).

3 Trials
========

Each trial was built from run 046's placement (seed 1) to the final layout.
The mean is the flow's extraction of the routed layout before its trim, less
the offsets of the time, against the balance point (+11 / +49 ps for run
046's flow).

==========================================  ================  ==============
Trial                                       Mean, slow / fast  Kept
==========================================  ================  ==============
wide rule, three times, on the top two      +30 / +42 ps       no: the nets'
levels' nets                                                   resistance fell
                                                               by 20 to 30%
clock nets between buffers on Metal2 to     +0 / +45 ps        no
TopMetal1
five roots, 64 um of root room              +218 / +106 ps     no: the root
                                                               site moved 518
                                                               um from the pin
no leaf size-ups, late groups moved onto    +40 / +58 ps       no: 4 groups
earlier main-tree nets within 300 um                           moved
no leaf size-ups                            +96 / +100 ps      no
roots split west and east                   -31 / +23 ps       yes
roots split, sg13g2_buf_2 leaves, no leaf   -39 / +18 ps       yes
size-ups
==========================================  ================  ==============

The last trial with the earlier offsets went through sign-off's power,
slack, clocks and electrical checks (``--only``, own ``--out``): clock
network 15.94 mW, 86.90 mW in all, mean 1.646 / 0.741 ns, setup +0.223 ns
and hold +0.039 ns. Its slow mean stood 8 ps inside the window, since the
trim had aimed on the old offsets, which led to the new ones.

4 Sign-off
==========

``make signoff`` ran from a clean clone of commit 25e3e68 with an empty HOME
and an empty build folder, at placement seed 1 with eight threads. Its final
DEF is byte-identical to the working tree's build. The routed repair trimmed
116 and then 10 level-2 buffers a size down and kept round 7::

    eco: round 1, setup 0.115 hold 0.061 (both modes), 0 antenna nets, 139052 cells
    eco: mean flop arrival at slow -0.048 ns from the balance point at sign-off
    eco: mean flop arrival at fast +0.014 ns from the balance point at sign-off
    clock trim: level2, all 349 a size down would move the mean +0.078 ns slow, +0.025 fast; 116 taken, offset now -0.023 slow, +0.022 fast
    stage eco: round 7 kept, setup 0.171

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  goals        17 of 17 items passed
    SIGNOFF PASS pde: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          Run 046 (8ac609c)   Run 047 (25e3e68)
==============================  ==================  ==================
Clock network power             19.14 mW            15.80 mW
Registers, combinational, SRAM  31.44, 22.79,       31.36, 23.48,
                                16.15 mW            16.15 mW
Total power                     89.52 mW            86.78 mW
Mean arrival, slow / fast       1.689 / 0.771 ns    1.655 / 0.744 ns
Setup / hold                    +0.192 / +0.035 ns  +0.199 / +0.032 ns
Port skew figure                0.463 ns            0.549 ns (shift mode
                                                    at slow, at most 1.2;
                                                    functional 0.301, at
                                                    most 0.5)
Register skew                   0.72 ns             0.82 ns
Clock slew at typical           77 ps               80 ps
Static IR drop                  0.12%               0.14% (1.64 mV)
Placed cells                    138,207             139,798
Utilization as placed           64.1%               64.4%
==============================  ==================  ==================

The own checks of the same run pass (scan, four-state, reset, views and
their twins, lockstep and its twin, clock balance at -22 and +22 ps, fill at
up to 0.030 ns against +0.199 ns and its twin, density with Activ at 37.44%,
port table) except two. The final floorplan check reads 64.4% as placed
against at most 64%: the routed stages hold 1,566 more repair cells than
run 046's (25,320), more than the 13,500 um2 that the smaller leaves give
back. The clock balance check's twin moved the slow reference 60 ps early,
against which this layout's mean read +38 ps, inside the tolerance, so the
twin passed where it must fail. Commit 2912902 moves the twin's reference
100 ps, more than twice the tolerance; on this layout it then reads +78 ps
and fails, as it must.

CI (.ci/run) first failed on commit 25e3e68 in flow-check-bad: the drawn
short of the gate's twin stood 1 um out of the VDD strap, touched a tie
cell's Metal5 wire beside it, and the gate's extraction stopped on that
layout (RCX-0577). Commit c325bb9 keeps the short inside the strap, and CI
passed on a clean clone of it in 36 minutes, beside the sign-off run, with
the same final DEF.

``make signoff`` from a clean clone of commit b75c20b built the same final
DEF, gave SIGNOFF PASS with the same record, and failed only the final
floorplan check; the clock balance twin read +78 ps and failed, as it must.
CI passed on another clean clone of that commit in 32 minutes beside it.

5 Not Run
=========

Seeds 2 and 3 were not built with this flow, so the closure across builds
is not known for it. The sign-off command's release run and the kit's extra
DRC rules were not run on this GDS.
