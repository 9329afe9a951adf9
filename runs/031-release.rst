.. ============================================================================
.. 031-release.rst  Release run of the sign-off command on run 030
.. ============================================================================

=====================================
Run 031: Release Run for Release 1.0
=====================================

1 Run
=====

The sign-off command was run with its release bars on the layout of run 030
(commit 0317483), from the working checkout at commit ce3ab02, whose design,
RTL, bench, constraints and flow equal those of 0317483 (the commits between
change documents, run records and the wording of the density row of
signoff/pending)::

    signoff run signoff/pde.toml --release -j 6 -D layout=<build of run 030> --out <own folder>

It took 26 minutes.

2 Result
========

Every check passed, the lock and record checks included, which a run in a
clean clone cannot reach::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1526 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1546 s
            note: survivor 102 (control): rtl/pde_ingress.sv:299 ...
            note: survivor 106 (control): rtl/pde_tone_bank.sv:204 ...
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run 030.

3 Release Notes
===============

Release 1.0 is commit 0317483. Outside the release bars, the items below are
listed in the README and the integration chapter:

* the kit's density rule for TopMetal2 (TM2.c), which the block leaves empty
  for the SoC (signoff/pending, run 026);
* the kit's extra DRC rules, which the release leaves out at this size,
  passed apart on the release GDS with its fill (run 029c);
* two surviving mutants (102, 106), argued by the Verification chapter,
  section 8, and 426 compare points of the rtl check resting on random runs;
* the timing effect of the fill, an estimate (run 026).
