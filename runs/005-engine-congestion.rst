.. ============================================================================
.. 005-engine-congestion.rst  Global route congestion around the register file
.. ============================================================================

=====================================
Run 005: Congestion at the Engine
=====================================

1 Run
=====

Global route on a placement of the full RTL as it stood between runs 004
and 002d (109,532 cells), with the flow's layer adjustments (Metal2 0.65,
Metal3 0.50, Metal4 and Metal5 0.15) and signals on Metal2 to Metal5. The
route stage had been started once on the clock tree of run 004, and was
stopped during its repair on global routes, which read -6.7 ns there and
found 31% of the die over capacity.

2 Result
========

The router finds the demand above what detailed routing can fill over a
fifth of the die, with its peak in the engine's west box, north and south of
the register file:

::

    20% of the die asks for more than detailed routing can fill, up to 164% near (604.8, 1065.6) um

The worst path on global routes runs from a read select of the sequencer
through the register file's read multiplexer to an operand register, and
loses 5.2 ns in one gate whose output wire the router led round the
congestion:

::

    u_engine.u_sequencer.read_select[186]/Q                 0.81
    u_engine.u_regfile._21775_/Y (sg13g2_nand4_1, 0.39 pF)  5.22
    u_engine.gen_unit[1].u_unit.operand[69]/D              12.64   slack -6.74

====  ===========================================  =============  ========
Run   Global route settings                        Over 115%      WNS (ns)
====  ===========================================  =============  ========
005a  flow settings                                20% (164%)     -6.74
005b  adjustments 0.30, 0.25, 0.10, 0.10           26% (164%)     -4.71
005c  as 005b, signals up to TopMetal1             25% (159%)     -5.72
====  ===========================================  =============  ========

3 Diagnosis
===========

The register file's 13 read ports and 5 write ports bring 416 read and 160
write bits between the flop array and the three units, which the engine
region holds at 60% density. More tracks do not move the peak, so the
engine needs more room. With the bank SRAMs at the west edge, the west end
has none to spare: an engine density of 0.45 leaves lanes 0 and 2 with half
the room their cells need (the floorplan now stops on that, at over 90%).
The band between lanes 1 and 3 at the east is nearly empty.

4 Open
======

Routing is not reached. The next floorplan has to give the engine about a
third more area: the lane regions of lanes 1 and 3 can take the empty east
band, so that lanes 0 and 2 move east and the engine's band box grows, or the
register file can stand in a box of its own at lower density. Both need the
region derivation in section 4 of the floorplan chapter changed, and each
must be judged at global route, not at placement.
