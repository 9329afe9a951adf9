.. ============================================================================
.. 038-speed-grade-170.rst  Release 1.2 at 170 MHz and the levers that closed it
.. ============================================================================

======================================
Run 038: Release 1.2 at 170 MHz
======================================

1 Baseline
==========

Release 1.2's sources (commit 82969c7, its RTL and flow with the 170 MHz
constraints and goals) were built to the routed database with eight threads
in 8 minutes, and sign-off's timing, clock and electrical checks were run on
the result (``--only slack,clocks,electrical``, own output folder). The flow's
stages read::

    stage place: setup -0.058 tns -13.03 hold -0.451
    stage cts: setup -0.260 tns -1.75 hold 0.094
    stage global_route: setup -0.148 tns -0.56 hold 0.099
    stage eco: setup -1.530 tns -8.57 hold 0.051

Sign-off failed setup at slow and the port-register spread::

    fail output_setup/func/slow_1p08V_125C: -1.4046 ns (at least 0),
         u_forward.stage_data[86]$_DFF_P_/Q to fwd_data[4]; 1 of 116 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.12117 ns (at least 0),
         u_engine.u_sequencer.fetched[51]$_DFFE_PP_/Q to
         u_engine.u_sequencer.read_select[181]$_DFF_P_/D; 65 of 27375 endpoints miss, by 2.615 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.56855 ns (at most 0.5),
         u_forward.stage_data[106]$_DFF_P_/CLK at 2.279, mean 1.711

Hold passed at every corner in both modes (+0.051 ns at fast), as did the
electrical checks. The endpoints under +0.05 ns at slow are grouped below by
their registers, from sign-off's timing list.

========  =========  =========================================================
Worst     Endpoints  Path
========  =========  =========================================================
-1.405    2          forward stage_data to fwd_data
-0.121    9          sequencer fetched to read_select
-0.114    31         sequencer fetch_pc to fetched (microcode ROM)
-0.107    9          sequencer read_select to unit operand (register-file read)
-0.100    1          sequencer fetched to hazard
-0.096    12         sequencer word to read_select
-0.082    28         sequencer word to register-file value (write decode)
-0.064    2          unit result_dst to register-file value
-0.056    8          unit result to register-file value
-0.035    1          sequencer word to a register-file gate's enable (gating)
-0.026    2          tone bank request_channel to present_2
+0.005    10         unit half_carry and half_sum to quotient
========  =========  =========================================================

The sequencer paths launch late against their capture clock: fetch_pc's clock
arrives at 1.99 ns and fetched[83]'s at 1.70 ns, fetched[51]'s at 1.96 ns and
read_select[181]'s at 1.75 ns, read_select[259]'s at 1.88 ns and unit 2's
operand[7]'s at 1.72 ns. On placement estimates the same groups read the
other way (fetch_pc's ungated group 0.12 ns before the mean, the fetch gate's
group on it), so the tree stage could not see it.

The forward path's last stage was not in the egress strip. Synthesis names
its registers stage_data[82] to stage_data[122], and the floorplan's pattern
``u_forward.stage_data[2]*`` matched bit 2 of the first stage alone. The
placer put the last stage at about (406, 227) um, 2.5 mm from the east pins,
and the routed-layout repair strung fifteen slew buffers on fwd_data[4]'s
wire. The same fault is in release 1.2's floorplan, where the fwd_data paths
met 6.451 ns.

2 Floorplan Fix (038a)
======================

The egress strip takes the last stage by its bit names (commit 1a15f2b).
From synthesis on, the flow gave::

    stage cts: setup 0.261 tns 0.00 hold 0.100
    stage global_route: setup -0.152 tns -0.43 hold 0.100
    stage eco: setup -0.019 tns -0.02 hold 0.036

and sign-off's timing, clock and electrical checks passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=5.882 setup_slack_ns=0.032831 hold_slack_ns=0.036443

3 Balance Step (038b)
=====================

A step in the tree stage timed the first tree on placement estimates, moved
each clock group (the registers of one gate, of one ungated level-2 buffer,
or one SRAM) by whole levels toward the mean, took the tree down and built
it again. The group spread grew instead of shrinking:

