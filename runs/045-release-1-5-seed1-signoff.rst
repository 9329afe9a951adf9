.. ============================================================================
.. 045-release-1-5-seed1-signoff.rst  make signoff of the production flow
.. ============================================================================

============================================
Run 045: Sign-off of the Production Flow
============================================

1 Run
=====

``make signoff THREADS=4`` was run from a clean clone of commit 3f1752d (run
044's attempt 8 at placement seed 1, with the design description's period
at 6.451 ns) with an empty HOME, its build folder a link to an empty folder
under /var/cache. The flow's place, tree, route, ECO and final DEFs came out
byte-identical to attempt 8's seed-1 build, which had been built with the
same thread count, and CI's build of commit 2f75e0f with eight threads had
given attempt 6's seed-1 layout again, so the flow repeats across thread
counts. The flow took 12 minutes to the filled GDS and the sign-off command
26 minutes, with other builds sharing the machine.

2 Sign-off
==========

::

    FAIL  electrical   9 of 19 items passed
          fail slew/func/slow_1p08V_125C: 27 pins over; worst u_engine.gen_unit[0].u_unit.u_half_gate.u_cell/SCE 4.334 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_forward.stage_changed[0]$_SDFF_PP1_/Q 391.2 fF (at most 300)
          fail capacitance/shift/slow_1p08V_125C: 8 pins over; worst rebuffer24/X 636.6 fF (at most 300)
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  goals        15 of 17 items passed
          fail clock_power_mw: 19.125 (at most 17.3)
          fail clock_arrival_clk_func_fast_1p32V_m40C_ns/max: 0.77033 (at most 0.762)
    figures: power_mw=89.53 period_ns=6.451 setup_slack_ns=0.1041 hold_slack_ns=0.045322
    SIGNOFF FAIL pde (not signed off): 28 passed; failed: electrical, goals

The other checks (lock, design, size, bench, placement, structure, grid,
antenna, crossings, macros, parasitics, coverage, corners, frozen,
exceptions, constrained, sdc, routing, gatesim, equiv, rtl) passed. The
sustained workload took 89.53 mW at typical at 155 MHz, within its 91 mW:
clock network 19.13 mW (goal 17.3), registers 31.55, combinational cells
22.71 and SRAMs 16.15 mW.

3 Own Checks
============

The own checks of the same run, on sign-off's extraction where they time:

::

    LOCKSTEP PASS 6 runs, cycles 2104992, procedures 408, results 318
    clock finish slow: 133 register groups from -0.138 to +0.298 ns of the mean
    clock finish slow: mean 1.688 ns, flop skew 0.724 ns, port registers within 0.354 ns of the mean, slew 117 ps
    clock balance slow: mean 1.688 ns, reference 1.678 ns, offset +0.010 ns (tolerance 0.040) pass
    clock finish fast: mean 0.770 ns, flop skew 0.392 ns, port registers within 0.211 ns of the mean, slew 49 ps
    clock balance fast: mean 0.770 ns, reference 0.722 ns, offset +0.048 ns (tolerance 0.040) FAIL

The final floorplan check passed with 63.8% as placed (ceiling 64%), the
scan shift through all 8 chains, the four-state and reset-structure checks,
the view check and its failing twins passed, the fill check read up to
0.032 ns of fill cost against 0.104 ns of slack, and the density deck passed
every rule but TM2.c (Activ 37.32%, GatPoly 22.74%). make ended with an error
from the sign-off command and the clock-balance check, after 55 minutes.

Against run 043's seed 1 the register groups' spread at slow fell from
-0.252..+0.534 ns to -0.138..+0.298 ns, and the flop skew from 0.997 to
0.724 ns.

4 Findings
==========

Setup, hold, port skew and clock slew pass, and the mean meets the balance
point at slow; at fast it stands 8 ps outside the window. The electrical
faults are the first routed round's, kept because the later rounds scored the
same; commit a92c81e makes the stage take a round free of them, and CI's
build of that commit at seed 1 keeps round 3 (+0.171 ns of setup, +0.031 ns
of hold by the flow gate). The clock network takes 19.13 mW, 2.3 mW over its
goal and 4.5 mW over release 1.4's 14.6 mW scaled to 155 MHz: the balanced
groups' larger buffers, the delay buffers in front of early groups, two
roots and four-load gate drivers. The build does not sign off, so there is
no release 1.5 (specification, section 14.5).

The same build of commit a92c81e, with the routed stage's corrected choice
(CI's clean clone, eight threads, round 3 kept), was run through sign-off's
slack, clocks, electrical and goals checks (``--only``, own ``--out``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  goals        5 of 16 items passed
          fail clock_arrival_clk_func_fast_1p32V_m40C_ns/max: 0.77147 (at most 0.762)
    figures: period_ns=6.451 setup_slack_ns=0.19185 hold_slack_ns=0.034664

Setup is +0.192 ns and hold +0.035 ns, and electrical passes; the fast mean
stands 9.5 ps outside its window. Power was not run on it.

5 Not Run
=========

The sign-off command's release run was not run, since the build did not
pass. Seeds 4 and 5 were stopped before sign-off. The kit's extra DRC rules
were not run on this GDS.
