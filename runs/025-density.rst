.. ============================================================================
.. 025-density.rst  Kit density rules on the final GDS
.. ============================================================================

===========================================
Run 025: Kit Density Rules on the Final GDS
===========================================

1 Run
=====

The sign-off command leaves the kit's density rules out on a design of this
size (``extra_rules = false``). They were run apart, with the kit's own deck
in density-only mode, on the final GDS of run 024:

::

    run_drc.py --path=<final.gds> --topcell=pde --density_only --density_thr=4

It took 15 minutes.

2 Result
========

The rules fail, because the flow builds no metal fill. The global densities
are given below.

==========  ========  =============  ======
Layer       Density   Limits         Rule
==========  ========  =============  ======
Activ       35.79%    35% to 55%     pass
GatPoly     20.79%    15% or more    pass
Metal1      30.47%    35% to 60%     M1.j
Metal2      16.39%    35% to 60%     M2.j
Metal3      22.25%    35% to 60%     M3.j
Metal4      22.63%    35% to 60%     M4.j
Metal5      20.46%    35% to 60%     M5.j
TopMetal1   18.44%    25% to 70%     TM1.c
TopMetal2    0.00%    25% to 70%     TM2.c
==========  ========  =============  ======

The 800 um windows also fail the local rules on Metal2 to Metal5 (M2Fil.h 18
windows, M3Fil.h 14, M4Fil.h 10, M5Fil.h 18).

3 What follows
==============

Metal fill on Metal2 to TopMetal1, on the kit's filler datatype with its
tile size and spacing, would cover most of the gap. Metal1 has little free
room outside the cell rows, and TopMetal2 is the SoC's layer, so its density
can only be met at the top. No fill was built, so the miss stands in
signoff/pending. Fill would also add coupling that the extraction does not
see now.
