.. ============================================================================
.. 030-signoff-pass.rst  Clean make signoff with metal fill: SIGNOFF PASS
.. ============================================================================

============================================
Run 030: Clean make signoff, SIGNOFF PASS
============================================

1 Run
=====

A clean clone of commit 0317483 was built with ``make signoff THREADS=8`` in
an empty HOME, with build/ linked to an empty folder. The commit holds the
retimed engine and the floorplan of run 027, the lanes' overlapped paths
with fewer lanes (LANES = 4 is unchanged, its synthesized netlist identical
byte for byte), the metal fill stage of run 026 and the reset runs of the
bench. The make rebuilt synthesis, the layout, the GDS with its fill and the
views, ran the sign-off command whole in both modes at all three corners,
and then the own checks. It took 43 minutes, 272 s of them in the fill.

2 Result
========

The layout equals that of runs 027 and 028 in every stage figure (setup
after the last stage +0.082 ns, hold +0.069 ns). The sign-off command
passed::

    PASS  drc          3 of 3 items passed, 1375 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1556 s
            note: survivor 102 (control): rtl/pde_ingress.sv:299 ...
            note: survivor 106 (control): rtl/pde_tone_bank.sv:204 ...
    PASS  lvs          10 of 10 items passed, 1600 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is N/A in a clone, which has no locked folder beside it; the
release run (run 031) ran it from the working checkout. Every own check
passed::

    PASS utilization 0.628 as placed within 0.60 to 0.64
    SCAN PASS 8 chains, each passes an alternating and a random pattern
    XCHECK PASS
    RESET CHECK PASS            (synthesized and routed netlists)
    VIEWS PASS

The figures equal those of run 028 (runs/signoff.csv is unchanged): setup
+0.130 ns at slow, hold +0.042 ns at fast, 111,553 synthesized and 133,208
placed cells, die 4.188 mm2 at 62.8% as placed, 162.9 mW, a static drop of
0.10%, 99.3% of lines and 99.2% of branches covered. The rtl check rested 426
of 41,872 compare points on random simulation (425 in run 028; the points
that the random runs settle vary).

3 Density
=========

The sign-off command leaves density out at this size, so the kit's density
deck was run apart on the final GDS of this run, with its fill, as in run
026 (``run_drc.py --density_only --density_thr=3``, 11 minutes). Every rule
passed but TM2.c, since TopMetal2 is the SoC's layer::

    Metal1     Density % = 36.41%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.66%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 38.80%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 39.51%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 46.66%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 37.84%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    Violated rules are : {'TM2.c'}

4 Not Checked
=============

The drc check read the filled GDS with the kit's main rules. The extra rules
are left out at this size and were run apart (runs 029 and 026). The fill's
effect on timing is an estimate (run 026).
