.. ============================================================================
.. 023-core-at-62.rst  Core sized for 62% as placed
.. ============================================================================

=====================================
Run 023: Core Sized for 62% as Placed
=====================================

1 Aim
=====

The final layout of run 016 fills 67.7% of its core, because the core was
sized from the synthesized area and placement, the clock tree, hold cells and
repair then added 11.5% to the cell area (1.699 to 1.894 mm2). The flow now
sizes the core for an estimated growth of the cells as placed
(``PLACED_GROWTH``). At 1.115 the core becomes 2,539.68 x 1,580.04 um (die
2,559.84 x 1,602.72 um), which is 62.0% full with the area of run 022. Ten
runs were made from the same netlist (109,930 cells) on this core. None met
timing, and the committed flow keeps ``PLACED_GROWTH = 1.0``, the outline of
run 016.

2 Runs
======

The runs and the flow's own setup slack after each stage (slow corner, ns)
are listed below. Runs d and e started from the tree of run b, and run j
from that of run g.

=====  ===========================================  =======  =======  ============  =======
Run    Change                                       Place    Tree     Global route  Routed
=====  ===========================================  =======  =======  ============  =======
016    current core (reference)                     -1.234   +0.146   +0.254        +0.101
023a   larger core, regions as before               -2.171   -1.790   -0.830        -2.097
023b   regions sized for the area as placed         -0.074   +0.208   -0.790        -1.983
023c   b, and each unit's registers in a strip      -0.892   -1.036   stopped
       along the register file
023d   b, repair on routes allowed more area                          -0.793        stopped
023e   b, a repair without margin on global                           -0.921        -2.952
       routes ahead of the one with margin
023f   b, unit 0 in a strip south and unit 2        -3.769   -1.513   stopped
       north of the register file, unit 1
       south-west beside unit 0
023g   b, the engine at the density of run 016      +0.258   -0.002   -0.808        -0.989
       (0.56), the lanes take the rest
023h   g, the register file flush east, leaving     -0.789   -0.350   -0.656        stopped
       a 150 um column west of it
023i   g, repeaters on wires over 400 um on                           stopped
       global routes ahead of the repair
023j   g, repair on routes closes every end                           -1.131        -1.375
       within reach, not only the worst
=====  ===========================================  =======  =======  ============  =======

3 Causes
========

Run a kept the regions at their old size, so the engine took all the new
room (density 0.37 against 0.56). Unit 0 was placed east of the register
file, and its result bits reached their registers over 963 um through ten
buffers (4.6 ns of buffer delay)::

    u_engine.gen_unit[0].u_unit.result[4] -> u_engine.u_regfile.gen_group[4]
        .gen_register[16].value[4]   slack -2.171 ns  distance 963 um  buffers 10

The whole sign-off command was also run on run a's final layout (from a
``make -n signoff`` that still ran the command, since mended). Every check
passed but slack: setup -1.959 ns at the slow corner, with 910 of 25,318
endpoints late, and hold +0.054 ns. Cells and SRAMs filled 62.1% of that
core, so the outline itself meets the target::

    fail setup/func/slow_1p08V_125C: -1.9592 ns (at least 0),
        u_engine.gen_unit[0].u_unit.digit_two[10] to u_engine.gen_unit[0].u_unit.half_sum[33]
    SIGNOFF FAIL pde (not signed off): 28 passed; failed: slack

Run b sized every region except the register file for the area as placed
(density 0.66 / 1.115). Placement and the tree were better than on the
current core, but on global routes the worst path started at -1.42 ns
against -0.66 ns on the current core. The repair then stalled on the
scoreboard's hazard path from unit 2's destination register to the
sequencer, and took back every buffering step::

    u_engine.gen_unit[2].u_unit.quotient_dst[1] -> u_engine.u_sequencer.hazard
        slack -0.79 ns on global routes
    u_engine.u_sequencer.read_select[342] -> u_engine.gen_unit[2].u_unit.operand[92]
        slack -1.98 ns routed (a nand2_1 drives 0.22 pF)

The units had moved apart from the sequencer (unit 2 in the north-west
corner of the engine, 590 um from the sequencer). The global router also
reported 7% of the die over capacity, up to 137% near (475, 374) um, where
the engine's room beside the ingress meets the south bank SRAMs.

Run c put the registers of units 0 and 1 in two strips south of the register
file and unit 2's north of it. Unit 1's strip reached the south SRAM row, and
global routing overflowed there (16% of the die, up to 220% near
(806, 14) um), so the run was stopped.

Run f copied the arrangement of the current layout's units (unit 0 south,
unit 1 south-west, unit 2 north) into fixed boxes. The sequencer, left free,
was then pulled apart between the units: its program counter and the
microcode word it fetches stood 1,346 um apart, and placement ended at
-3.77 ns::

    u_engine.u_sequencer.fetch_pc -> u_engine.u_sequencer.fetched
        slack -3.770 ns  distance 1,346 um  wire 4,981 um

Run g gave the engine back the density of run 016 (0.56) and let the lanes
take the rest of the width. Placement and the tree then met timing, but on
global routes the repair again stalled at -0.6 ns, and on extracted wires
the ECO rounds gained from -1.85 to -0.99 ns and no further. The failing
paths were spread over the engine: the scoreboard, the register file's read
trees into the units' operand registers, the microcode fetch and the units'
own adder trees. The register file filled 95% of the engine's width, so the
sequencer stood north and south of it. Run h narrowed the register file to
leave a column west of it for the sequencer. Global routes then failed on
few ends (TNS -3.1 ns), but the ECO rounds on extracted wires diverged
(-1.21, -2.21, -3.13 ns) as rerouted nets detoured, and the run was stopped.

Run i put repeaters on every wire over 400 um on global routes, to cure the
weak drivers that the stalled repair left on long nets (a nand2_2 driving
0.33 pF in run g). That added 24,756 buffers in 13,234 nets and took the
worst path to -6.83 ns before the timing repair, so it was stopped.

Runs d, e and j changed only the repair on routes. None helped, since the
paths that bound were set by placement.

4 Result
========

The utilization target stays open in signoff/pending with its best figure,
67.7% as placed (run 022). The best run on the larger core, g, ended 0.99 ns
short, with failing paths all over the engine. On the current core the same
engine meets the clock by 0.12 ns, so its timing rests on a compact
placement, and a core with 8% more area costs about 1 ns on routed wires.
Closing both would take either an engine arranged by hand (sequencer, read
trees and units in fixed places, which runs f and h began) or a shorter
logic depth on the scoreboard and operand paths, which the frozen RTL does
not allow outside an ECO.

The own check of the final layout, ``make check-floorplan-final``, fails on
the layout of run 016 with this line::

    FAIL utilization 0.677 as placed within 0.60 to 0.64
