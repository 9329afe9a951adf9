.. ============================================================================
.. 044-release-1-5-attempts.rst  Production flow attempts at seeds 1 to 3
.. ============================================================================

============================================
Run 044: Production Flow at Seeds 1 to 3
============================================

1 Method
========

Each attempt changed the flow at causes that run 043 measured, and was built
from synthesis to the end of the routed repair at placement seeds 1, 2 and 3,
each in a clone of its own with four threads. Figures are the flow's setup at
slow in ns: at the tree stage and after the repair on global routes on the
estimates, and on the flow's extraction of the routed layout before the
routed repair (round 1) and at the round that the stage kept. The mean is
the flow's extraction of the routed layout before the routed repair, less
CLOCK_SIGNOFF_OFFSET, against the balance point (1.678 ns slow, 0.722 ns
fast). No attempt changed the RTL.

=======  ========  ========================================================
Name     Commit    Change
=======  ========  ========================================================
1        1d1dcbc   Layer values fitted to the flow's extraction of run 043's
                   seed 1 (flow/layer_rc.tcl); the root on a site that the
                   floorplan designs beside the clk pin; the SDC read after
                   the wires in every stage; global route a stage of its own
                   with repair passes and the best pass kept; the routed
                   stage's mean trimmed by leaf sizes, hold mended below its
                   margin in both modes, the best round kept.
2        f258bf8   1, and register groups balanced by delay at the tree stage;
                   buffers that drive clock gates take four of them; clock nets
                   between buffers on Metal5 and TopMetal1; SRAM read registers
                   started at their pins; the routed trim by level-2 and leaf
                   sizes either way.
3        de1bca8   2, with the groups joining a level lower and a root chain;
                   stopped at the tree stage (a fault in the chain's timing,
                   and the join levels moved no level).
4        8bc4e2b   2, with a wide rule on the clock nets between buffers, fewer
                   delay buffers for early groups, a root chain timed on
                   fresh estimates, unchanged cells locked in the routed
                   repair's legal placement.
5        1ac0da4   4 without the wide rule, with SRAM leaves started outside
                   their keep-outs and late groups moved a level up.
6        2f75e0f   5 with two root buffers sharing the top level and early
                   groups delayed to the mean as in 2.
7        53da203   6 with a wide rule (three times) on the nets of the top
                   two levels, and the routed trim by level-2 sizes alone.
8        9ed0e19   6 with the routed trim by level-2 sizes alone, and the
                   placement stage timed at 5.882 ns.
=======  ========  ========================================================

=======  ====  ======  ======  =======  ===========  ==============
Attempt  Seed  Tree    Global  Round 1  Kept round   Mean, slow /
                                                     fast (ps)
=======  ====  ======  ======  =======  ===========  ==============
1        1     -0.408  -0.332  -0.111   2: -0.056    +120 / +96
1        2     -0.908  -1.896  -1.749   4: -0.928    +82 / +73
1        3     -0.191  -1.617  -1.052   3: -0.419    +85 / +74
2        1     -0.648  -0.086  -0.018   1: -0.018    +95 / +69
2        2     -0.251  -0.190  -0.012   5: -0.003    +86 / +62
2        3     -0.384  +0.037  +0.109   1: +0.109    +120 / +77
4        1     -1.256  -1.614  -0.933   (1)          +94 / +59
4        2     -1.002  -0.635  -0.506   (1)          +279 / +165
4        3     -0.407  -0.707  -1.016   (1)          +209 / +127
5        1     +0.029  -1.126  -0.948   (1)          +165 / +120
5        2     -0.544  -0.129  -0.125   (1)          +141 / +114
5        3     -0.398  -0.413  -0.334   (1)          +64 / +60
6        1     -0.060  -0.410  -0.127   (2)          +34 / +61
6        2     -0.046  -0.082  -0.060   (2)          +58 / +77
6        3     -0.004  -0.289  -0.171   2: -0.158    +22 / +52
7        1     -0.023  -0.270  -0.098   1: -0.098    +222 / +135
7        2     -0.023  -0.310  -0.574   (3)          +258 / +187
7        3     -0.196  -0.055  -0.028   2: +0.157    +159 / +86
8        1     -0.126  +0.015  +0.092   1: +0.092    +11 / +49
8        2     -0.063  -0.309  -0.211   6: -0.058    +67 / +83
8        3     +0.299  -1.224  -0.770   1: -0.770    +236 / +182
=======  ====  ======  ======  =======  ===========  ==============

