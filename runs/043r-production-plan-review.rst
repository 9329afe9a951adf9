.. ============================================================================
.. 043r-production-plan-review.rst  Review of the release 1.5 plan
.. ============================================================================

==========================================
Run 043r: Review of the Production Plan
==========================================

1 Review
========

The plan for release 1.5 was written from run 043: layer values for the
estimates fitted to the flow's extraction, a root site designed by the
floorplan, a balance step by root options on the routed layout, register
groups balanced by delay only where the path classes call for it, the SDC
read after the wires in every stage, and repair passes on global routes with
a stop rule and the best pass kept. It was reviewed apart from the work that
wrote it, against the requirements, the specification's sections 11 to 13,
runs 040 to 042, the flow scripts and constraints, the sign-off helper that
picks the port budgets' reference register, and the reports, DEFs and SPEFs
of release 1.4's three builds and of run 043's builds, by reading alone. One
two-line script was run, to see whether a layout can be read twice in one
session. The review worked these cases: a calibration
taken on one seed and applied to another, a root site under a keep-out or
halo, a balance step that costs hold at fast or shift-mode timing, a gate
enable captured at its clock gate, a repair that resizes clock cells, the
reference register, and the scan-shift tree.

2 Findings
==========

Six faults were shown with a failing case. They are findings 63 to 68 of the
design review, with their cover; the review of the draft targets is findings 58
to 62.

===  ========  ================================================  ===========================
No.  Severity  Fault                                             Outcome
===  ========  ================================================  ===========================
63   high      root options only add delay, steps too coarse     root chain at the tree
                                                                 stage, trims both ways
64   high      routed hold mended only below 0, functional only  mended below the margin
                                                                 in both modes
65   medium    SDC after the extraction times port loads wrong   wires read again after it
66   medium    best pass cannot be read back in one session;     stage of its own, hold in
               passes ranked before hold                         every pass
67   medium    clock slew miss has no lever; clock estimate      leaves sized up on the
               not calibrated                                    routed slew; listed
68   medium    calibration repeats attempt A; one seed's ratio   checked at three seeds
               misprices the others                              by net length
===  ========  ================================================  ===========================

3 Cases Without a Fault
=======================

The root site (1242.72 to 1271.04 um on the row at 139.86 um, above the
channel keep-out) lies clear of every keep-out, halo, region box and channel
and holds the root and two chain cells; the root drives three to five
buffers; sign-off's extraction read clock-net capacitance at 0.952 to 0.956
of the flow's at seeds 1 to 3, so the offset between them is steady; the
flow's and sign-off's reference registers differ only by sign-off's rule over
both corners; no repair resized a clock cell, and the routed repair moved
none more than 27 um; no net has a non-default rule in release 1.4; and hold
in shift mode equals functional hold at every corner in the baseline builds.
