.. ============================================================================
.. 029-extra-drc-rules.rst  The kit's extra DRC rules on the final GDS
.. ============================================================================

==================================
Run 029: The Kit's Extra DRC Rules
==================================

1 Run
=====

The sign-off configuration leaves the kit's extra DRC rules out
(``extra_rules = false``), as the sign-off command does for a release of
over 10,000 cells. To check them once, a copy of signoff/pde.toml with
``extra_rules = true`` was run with ``--only drc -j 4`` and an output folder
of its own, on three final layouts:

==========  =================================  ==========  ========
Run         Layout                             Time        Result
==========  =================================  ==========  ========
029a        run 024b (compact core), unfilled  68 min      pass
029b        run 028 (outline at 62.8%),        69 min      pass
            unfilled
029c        run 030 (release), with its metal  60 min      pass
            fill
==========  =================================  ==========  ========

Run 029c's report, on the release GDS::

    PASS  drc          3 of 3 items passed, 3574 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL pde (not signed off): 1 passed; not run: lock, design, ...

The command split the deck into its front-end, back-end and well parts and
six parts of extra rules, each with its own marker database, and in each
run none of the nine holds a marker.

2 Not Run
=========

The SRAMs are black boxes to the deck, so their insides are not checked.
Density is checked apart (runs 026 and 030).
