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

The routing leaves little room for fill. On Metal2 the area more than 1 um
from drawn metal is 14.2% of the die, and 38,534 of its 50,738 pieces are
under 2 um across, the kit's least fill width (measured with KLayout on the
same GDS). A trial fill with the kit's 5 x 2 um tiles, 1 um from drawn
metal and outside the SRAMs, added 0.3% to 0.5% of the die on each of
Metal2 to Metal5. Metal1 fill must keep 1 um from every transistor, and
TopMetal2 is the SoC's layer, so its density can only be met at the top.
Meeting the rules would take fill planned with the routing (a lower
routing density, or fill tracks kept free), which was not tried. No fill
is built, so the miss stands in signoff/pending.
