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

The routing leaves little room for fill. The area more than 1 um from drawn
metal (3 um on TopMetal1), outside the SRAMs, was measured with KLayout on
the same GDS, and is given below together with its part in pieces at least
as wide as the kit's least fill width.

==========  ==========  ================================
Layer       Free        Free, at least the fill width
==========  ==========  ================================
Metal2      14.2%        9.3% (2 um)
Metal3       9.9%        6.2% (2 um)
Metal4      17.3%       12.6% (2 um)
Metal5      11.7%        8.4% (2 um)
TopMetal1   33.6%       30.7% (5 um)
==========  ==========  ================================

Tiles cover about half of such room, so fill could lift TopMetal1 above 25%
but none of Metal2 to Metal5 to 35%. Metal1 fill must keep 1 um from every
transistor, and TopMetal2 is the SoC's layer, so its density can only be met
at the top. Meeting the rules on Metal1 to Metal5 would take fill planned
with the routing (a lower routing density, or room kept free for fill),
which was not tried. No fill is built, so the miss stands in
signoff/pending.