==================================  =============  =============
Figure (tree stage, estimates)      First tree     Second tree
==================================  =============  =============
Mean register arrival, slow         1.953 ns       2.021 ns
Group offset, weighted RMS          0.088 ns       0.140 ns
Registers in groups beyond 0.15 ns  1,279          3,899
==================================  =============  =============

A move of one level changed a group by 0.47 to 0.63 ns, and the groups that
were not moved drifted by up to 0.27 ns, because the upper levels were
grouped again from other points. The routed result was worse than 038a's
(global route -0.465 against -0.152 ns, final -0.150 against -0.019 ns), so
the step was dropped and the tree is release 1.2's. The design review's
findings 31 to 36 give the step's other faults.

4 Repair Rounds (038c)
======================

The routed-layout repair of 038a ran its six rounds without reaching its
margin (round 6: +0.035 ns on the flow's nominal extraction against 0.10).
Run from 038a's routed database with ten rounds at a margin of 0.15 ns, it
reached +0.051 ns in round 10, and sign-off read::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=5.882 setup_slack_ns=0.10713 hold_slack_ns=0.03111

The worst setup path is fetched[31] to hazard. The least hold slack is the
bank SRAMs' write-queue data at fast (queue_word[1] to A_DIN[1]). The
settings became the flow's (commit ab05cba).

5 Before and After
==================

The figures below are sign-off's.

==============================  ===========  ===========  ===========
Figure                          038          038a         038c
==============================  ===========  ===========  ===========
Setup, slow, functional         -1.405 ns    +0.033 ns    +0.107 ns
Setup, without fwd_data         -0.121 ns    +0.033 ns    +0.107 ns
Hold, fast                      +0.051 ns    +0.036 ns    +0.031 ns
Mean register arrival, slow     1.711 ns     1.679 ns     1.682 ns
Mean register arrival, fast     0.731 ns     0.723 ns     0.724 ns
Register skew, slow             0.90 ns      0.71 ns      0.71 ns
Port registers from the mean    0.57 ns      0.24 ns      0.24 ns
==============================  ===========  ===========  ===========

6 Sensitivity
=============

The closing margin rests on this one layout. Three other builds of the same
sources, each a valid outcome of the same flow, ended far worse, all on the
sequencer's decode paths (next_dst or word to read_select and egress_select,
fetched to hazard, fetch_pc to fetched):

=======  ================================================  ==========  ==========
Run      Difference from 038c                              Global      Final
                                                           route       (flow)
=======  ================================================  ==========  ==========
038d     the tree stage without its group report, whose    -0.690 ns   -0.249 ns
         timing queries change where its repair starts
038e     placement seed 2                                  -0.862 ns   -0.344 ns
038f     038d with Metal2 and Metal3 global-route          -0.639 ns   -0.793 ns
         adjustments of 0.45 and 0.30 (0.65 and 0.50)
=======  ================================================  ==========  ==========

In 038d and 038e the first global route found 19,600 to 20,000 gcell edges
over their adjusted capacity, against 12,416 in 038a, and the repair on
global routes stopped at -0.60 ns with 300 endpoints failing, against
+0.111 ns. On those paths weak cells drive long wires to the read-select
registers, which stand in the register file's columns (a nand3_1 of 1.0 ns
and a buf_1 of 0.5 ns on next_dst[11] to read_select[33] in 038e). The
routed-layout repair did not recover them: on 038e's routed database it ended
at -0.344 ns, at -0.371 ns with the repair's area price raised and at
-0.324 ns with its high effort (the settings are in tools/README.rst).
038f lowered congestion to 733 edges but ended worse. The flow is
deterministic (placement came out the same at six and eight threads, and
038a's tree gave the same global-route figures at both), so the release's
layout is rebuilt from the sources, but any change
to the netlist, the floorplan or the tree must be expected to lose the
margin until the sequencer's decode paths are shortened.

7 Not Run
=========

These runs checked timing, clocks and electrical rules alone. Power, DRC,
LVS, equivalence, the benches and the rest were left to the clean
``make signoff`` of run 039.
