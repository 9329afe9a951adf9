.. ============================================================================
.. 034-release-1-1.rst  Release run of the sign-off command on release 1.1
.. ============================================================================

=====================================
Run 034: Release Run for Release 1.1
=====================================

1 Run
=====

The sign-off command was run with its release bars on the layout of release
1.1 that run 033 built from commit ef2b801, from the working checkout at
commit af6372a, whose sources, constraints, flow and configurations equal
those of ef2b801 (the commits between change documents, run records,
runs/signoff.csv, comments of eco.mk and CI's bench runs with fewer lanes).
Release 1.0's final DEF in the working checkout, the frozen check's start,
is identical to run 033's::

    signoff run signoff/pde-eco.toml --release -j 6 -D layout=<build of run 033>/eco --out <own folder>

It took 30 minutes.

2 Result
========

Every check passed, the lock and record checks included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 626 s
            note: placement: frozen.except allows 33 changes
    PASS  drc          3 of 3 items passed, 1565 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1654 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pde-eco: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of run 033: setup +0.111 ns, hold +0.037 ns,
163.6 mW, 112,383 synthesized cells.

3 Release Notes
===============

Release 1.1 is commit ef2b801, built by ``make eco-views`` on release 1.0
(commit 0317483, which the same checkout still builds with ``make views``).
Outside the release bars, the items below are listed in the README and the
integration chapter:

* the kit's density rule for TopMetal2 (TM2.c), which the block leaves empty
  for the SoC (signoff/pending; run 033d);
* the kit's extra DRC rules, which the release leaves out at this size,
  passed apart on release 1.1's filled GDS (run 033e);
* the scan chains of 1,663 to 1,696 flops, where release 1.0's were within
  one flop;
* two surviving mutants (102, 106), argued by the Verification chapter,
  section 8;
* the timing effect of the fill, an estimate (run 026).