(1) Stopped in the routed repair: the means were far outside the window.
(2) Stopped after round 4 (seed 1: -0.369, -0.734, -1.098 ns) and round 3
(seed 2: -0.225, -0.020 ns), to give the machine to the trials below.
(3) Stopped in its first rounds, with the means far outside the window.
Attempt 4's first start filled the disk at the route and ECO stages and was
resumed from them.

2 Findings
==========

Estimates. With the fitted layer values, global route read within 0.07 to
0.18 ns of the routed layout before its repair at all three seeds of
attempt 2, on the pessimistic side (-0.086 against -0.018, -0.190 against
-0.012, +0.037 against +0.109 ns), where run 043 read 0.5 to 0.9 ns
optimistic. The fit gave 0.434 to 0.439 ohm/um on Metal2 to Metal5 (the
LEF's sheet resistance gives 0.515) with the LEF's 20 ohm cuts, and 0.187
fF/um on the thin metals at nominal. Fitted on seed 1, the long nets of
seeds 2 and 3 came out within 0.98 to 1.06 of the extracted capacitance and
0.81 to 1.18 of the resistance on global routes; nets under 50 um come out
1.5 to 1.6 times their capacitance, which global routing gives each pin's
gcell.

Clock groups. Balancing by delay took the spread of the tree stage's groups
from -0.22..+0.38 ns to -0.14..+0.25 ns (attempt 2, seed 1), and attempt 2's
global routes came within 0.2 ns of zero at every seed; its seed 3 read
+0.109 ns on the routed layout before any repair.

Mean. No attempt met the balance point. The means stood 62 to 120 ps late
(attempt 2) with every leaf and level-2 buffer at its largest size moving
them only 35 ps at slow and 8 ps at fast, since the tree's stages are set by
their wires more than by their drivers. Trials on attempt 2's seed 1, each
routed from the tree stage's database and extracted (flow's extraction,
sign-off offset not applied):

=============================================  ==============  ==============
Trial                                          Slow            Fast
=============================================  ==============  ==============
as built                                       1.800           0.800
wide rule, twice width and spacing             1.767           0.785
wide rule, three times                         1.838           0.835
wide rule, four times (11 router violations)   1.866           0.829
clock nets between buffers on Metal5 and
TopMetal1 (global-route estimate)              2.085 (2.133)   0.915 (0.976)
all level-2 buffers a size up (routed wires)   -19 ps          -1 ps
all level-2 buffers a size down                +101 ps         +35 ps
all leaves a size down                         +3 ps           0 ps
=============================================  ==============  ==============

On attempt 6's seed 3, routed in the same way from its tree stage, the wide
rule on the seven nets of the top two levels alone (two roots and five
level-6 buffers) moved the mean thus; attempt 7 took three times on them,
and its routed means came out 0.13 to 0.20 ns later than attempt 6's: the
flow routes those nets again in its repair passes, and the trial did not.

=============================================  ==============  ==============
Trial                                          Slow            Fast
=============================================  ==============  ==============
as built                                       1.709           0.769
twice width and spacing                        1.684           0.748
three times                                    1.680           0.734
four times                                     1.744           0.773
three times, and on the level-5 nets           1.687           0.736
=============================================  ==============  ==============

Built into the flow, the wide rule put the means 0.09 to 0.28 ns late
(attempt 4, on all nets between buffers) and 0.16 to 0.26 ns late (attempt
7, on the top two levels), and it is not kept. Gate drivers of four loads (attempt 2) and of two
or three were tried at the tree stage of one placement: two added a level
and put the tree stage's mean 0.29 ns later.

Routed repair. Each routed round's legal placement moved cells that it had
not changed; the router then took the wires of about 5,000 nets off and laid
them again along their old global routes, and rounds read worse each time
(attempt 1: -0.111, -0.056, -0.094, -0.620 ... -4.606 ns at seed 1). The
stage keeps its best round (attempts 1 and 2 kept rounds 1 to 5), and from
attempt 4 on unchanged cells are locked around legal placement.

SRAM clocks. At attempt 4's seed 1 the tree stage read -1.26 ns on an SRAM
read: the gate copy beside a lane SRAM's leaf drove 0.18 pF to a leaf that
legal placement had moved off the SRAM's clock pin, and clocked the SRAM
0.56 ns after its read register.

