.. ============================================================================
.. 046-flow-gate-final-layout.rst  Flow gate on the final layout, rebuild
.. ============================================================================

==================================================
Run 046: Flow Gate on the Final Layout and Rebuild
==================================================

1 Fault
=======

The flow gate counted the router report of the route stage. The routed
repair stage then inserts hold delay cells, port buffers and resized cells,
routes again in every round and keeps its best round by a score without a
router term, which can be an earlier round than the last. The gate's report
therefore described another layout than the one that the final stage holds,
and its slack came from the functional constraints alone. A short left by a
kept repair round, or a shift-mode slack miss, passed CI and showed only in
``make signoff``.

The gate of commit 985bff8 was run on the final layout of this build with one
short drawn into it (tests/cases/router_defect.tcl), and passed::

    router_violations                   0  ok
    FLOW CHECK PASS

2 Fix
=====

Commits c7b2984 and 8ac609c. The gate runs in the functional and in the
shift mode, each with its own constraints on the final stage's extraction,
and judges unmatched constraints, unconstrained endpoints and setup and hold
slack in both. The functional run also runs the router's own rule check on
the final database, fill cells included, and the gate counts that report.
The repair stage counts each round's router violations, ranks a round with
violations last and keeps the router report with the kept round.
flow-check-bad adds a shift clock of 2 ns and the drawn short. On the same
layout the new gate fails the twin on every fault::

    unconstrained_endpoints                  42  FAIL
    unmatched_constraints                     1  FAIL
    router_violations                         1  FAIL
    shift_setup_slack_ns                -20.773  FAIL
    FLOW CHECK FAIL 4 unlisted

The router's check of the whole final layout takes about 2 seconds.

3 Rebuild and CI
================

``make signoff`` ran from a clean clone of commit 8ac609c with an empty HOME
and an empty build folder under /var/cache, and CI (.ci/run) ran on a second
clean clone beside it. Both built the same layout, at placement seed 1 with
eight threads, with final DEFs byte-identical to each other and to the
working tree's build. The
routed repair kept round 3, as CI's build of commit a92c81e had (run 045),
and every round's layout had 0 router violations. CI passed in 29 minutes
and its gate read:

::

    setup_slack_ns                        0.171  ok
    hold_slack_ns                         0.031  ok
    router_violations                         0  ok
    shift_setup_slack_ns                 17.227  ok
    shift_hold_slack_ns                   0.031  ok
    FLOW CHECK PASS

4 Sign-off
==========

The sign-off command's lines of ``make signoff`` (run 046)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  goals        15 of 17 items passed, 0 s
            fail clock_power_mw: 19.141 (at most 17.3)
            fail clock_arrival_clk_func_fast_1p32V_m40C_ns/max: 0.77147 (at most 0.762)
    SIGNOFF FAIL pde (not signed off): 29 passed; failed: goals

Setup is +0.192 ns and hold +0.035 ns (fast), shift-mode setup +17.287 ns.
The sustained workload takes 89.52 mW at typical at 155 MHz: clock network
19.14, registers 31.44, combinational cells 22.79 and SRAMs 16.15 mW. The
static drop is 1.45 mV (0.12%). Port skew is 0.463 ns and clock slew 77 ps.
138,207 cells are placed (111,979 synthesized) at 64.1% of the core. The
run's record of the main figures (``--record``) replaces release 1.4's in
runs/signoff.csv, and doc/layout.png is ``make image`` of this layout.

The own checks of the same run:

=======================  ==========================================================
Check                    Result
=======================  ==========================================================
check-floorplan-final    FAIL: utilization 64.1% as placed, against 60% to 64%
scan-check               PASS, 8 chains of 1,671 to 1,672 flops
xcheck, reset-check      PASS
check-views              PASS, and its failing twins fail
lockstep                 PASS, 6 runs of 2,104,992 cycles
clock-report-final       slow: mean 1.689 ns, +11 ps, pass; fast: 0.771 ns, +49 ps, FAIL
fill-check               PASS, up to 0.031 ns of fill against 0.192 ns of slack
density                  PASS, Activ 37.38%, GatPoly 22.69%, every rule but TM2.c
=======================  ==========================================================

5 Findings
==========

The gate now judges the layout that the final stage holds, in both modes,
and is seen to fail on each of its faults. The layout is the one that CI
built for commit a92c81e, and its sign-off figures are that build's (run 045,
section 4), with power now run on it. Against run 045's make signoff, which
kept round 1, the repair of rounds 1 and 2 adds 730 cells (slew,
capacitance and setup repair and one hold delay cell), which passes
electrical and takes the utilization as placed from 63.8% to 64.1%, 0.1
point over the final floorplan check's ceiling. The misses of the
build are the fast balance point (9.5 ps outside its window), the clock
power (1.8 mW over) and that utilization; they stand in signoff/pending.

6 Not Run
=========

The sign-off command's release run and the kit's extra DRC rules were not
run on this GDS. No ECO or metal-change script of an earlier layout exists
in the tree, so none is carried beside this build.
