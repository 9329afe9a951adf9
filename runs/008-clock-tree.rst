.. ============================================================================
.. 008-clock-tree.rst  Clock tree built level by level from the registers
.. ============================================================================

======================================
Run 008: Clock Tree from the Registers
======================================

1 Run
=====

The tree was built on the placement of run 007b and measured with
``make clock-report`` (flow/clock_report.tcl), which reads one corner a
session and gives the arrival at every register and SRAM clock pin, by unit,
midway between the early and the late edge. Port registers are the
registers that the data ports reach in functional mode and the ends of the
scan chains. Their limit is 500 ps from the mean flop arrival (3% of the
period is less). The slew limit is 150 ps at the typical corner.

2 Tree Builder
==============

The tree builder's tree, with the flow's settings (sg13g2_buf_8 and _16,
clusters of 8, a skew limit of 0.3 ns), came out as in run 003:

::

    Latency 1548.9 - 3949.4 ps, skew 2400.5 ps, largest slew at a register 710.0 ps
    clk reaches a clock gate or divider 3325.8 ps before its last register. ... it passes -max_skew.

==================  ======  =======  =======  =======
Group               Pins    Least    Mean     Most
==================  ======  =======  =======  =======
Ingress             1884    1.797    2.129    2.584
Engine              2495    1.820    2.250    2.814
Lanes 0 to 3        6944    2.071    2.27     2.828
Regfile groups      744     2.782    3.5      4.119
Egress              198     1.653    1.686    1.719
==================  ======  =======  =======  =======

The eight register file gates each drive 72 or 96 flops from an
sg13g2_slgcp_1, whose output reached 720 ps of slew, and sit at the leaf
level of the tree, so their registers hang three stages below the others.
Copying each gate once for every eight registers made the slew worse
(1.66 ns), because the copies were legalized away from their registers.
The tree repair command left the tree unchanged.

3 Own Tree
==========

flow/cts.tcl now builds the tree itself. Registers are grouped by the median
split of the scan_en tree, in groups of at most eight that also span at most
120 um, and each group gets a buffer at its centre; the buffers are grouped
again, level by level. Behind each clock gate its own tree is built first and
ends in one buffer next to the gate. The gate then joins the main tree at the
level that its own tree and the gate make up, so every register sees the
same number of stages. The SRAMs join two levels up through a buffer of
their own, which clocks them about 0.3 ns ahead: their inputs need up to
0.9 ns of hold at the slow corner, and their read data has the least setup
slack of the design.

The steps that decided the result are listed below (slow corner, estimated
wires on Metal4, where the router takes the clock).

=====  ==================================================  ========  =========  ==========
Step   Tree                                                Skew      Port regs  Slew slow/typ
=====  ==================================================  ========  =========  ==========
008a   tree builder                                        2.48 ns   0.65 ns    720/708 ps
008b   tree builder, gates copied per 8 registers          3.97 ns   1.09 ns    1659/1619 ps
008c   own tree                                            3.31 ns   1.52 ns    852/814 ps
008d   008c, buffers kept in their regions                 0.75 ns   0.28 ns    304/260 ps
008e   008d, leaf groups within 120 um                     0.67 ns   0.23 ns    122/87 ps
008f   008e, SRAMs two levels ahead                        0.58 ns   0.15 ns    99/78 ps
=====  ==================================================  ========  =========  ==========

Step 008c found that legal placement moved every new buffer out of the
placement regions, up to hundreds of microns from its loads; each buffer now
joins the region in which it stands. In step 008e the estimate of clock
wires was moved from the kit's figure (that of Metal2) to Metal4.

4 Result
========

After repair at the clock tree stage, step 008e gave +0.210 ns of setup and
+0.026 ns of hold slack with about 380 hold buffers, where the tree builder's
tree had left -1.475 ns and taken 2,280. Without the SRAM advance, run 009
could not close hold into the lane SRAMs (-0.418 ns at
g_lane[3].u_lane.u_sram_a.u_macro/A_DIN[26], 605 ends), because the hold
repair would not move cells for it; with it, hold closed at +0.100 ns.

The skew that is left comes from the register file's gated groups, still
about 0.25 ns late, and from the egress, about 0.1 ns early. Neither is on a
limit: the registers on port paths lie within 0.15 ns of the mean.