Fast corner. Two roots sharing the top level took the mean 28 to 98 ps
earlier at slow but at most 25 ps at fast (attempt 6 against attempt 2),
since what they took off is the root's drive into its load, and what stays
is the wires of the top two levels, whose delay falls less from slow to fast
than a cell's: on attempt 6's seed 3 the root-to-level-6 stage takes 0.144 ns
at fast against 0.269 ns at slow (0.54), where a buffer stage takes 0.42 to
0.45. The balance point's fast figure is 0.430 of its slow one. The trims by
cell sizes and the root chain move the fast mean less than the slow one, so
the wires of the top levels are the lever for the fast corner.

Sign-off on attempt 6, seed 3 (kept round 2; ``--only
slack,clocks,electrical,goals``, own ``--out``)::

    fail setup/func/slow_1p08V_125C: -0.14564 ns, g_lane[2].u_lane.u_sram_a.u_macro/A_DOUT[23]
         to g_lane[2].u_lane.u_sram_a.read_data[23]$_DFF_P_/D; 2 of 27375 endpoints miss
    fail capacitance/func/slow_1p08V_125C: g_lane[0].u_lane.u_sram_a.u_macro/A_DOUT[17] 69.29 fF (at most 64)

On that SRAM read the SRAM was clocked 0.30 ns ahead of its read register
(1.250 against 1.553 ns) and A_DOUT drove 95 fF through two inv_1 that the
repair put in, the read register standing away from its pin.

Sign-off on attempt 8, seed 1 (its first round kept; ``--only
slack,clocks,electrical,goals``, own ``--out``; the same layout as the clean
``make signoff`` of commit 3f1752d, whose place to final DEFs are
byte-identical to it)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  goals        5 of 16 items passed
          fail clock_arrival_clk_func_fast_1p32V_m40C_ns/max: 0.77033 (at most 0.762)
    FAIL  electrical   9 of 19 items passed
          fail slew/func/slow_1p08V_125C: 27 pins over; worst u_engine.gen_unit[0].u_unit.u_half_gate.u_cell/SCE 4.334 ns
          fail capacitance/shift/slow_1p08V_125C: 8 pins over; worst rebuffer24/X 636.6 fF (at most 300)
    figures: period_ns=6.451 setup_slack_ns=0.1041 hold_slack_ns=0.045322

Setup, hold, port skew, clock slew and the slow corner's balance point pass
(the slow mean at 1.688 ns, the flow had foretold 1.689); the fast mean
stands 48 ps late (the flow had foretold 0.771 ns). The electrical faults
stand because the routed stage kept its first round, which precedes every
repair: its later rounds scored the same, although round 3 read +0.172 ns of
setup and +0.031 ns of hold after the slew repair. From commit a92c81e the
stage takes no round with a slew or capacitance violation as its best while
another has none, and ties go to the most setup.

4 Conclusion
============

Eight attempts, each at seeds 1 to 3, did not give a build that meets the
balance point at both corners, and none closed setup at all three seeds.
The nearest, attempt 8's seed 1, passes sign-off's slack and clocks checks
and misses the fast corner's balance point by 8 ps. The flow kept on main is
attempt 8's with the routed stage's choice of round corrected (commit
a92c81e): at seeds 1 and 2 its global routes agree with the routed layout
within 0.1 ns and its routed layouts read +0.092 and -0.211 ns before their
repair, while seed 3 reads -1.224 ns at global route and -0.770 ns routed,
and its means stand 11 to 236 ps late at slow and 49 to 182 ps at fast. The fast corner is held by the wires of the tree's
top levels (section 2), for which no lever tried here holds in the flow.
Under the release's rule for a miss, no build at seed 1 signs off, so there
is no release 1.5; release 1.4 stays the current release.

The flow's build at seed 1 with eight threads (CI) gave attempt 6's layout
at seed 1 again, round for round, which four threads had given.

5 Not Run
=========

Sign-off's subset was run on attempt 6's seed 3 and attempt 8's seed 1,
and ``make signoff`` on commit 3f1752d (attempt 8's flow at seed 1; run
045); power was measured there alone.
Attempt 3 did not reach global route. Builds at seeds 4 and 5 of commit 3f1752d
were started and stopped before their sign-off, once seed 1 was known to
miss; they are not evidence.
