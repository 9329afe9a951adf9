.. ============================================================================
.. 028-clean-make-signoff.rst  Clean make signoff on the outline at 62.8%
.. ============================================================================

=========================================
Run 028: Clean make signoff at 62.8%
=========================================

1 Run
=====

A clean clone of commit c251597 (the retimed engine and the floorplan of run
027) was built with ``make signoff THREADS=8`` in an empty HOME, with build/
linked to an empty folder. The make rebuilt synthesis, the layout, the views
and the GDS, ran the sign-off command whole in both modes at all three
corners, and then the own checks. It took 50 minutes, and its figures were
written to runs/signoff.csv by the sign-off command. The layout equals that
of run 027 in every stage figure.

2 Result
========

The sign-off command passed every check but one::

    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row
            pde:goals:die_area_um2: remove the row
    SIGNOFF FAIL pde (not signed off): 27 passed; failed: goals; not
            applicable: lock, frozen, rebuilt, levels, faults, record

The die-area goal itself is met (4.188 mm2 within 3.98 to 4.24 mm2), and the
failure is the pending row that still listed it. The rows for the die area,
utilization and the flow's setup slack were removed after this run (commit
a30f729), since nothing fails under them. The lock check is N/A in a clone,
which has no locked folder beside it; ``signoff lock`` passes in the working
checkout. Every own check passed::

    PASS utilization 0.628 as placed within 0.60 to 0.64
    SCAN PASS 8 chains, each passes an alternating and a random pattern
    XCHECK PASS
    RESET CHECK PASS            (synthesized and routed netlists)
    VIEWS PASS

The main figures are given below, against run 024 on the compact core.

==============================  ======================  ======================
Figure                          Run 024                 Run 028
==============================  ======================  ======================
Die                             2,459.52 x 1,538.46 um  2,588.64 x 1,617.84 um
Die area                        3.784 mm2               4.188 mm2
Utilization as placed           67.7%                   62.8%
Synthesized cells               109,918                 111,553
Placed cells                    130,609                 133,208
Setup, slow, func               +0.120 ns               +0.130 ns
Hold, fast, func                +0.058 ns               +0.042 ns
Clock latency, skew, port skew  1.65, 0.79, 0.29 ns     1.67, 0.64, 0.24 ns
Power, sustained workload       154 mW                  163 mW
Static IR drop                  0.09%                   0.10%
Lines, branches covered         99.2%, 98.9%            99.3%, 99.2%
Router violations, DRC, LVS     0, clean, clean         0, clean, clean
==============================  ======================  ======================

The mutants check passed with two survivors (101 in the ingress and 105 in
the tone bank), of the three that survived run 024. The rtl check still rests
425 of 41,872 compare points on random simulation.

3 Not Checked
=============

The kit's extra DRC rules are left out of this run (``extra_rules = false``
above 10,000 cells) and were run apart on the same GDS. The kit's density
rules were not run, and no metal fill is built in this commit.
