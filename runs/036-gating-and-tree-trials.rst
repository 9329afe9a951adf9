.. ============================================================================
.. 036-gating-and-tree-trials.rst  Clock gates and the tree around them
.. ============================================================================

======================================================
Run 036: Trials of the Clock Gates and of the Tree
======================================================

1 Runs
======

The gates of the specification's section 11 were merged unit by unit, and
each trial below took the merged RTL through the flow to its final layout.
The tree of release 1.1 was then rebuilt in steps, each judged at the clock
tree stage with placement parasitics and then on the final layout. The power
figures are the sign-off command's power check, each with its own output
folder, and the clock figures those of ``make clock-report-final`` (mean flop
arrival and skew at the slow corner with the extraction of that corner).

2 Gates
=======

The lanes' and the front units' gates, with the power tree of sign-off size
leaves (sg13g2_buf_4 under sg13g2_buf_8 and sg13g2_buf_16) and release 1.1's
handling of gates, took the power from 164.95 mW (run 035) to 113.52 mW
(clock network 21.70, registers 53.78, combinational 21.88, SRAMs 16.16).
The layout met timing in the flow (setup +0.102 ns), but its tree was far out
of balance.

::

    clock finish slow: mean 1.954 ns, flop skew 2.394 ns, port registers within 0.703 ns of the mean (limit 0.500)
    forward                 128    1.731    2.796    3.869    2.138

The forward stages' gates stood where placement had left them, next to the
phasor's change flags at the west edge, 1.5 mm from their registers, and the
top buffer of each gate's tree, which the tree placed beside its gate, had
been pulled back by legalisation into the region where it was first placed.
The router's repair then strung buffers on the long clock wire.

3 The Tree
==========

Each step below answers the failure of the one before it. Steps a to e are
rows 036b to 036f of the table of runs.

==  ==========================================  ===============  ==========  ==========
    Step                                        Mean at cts      Setup,      Result
                                                stage, slow      final
==  ==========================================  ===============  ==========  ==========
a   gate and top buffer at the centre of the    2.293 ns         not run     balanced, but a chain of single
    top buffer's loads, buffers leave their                                  buffers under each lane gate
    old region when placed again                                             kept the SRAMs' lead and deepened
                                                                             the tree
b   SRAMs behind a gate on its top buffer,      1.906 ns         -4.086 ns   the lane SRAMs lost their lead;
    no single-load root buffer                                               the read paths failed and repair
                                                                             strung buffers on them each round
c   a copy of the gate for each SRAM behind     2.045 ns         -0.158 ns   port registers 0.701 ns from the
    it, joining the tree three levels early                                  mean: the ungated registers late
d   ungated level-2 buffers join three levels   2.020 ns         -0.062 ns   sign-off: setup -0.021 ns on one
    up, with the gates                                                       endpoint, port skew within limits,
                                                                             84.41 mW
e   top buffer at the clk pin                   1.853 ns         see below
==  ==========================================  ===============  ==========  ==========

Four probes at the tree stage were dropped. The port driving the two top
buffers itself gave a mean of 2.349 ns, since the SoC's driver then pulls a
long wire through the pin. Leaves of sg13g2_buf_8 gave 1.915 ns against
1.906 ns, since their larger inputs slow the level above. Gates driving the
top level of their tree directly where it lies within 150 um gave 1.963 ns,
since few trees are that compact and the slow ones left SRAMs late. The
layout tool's own tree builder gave 2.996 ns, a skew of 1.87 ns and 425 ps of
slew. Routing the tree above the leaves on Metal5 and TopMetal1 met timing
in the flow (+0.109 ns) but put the final mean at 1.964 ns, 73 ps later than
on Metal2 to TopMetal1, and was dropped too.

Step e moved the top buffer from the centre of its loads to the clk pin.
The SoC's driver had pulled 1.1 mm of wire through the pin, and the top
buffer now drives it.
On the final layout the clock report, on the flow's extraction, put the
mean at 1.735 ns at slow (+57 ps against release 1.1's 1.678 ns) and
0.746 ns at fast (+24 ps against 0.722 ns), with the port registers within
0.342 ns of the mean::

    clock balance slow: mean 1.735 ns, reference 1.678 ns, offset +0.057 ns (tolerance 0.040) FAIL
    clock balance fast: mean 0.746 ns, reference 0.722 ns, offset +0.024 ns (tolerance 0.040) pass

Step e first read setup -0.398 ns in the flow, on register-file writes from
the sequencer's word register. A net of the write decode had been routed
round a detour, and its nor2_2 driver saw 0.27 pF with a slew of 1.72 ns,
which the library's limit of 2.5 ns allows, so neither repair mended it and
the ECO stage's six rounds stayed at -0.398 ns. With slews held to 1.0 ns in
the ECO stage's repair, the same routed layout came to -0.030 ns in the flow
on four sequencer endpoints, and the sign-off command's timing check passed
every setup and hold item (setup +0.009 ns, hold +0.046 ns) and its clock
check all ten items. A bound of 0.75 ns made the rounds diverge (-1.29 ns
after six) and was dropped, as was double width and spacing on the two top
levels of the tree, which put the slack at global route at -1.19 ns.

The equivalence tool found no partner in the RTL for the eight gate copies
of step c on, and ran out of its budget of 1,200 s without an answer on the
final netlist of step e. The project's equivalence job now hands each copy's
loads to its original in its copy of the netlist, once it has checked that
both take the same enable and test enable, and the same netlist was then
proved equivalent in 119 s. The synthesized netlist, which has no copies,
was proved in 37 s.

4 Result
========

The layout of step e with the ECO stage's slew bound is the one that run 037
signs off. Its balance point, read on the flow's extraction, lay 17 ps
outside the tolerance at slow. Sign-off's extraction, on which release
1.1's reference was taken, puts it at +28 ps at slow and +14 ps at fast,
within the tolerance (run 037).
