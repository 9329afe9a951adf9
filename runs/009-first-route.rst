.. ============================================================================
.. 009-first-route.rst  First detailed route: violations at the microcode ROM
.. ============================================================================

=========================================
Run 009: First Detailed Route
=========================================

1 Run
=====

``make route`` on the RTL of this session (109,930 cells) with the settings
of run 007f (register groups in bands at 45%, padding on the register
file's read cells, routability-driven placement, TopMetal1, lanes at 62%)
and the clock tree of run 008e.

2 Result
========

::

    stage cts: setup 0.027 tns 0.00 hold -0.418
    5% of the die asks for more than detailed routing can fill, up to 150% near (763.2, 172.8) um
    stage global_route: setup -2.717 tns -73.27 hold -0.095
    1052 violations are left after 12 rounds; this call does not close the route.

The router stopped after 16 minutes with 550 shorts and 446 spacing
violations, 97% of them in the box from (600, 0) to (1000, 400) um, the
south-west of the engine. The worst setup paths on global routes run from
the sequencer's fetch_pc through the microcode ROM to its fetched word, with
weak cells driving 0.13 to 0.16 pF of detoured wire.

Hold into the lane SRAMs' data inputs stayed at -0.418 ns at the slow corner
after the clock tree (605 ends), because the hold repair would not move
cells for it.

3 Diagnosis
===========

The congestion report names the ROM's nets (fetched, fetch_pc, word) and the
engine's unnamed cells at the hot spot. The ROM's cone, traced back from the
fetched registers, holds 5,100 cells and 0.044 mm2 within about 230 x 230 um,
about 80% local density in a region placed at 68%.

4 Fix
=====

The ROM's cells get the padding of the register file's read cells, the
lanes go from 62% to 66% so that the engine comes down to 56%, and the SRAMs
are clocked two tree levels ahead of their registers (run 008f). Run 010
routed clean.

=====================  ============  ============
Figure                 Run 009       Run 010
=====================  ============  ============
Overflow (tracks)      24,453        22,430
Setup, global route    -2.717 ns     -0.589 ns
TNS, global route      -73.27 ns     -3.66 ns
Hold, global route     -0.095 ns     +0.095 ns
Router violations      1,052         0
=====================  ============  ============
