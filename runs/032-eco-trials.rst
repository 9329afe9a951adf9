.. ============================================================================
.. 032-eco-trials.rst  Release 1.1 ECO: design choice and stage trials
.. ============================================================================

=====================================================
Run 032: The Missing-Tone Count as an ECO on 1.0
=====================================================

1 Aim
=====

Release 1.1 puts the missing-tone count into result bits 7:0 (specification,
section 3.5) as a functional ECO on the routed layout of release 1.0 (run
030, commit 0317483). This record covers the choice among the candidate
designs, the trials of the ECO stage that shaped flow/eco_change.tcl, and the
trial sign-off runs that set the ECO's goals. All runs used 8 threads for the
layout tool and ``-j 6`` for the sign-off command, on the working checkout.

2 Design Choice
===============

A first synthesis of the patched RTL showed that no cell of the layout can be
matched by name: every unit's combinational cells were numbered afresh, and
the lanes and the engine differed in cell counts although their RTL did not
change. The difference is therefore taken by function
(scripts/eco_diff.py): every net of both netlists gets a signature from 8,192
random values at the registers and ports, a register whose inputs' signatures
differ, or that a path joins to a register of one netlist only, has changed,
and a new gate is needed only where no net of the layout computes its
signature. The specification, section 10.3, gives the table of the four
candidates. The one taken (B) gives::

    eco diff: registers_added      52
    eco diff: registers_changed    16      result_data[7:0], tail_data[7:0]
    eco diff: registers_removed    0
    eco diff: gates_added          730
    eco diff: nets_tapped          638     576 of them the presence-map bits
    eco diff: pins_reconnected     16

The first form of B looked up the presence bit and counted in one cycle
(B1, 1,538 gates). Its trial layout missed setup by 1.50 ns on extracted
wires, on the path from the write queue's head through the old write decode
and 20 new levels into the count::

    u_tone_bank.queue_path[1] -> u_tone_bank.count_pending     -1.496 ns

The design review had projected this path (finding 21). The lookup was split
into two registered steps, which also halved the gates, and the count now
follows two cycles after the write.

3 Stage Trials
==============

Each trial ran the ECO stage on 1.0's final database. What each found and the
change that followed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Trial finding
     - Change
   * - Legal placement refused the new cells as overfull (46 and then 94
       sites short) with the fill cells in place, although the freed room
       was 1.5 times the new cells' area
     - every fill cell is removed before legal placement and put back by the
       fill step; the fill cells of unchanged gaps come back with the same
       names and places
   * - 73 start cells moved by 0.5 to 2.9 um after repair
     - start cells stay locked during repair too; the log counts moved start
       cells after each step (0 in every later trial)
   * - Clock leaves of the new flops' own units full: stubs of 0.4 to 1.2 mm,
       and one new leaf buffer on the clock root
     - a new flop joins the nearest leaf with room among the 785 ungated
       leaves at the tree's common depth, within 500 um; no new clock buffer
       was needed
   * - 220 nets without parasitics at sign-off, and the power check stopped
       on a name
     - new instances hold bus brackets escaped, as the start cells do
   * - A start net to an SRAM data pin (lane 2, A_DIN[4]) rerouted on a
       longer way by the router, 0.68 ns against 0.595 ns
     - nets over a slew or capacitance limit after a round are handed to
       repair; one start net was buffered

The last trial of the stage gave, on the flow's extraction::

    stage eco_placed: setup -3.785 tns -28.44 hold -0.015
    stage eco_global_route: setup 0.074 tns 0.00 hold 0.097
    eco: round 1, setup -0.531 hold 0.069, 2 pins over a slew or capacitance limit, 1 start nets released
    eco: round 2, setup 0.064 hold 0.069, 0 pins over a slew or capacitance limit, 0 start nets released
    stage final: setup 0.064 tns 0.00 hold 0.069

The worst path at the end is the sequencer's hazard path of release 1.0,
which the ECO does not touch (+0.082 ns in 1.0's flow extraction; the router's
work on neighbouring nets moved it by 18 ps).

4 Trial Sign-off Runs
=====================

Trial 1 ran the whole sign-off command on the layout before the last three
changes of section 3. It failed on the parasitics, power and drop of the
nets of the new flops (the names), on one gate-level run that read release
1.0's vectors while the patched copy was being rebuilt (the copy is now built
beside the old one and moved into place), and on the record, which has no row
for pde-eco before the first recorded run::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 220 of 134697 loaded nets have no or partial parasitics
    ERROR power        error run: the parasitics do not fit the layout (net u_tone_bank.row_bits\[2\]$_DFF_P_ not found)
    FAIL  gatesim      23 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL pde-eco (not signed off): 26 passed; failed: gatesim, power, ir, parasitics, record

Its slacks were +0.117 ns setup at slow and +0.039 ns hold at fast, against
+0.130 and +0.042 ns for 1.0 (run 030).

Trial 2, on the layout with the names and clock leaves mended, failed only
the slew of the SRAM pin of section 3::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[2].u_lane.u_sram_a.u_macro/A_DIN[4] 0.6824 ns (at most 0.5952)
    PASS  parasitics   3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  frozen       6 of 6 items passed

5 Frozen Figures and Goals
==========================

The frozen check compares the final layout with 1.0's final DEF and keeps
ports, pins, pin order, outline and placement. It reports only the 33 cells
of the dead cone as removed (32 gates of the egress's old slot-word path to
bits 7:0 and one repair buffer on it), which the configuration lists under
except. The rerouted nets of the last trial, counted by scripts/eco_nets.py
from the two DEFs, fall into the causes below.

==========================  ==========  ==========  ============
Cause                       Signal      Clock tree  scan_en tree
==========================  ==========  ==========  ============
New net                     1,064       0           1
Pins changed                720         18          4
Same pins, wires changed    2,108       31          147
==========================  ==========  ==========  ============

The new and changed nets are the change itself: the new logic, the 638 taps
into nets of the layout, the 16 reconnected pins and the nets that the dead
cone left, the clock leaves and scan_en leaves that took the 52 new flops, and
the chain links into which they were stitched. The rest, 2,286 nets with the
same pins, are neighbours that the detailed router took up and laid again
around the new wires, 31 of them clock nets and 147 of the scan_en tree. The
sign-off command counts 4,094 rerouted nets in all, one more than this count
of 4,093. Not checked: whether any of them
lost timing beyond what the final timing shows.

The ECO goals are set from the last trial and recorded in
signoff/pde-eco.toml: at most 1,090 cells added (1,065 measured), 33
removed, none resized or moved, and at most 4,175 nets rerouted (4,094
measured). The added cells and rerouted nets have about 2% above the trial,
for the spread of repair and routing; the clean build of run 033 gave the
same final DEF, so the same figures.

6 Time
======

In the clean build of run 033, the patched copy, its synthesis (23 s), the
netlist difference (16 s) and the ECO stage (1 min 52 s) took 2 min 40 s
together, against 6 min 14 s for release 1.0's flow from synthesis to its
final layout, on 8 threads with a CI run beside them. The GDS merge, the
metal fill and the views took about 6 minutes in both.
