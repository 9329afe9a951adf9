.. ============================================================================
.. 027-outline-closure.rst  Timing closed on the outline at 62 to 64%
.. ============================================================================

=============================================
Run 027: Timing Closed on the Larger Outline
=============================================

1 Aim
=====

Run 023 built a core sized for 62% as placed in ten ways, and none met setup
(best -0.99 ns routed, run 023g). This run closes timing on an outline within
the die goal of 3.98 to 4.24 mm2, by a floorplan of the engine and by two
timing changes to the engine's RTL (specification, section 10.1).

2 Cause
=======

In run 023g the engine region kept the density of the compact layout (0.56),
but its shape followed the SRAM rows: a column 332 um wide over the core's
full height west of the lane SRAMs, and a band part 394 um wide. The register
file box (707.7 um) spanned both, so the sequencer was pushed north and south
of it. Its fetch and word registers spread over 1,130 um of height (5% to 95%
of them between y = 197 and 1,327 um), and the failing ends came from every
part of the engine::

    quotient_dst[3] -> u_sequencer.hazard          -0.99 ns   27 cells
    read_select[279] -> gen_unit[2].operand[45]     -0.95 ns   5 buffers on the select
    gen_unit[0].sum_a[17] -> half_sum[25]           -0.94 ns   A fan-out, 1.7 ns of buffers
    fetch_pc[8] -> fetched[63]                      -0.93 ns   weak cells on long wires

3 Changes
=========

Floorplan. The engine is now one block over the band between the SRAM strips
(160.1 to 1,442.6 um), from the ingress to the lanes, sized for its cells at
0.56 with the register file box inside, and the lanes share the rest of each
row evenly (``ENGINE_DENSITY``). The corners west of the lane SRAMs, above and
below the block, stay free of engine cells.

RTL. The arithmetic unit selects its partial-product rows in stage 1, and
the sequencer keeps the scoreboard a cycle ahead (Arithmetic Engine, sections
3 and 5). Both keep every cycle count: the bench's workload run gives 3,885
cycles, and a per-cycle comparison with the previous RTL over 141 random
programs at LANES = 4, 2 and 1 found no difference. The changes add 1,635
cells (111,565 synthesized) and 2.2% of the synthesized area.

Outline. With the added area, a core at 62% as placed gives a die of
4.245 mm2, above the goal of 4.24 mm2, so the core is planned at 63% with the
growth from synthesis to the final layout that run 027a measured (1.13). Six
SRAMs in a row would leave channels of 4 um on a core of 2,568 um, so the
bank SRAMs stay at the west edge up to a core width of 2,644 um.

4 Runs
======

The flow's own setup slack after each stage (slow corner, ns) is given
below. Run 027a has the frozen RTL, run 027 the retimed RTL, both with the
engine block.

=====  ======================  =======  =======  ============  =======  =====  =======================
Run    Change                  Place    Tree     Global route  Routed   Hold   Outline, as placed
=====  ======================  =======  =======  ============  =======  =====  =======================
016    compact core            -1.234   +0.146   +0.254        +0.100   0.056  3.784 mm2, 67.7%
023g   engine at 0.56 in the   +0.258   -0.002   -0.808        -0.989   0.061  4.103 mm2, 62.1%
       rows' shape
027a   engine block, frozen    +0.241   +0.446   -0.126        +0.107   0.058  4.103 mm2, 62.8%
       RTL
027    engine block, retimed   +0.239   +0.420   +0.267        +0.082   0.069  4.188 mm2, 62.8%
       RTL
=====  ======================  =======  =======  ============  =======  =====  =======================

The engine block alone closed timing on the larger core (027a). The retimed
RTL moved the worst end at global route from the unit's stage 2
(``digit_one[2]`` to ``half_sum``, -0.13 ns in 027a) to +0.27 ns, but the
routed slack of both runs is set by the margin to which the last repair
works, so it ends within the run-to-run spread of about 0.1 ns. The worst
routed ends of run 027 are all met::

    u_sequencer.fetched[62] -> u_sequencer.hazard             +0.08 ns
    u_sequencer.read_select[59] -> gen_unit[0].operand[46]     +0.13 ns
    u_sequencer.fetch_pc[6] -> u_sequencer.fetched[24]         +0.14 ns

The sign-off command's timing and electrical checks on run 027's final
layout (``--only slack,electrical``) passed::

    PASS  electrical   19 of 19 items passed, 295 s
    PASS  slack        30 of 30 items passed, 295 s
    figures: period_ns=6.451 setup_slack_ns=0.13 hold_slack_ns=0.042197

5 Not Run Here
==============

The whole sign-off, the own checks and metal fill on this layout are in the
record of the clean ``make signoff`` run that follows.
