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
feed them. The engine's own ungated flops also spread over 1.2 ns. The tree
builder's own skew figure passed its limit of 0.3 ns, so the limit did not
bind what the timer sees. The variants below were tried on the same
placement (the last on the netlist of run 002c); none brought the skew under
1.3 ns.

==============================================  ==========  ==================
Variant                                         Skew (ns)   Register file mean
==============================================  ==========  ==================
Flow settings (run 003)                         1.54        2.58 ns
Tree repair without timing, -max_skew 0.2       1.57        2.58 ns
Tree without timing, -max_skew 0.2              1.34        2.18 ns
-max_skew 0.2, clusters of at most 60 um        1.65        2.16 ns
==============================================  ==========  ==================

4 Rerun on the Sign-off Views
=============================

On the placement of run 002c (the views that sign-off reads), the same tree
settings gave a similar tree, and repair closed both checks at estimated
wires (run 004). Hold repair added about 3,200 buffers, most of them in the
shift-mode pass, and the area grew from 64% to 66% of the core.

::

    Latency 1455.3 - 2727.1 ps, skew 1271.9 ps, largest slew at a register 504.7 ps
    stage cts: setup 0.128 tns 0.00 hold 0.013

=====================  ============  ============
Figure                 Run 003       Run 004
=====================  ============  ============
Worst setup slack      -0.073 ns     +0.128 ns
Total negative slack   -0.16 ns      0
Worst hold slack       -0.479 ns     +0.013 ns
Design area            2,409,949     2,425,016
=====================  ============  ============

With the kit's delay cells free for layout (run 006, on the RTL of 109,773
cells), hold repair added 1,049 cells in place of about 3,200, and the stage
ended at +0.061 ns of setup and +0.099 ns of hold slack, with a skew of
1.32 ns.

5 Open
======

The skew of 1.27 ns is left. Sign-off holds the registers on port paths to
500 ps of the mean arrival and the clock-pin slew to 150 ps at the typical
corner, and the largest slew here is 505 ps at the slow corner. Both need the
gated branches balanced against the rest of the tree (a tree built behind
each gate, with its insertion delay given to the top tree) and a sharper
slew aim at the leaves. Neither was measured on this tree.
