.. ============================================================================
.. 024-clean-make-signoff.rst  Whole sign-off from a clean checkout
.. ============================================================================

==============================================
Run 024: Whole Sign-off from a Clean Checkout
==============================================

1 Run
=====

Commit d6257cb was cloned into an empty folder with an empty build folder,
and ``make signoff THREADS=8`` was run there with an empty HOME. It
synthesized the RTL, ran every layout stage to the final layout, wrote the
hand-off views and the GDS, ran the sign-off command whole in both modes at
the slow, typical and fast corners (``-j 6 --record``), and then the own
checks. It took 35 minutes, 12 of them for the flow.

2 Result
========

The flow's stages gave the same figures as the layout judged in run 022, and
the sign-off command gave the same figures to the last digit::

    stage place: setup -1.234 tns -69.07 hold -0.400
    stage cts: setup 0.146 tns 0.00 hold 0.101
    stage global_route: setup 0.254 tns 0.00 hold 0.100
    stage eco: setup 0.101 tns 0.00 hold 0.056
    stage final: setup 0.100 tns 0.00 hold 0.056

    PASS  routing      6 of 6 items passed, 978 s
    PASS  rtl          7 of 7 items passed, 1098 s
    PASS  lvs          10 of 10 items passed, 1291 s
    PASS  ir           2 of 2 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 1727 s
    figures: ... setup_slack_ns=0.12012 hold_slack_ns=0.058224 power_mw=154.05 ...
    SIGNOFF PASS pde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own check of the final floorplan then failed on utilization alone, and
the make target stopped there::

    FAIL utilization 0.677 as placed within 0.60 to 0.64
    1 failed

The target now runs every own check after a failure (``make -k``). The scan
shift simulation, the four-state reset simulation and the reset-structure
check were then run on the same layout with ``make -k scan-check xcheck
reset-check`` (4 minutes), with the results in section 3.

3 Own checks
============

The own checks on the layout of this run are listed below.

================================  ==========  =====================================
Check                             Result      Line
================================  ==========  =====================================
Final floorplan and utilization   fail        utilization 0.677 as placed
Scan shift, 8 chains              pass        SCAN PASS 8 chains, each passes an
                                              alternating and a random pattern
Four-state reset                  pass        XCHECK PASS
Reset structure                   pass        RESET CHECK PASS (synthesized and
                                              routed netlists)
================================  ==========  =====================================

4 Repeat
========

``make signoff`` was run again on a clean clone of commit 929c45a, after the
target learned to run every own check. It took 41 minutes and gave the same
layout and sign-off figures. The own checks all ran, and the target failed
on utilization alone::

    SIGNOFF PASS pde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL utilization 0.677 as placed within 0.60 to 0.64
    SCAN PASS 8 chains, each passes an alternating and a random pattern
    XCHECK PASS
    RESET CHECK PASS
    make: *** [checks.mk:97: signoff] Error 1

5 What this does and does not show
==================================

The sign-off command passes on a layout that ``make signoff`` rebuilds from
a clean checkout, and the flow repeats exactly on this machine with the
thread count pinned. The design is not signed off, because the utilization
target is missed (run 023), and the kit's density rules, which the command
leaves out at this size, fail without metal fill (run 025). The lock check
is not applicable in a clone outside the project's own folder, since it
compares with a locked copy that only the working checkout sees, and
``signoff lock`` was run there instead. The notes of the run name what it
left out: the kit's extra DRC rules and density (not run above 10,000 cells
with ``extra_rules = false``), the SRAMs' insides in DRC and LVS, 425 of
39,163 compare points of the netlist check that rest on random simulation,
and three surviving mutants, each listed in the Verification chapter,
section 8.