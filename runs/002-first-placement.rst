.. ============================================================================
.. 002-first-placement.rst  First synthesis and placement of the full RTL
.. ============================================================================

======================================
Run 002: First Synthesis and Placement
======================================

1 Run
=====

``make place`` on the full RTL with the committed microcode ROM, at LANES = 4.
The RTL moved while the runs were made, so two netlists were placed.

==========================  ==============  ==============
Figure                      Run 002a        Run 002b
==========================  ==============  ==============
Synthesized cells           108,096         107,929
Registers                   12,399          12,399
Area with SRAMs             2.099 mm2       2.095 mm2
Die                         2,451.36 x      2,447.52 x
                            1,534.68 um     1,534.68 um
Placed utilization                          64.3%
Worst setup slack           +0.086 ns       +0.213 ns
Total negative slack        0               0
Worst hold slack            -0.481 ns       -0.424 ns
==========================  ==============  ==============

The cell count (about 108,000 before scan and repair) lies within the
150,000 that sign-off fits at 130 nm, so the design needs no fewer lanes.

Slack is at the slow corner (1.08 V, 125 C) with ideal clocks, scan flops,
clock gates, 5% early and late derates and 190 ps of setup uncertainty. The
hold figure comes before the clock tree and hold repair. Its worst ends are
SRAM inputs, which have up to 0.91 ns of hold in the kit's Liberty.

2 Worst Paths
=============

Setup is met. The paths with the least slack in run 002b are listed below;
the SRAM read paths come first, and the CORDIC and transform paths of the
lanes and the register-file read selects of the engine follow.

=========  ====================================================  ==================================================
Slack      Start                                                 End
=========  ====================================================  ==================================================
+0.21 ns   g_lane[2].u_lane.u_sram_a.u_macro                     g_lane[2].u_lane.u_sram_a.read_data[6]
+0.21 ns   g_lane[3].u_lane.u_sram_a.u_macro                     g_lane[3].u_lane.u_sram_a.read_data[4]
+0.33 ns   g_lane[2].u_lane.u_sram_b.u_macro                     g_lane[2].u_lane.u_sram_b.read_data[4]
+0.38 ns   g_lane[3].u_lane.u_phase.u_cordic.x_q[1][15]          g_lane[3].u_lane.u_phase.u_cordic.y_q[1][19]
+0.38 ns   g_lane[1].u_lane.u_phase.u_cordic.step_q[1][2]        g_lane[1].u_lane.u_phase.u_cordic.y_q[1][19]
+0.41 ns   u_engine.u_sequencer.read_select[329]                 u_engine.gen_unit[2].u_unit.operand[64]
+0.43 ns   g_lane[2].u_lane.u_fft.multiplier_re_q[3]             g_lane[2].u_lane.u_fft.re_second_q[31]
+0.44 ns   g_lane[0].u_lane.u_fft.multiplier_im_q[1]             g_lane[0].u_lane.u_fft.im_second_q[30]
=========  ====================================================  ==================================================

The SRAM read path is the one that binds: the macro's clock-to-output is
5.6 ns with its wire, and the scan flop's setup is 0.33 to 0.53 ns at the
slow corner, which leaves about 0.2 ns. The read registers load on every
cycle (plain flops), so no gate stands in this path.

3 Layout
========

The picture (002-placement.png) shows the bank SRAMs turned in the west
corners with the ingress between them, the engine with the register file
square at its middle, the lane rows packed to the east, and the egress box
at the middle of the east edge. The band between lanes 1 and 3 is nearly
empty, while the engine's west box is the densest part of the core.

4 Views of Sign-off
===================

Sign-off reads the layout flow's copies of the technology LEF, the cell LEF
and the cell Liberty, which differ from the kit's own (TopMetal1 pitch, via
rules, library revision). The flow was moved to the same views and placed
again (run 002c: 108,068 cells, 12,401 registers, +0.072 ns, no failing
end). The early sign-off run on that placed DEF passed its sdc (20 items),
constrained (19) and exceptions (3) checks.

5 Not Checked
=============

The placement was judged with estimated wires. ``make check-floorplan``
passed on run 002b.
