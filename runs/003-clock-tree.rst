.. ============================================================================
.. 003-clock-tree.rst  First clock tree: skew from the gated register file
.. ============================================================================

============================
Run 003: First Clock Tree
============================

1 Run
=====

``make cts`` on the placement of run 002b: a tree from clk at the middle of
the south edge, of sg13g2_buf_8 and sg13g2_buf_16, clusters of 8 (the kit's
fanout limit), 0.25 ns slew at the registers and a skew limit of 0.3 ns,
then setup repair, hold repair with 0.1 ns of margin in both modes, and
legal placement.

2 Result
========

::

    Latency 1572.4 - 3117.1 ps, skew 1544.7 ps, largest slew at a register 524.2 ps
    clk reaches a clock gate or divider 2549.3 ps before its last register

=====================  ============  ============
Figure                 Placement     Clock tree
=====================  ============  ============
Worst setup slack      +0.213 ns     -0.073 ns
Total negative slack   0             -0.16 ns
Worst hold slack       -0.424 ns     -0.479 ns
Design area            2,346,320     2,409,949
=====================  ============  ============

The worst setup path runs from u_engine.gen_unit[1].u_unit.quotient_c[6] to
u_engine.gen_unit[1].u_unit.result[7]. The worst hold ends are the register
file's scan inputs and data inputs behind the arithmetic units, for example
from u_engine.gen_unit[1].u_unit.half_sum[2] to
u_engine.u_regfile.gen_group[1].gen_register[7].value[18] (-0.48 ns).

3 Diagnosis
===========

The clock arrival at the registers (slow corner, estimated wires) is given
by unit below.

================  ==========  ==========  ==========
Unit              Least (ns)  Mean (ns)   Most (ns)
================  ==========  ==========  ==========
Register file     2.130       2.584       3.095
Engine            1.602       1.984       2.784
Lanes             1.61-1.98   1.72-2.09   1.90-2.25
Ingress           1.704       2.118       2.580
Egress            1.574       1.590       1.614
================  ==========  ==========  ==========

The register file's flops sit behind its eight write-group clock gates and
arrive about 0.6 ns later on average than the engine's other flops, which
feed them. The tree builder's own skew figure leaves the gated branches out,
so the limit of 0.3 ns did not bind them. A round of tree repair without
timing (-max_skew 0.2) left the skew at 1.57 ns.

4 Open
======

The gated branches must be balanced against the rest of the tree before
routing: a tree built separately behind each gate with its insertion delay
given to the top tree, or the gates moved up the tree. Routing, the views
and sign-off were not reached on a tree that meets hold.
