.. ============================================================================
.. 013-timing-closure.rst  Setup closed at sign-off with repair margins
.. ============================================================================

===================================
Run 013: Timing Closure at Sign-off
===================================

1 Runs
======

All runs are ``make views`` on the RTL of this session (109,930 cells) with
the floorplan of run 007h, the clock tree of run 008 with the SRAMs three
levels ahead, and the flow of run 012b. From run 013 on, the flow times its
extraction with the capacitance scaled by corner as sign-off does (run
record 010, section 3). Each layout was copied out of the flow's folder and
judged by
``signoff run signoff/pde.toml -D layout=COPY --only slack,electrical,clocks``.

=====  ==================================================================
Run    Change
=====  ==================================================================
013    extraction scaled by corner, six ECO rounds aiming at +0.1 ns
014    repair on global routes aims 0.8 ns on
015    014 with a higher area price for the ECO's repair (taken back)
016    repair aims 0.3 ns on at placement and tree, 1.2 ns on global routes
=====  ==================================================================

2 Results
=========

The flow's own slack after each stage and sign-off's are listed below (slow
corner for setup, fast for hold, in ns).

=====  ==========  ============  ============  ===================  ==============
Run    Tree        Global route  ECO           Sign-off setup       Sign-off hold
=====  ==========  ============  ============  ===================  ==============
013    -0.886      -0.581        -0.392        -0.450 (327 ends)    +0.058
014    -0.886      -0.571        -0.276        -0.285 (111 ends)    +0.064
015    -0.886      -0.571        -0.433        not run
016    +0.146      +0.254        +0.100        +0.120               +0.058
=====  ==========  ============  ============  ===================  ==============

Run 016's sign-off lines:

::

    PASS  electrical   19 of 19 items passed, 175 s
    FAIL  slack        30 of 31 items passed, 176 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  clocks       10 of 10 items passed, 302 s
    figures: period_ns=6.451 setup_slack_ns=0.12012 hold_slack_ns=0.058224

The only failing item is a pending row that no longer fails.

3 Diagnosis
===========

Through run 014 the worst paths ran from a read select through the register
file's tree to an operand register, and from a unit's result to the write
and bypass multiplexers. Extraction read them about a nanosecond worse than
the global routes, and the ECO's repair stopped at about -0.34 ns on the
flow's extraction, where each further step cost more area than its price
allowed. Repair margins at the earlier stages let the placement and the tree
upsize and buffer these paths while the cells could still move, so that the
routed layout came out at -0.347 ns and one ECO round closed it. A higher
area price for the ECO's repair alone (run 015) ended worse, so the flow
keeps the tool's default.

4 Final Layout
==============

The figures of run 016 are given below.

=================================  =====================================
Figure                             Value
=================================  =====================================
Die                                2,459.52 x 1,538.46 um
Cell area, utilization             2,502,074 um2 with the SRAMs, 68%
Placed utilization (place stage)   64.6%
Global route overflow              11,756 tracks, no unroutable warning
Router violations, antennas        0, 0
Wire length                        10.47 m (TopMetal1 0.15 m, TopMetal2 0)
Setup, slow / typical / fast       +0.120 / +1.850 / +2.308 ns
Hold, slow / typical / fast        +0.224 / +0.123 / +0.058 ns
Clock latency, skew                1.651 ns, 0.790 ns (sign-off)
Port-register skew                 0.286 ns (limit 0.5 ns)
Clock-pin slew                     61 ps at typical (limit 150 ps)
=================================  =====================================

The clock report of the final layout (``make clock-report
CLOCK_STAGE=finish``) gives a mean flop arrival of 1.584 ns at the slow
corner, the register file's write groups 0.1 to 0.35 ns after it, the SRAMs
0.6 ns ahead, and registers on port paths within 0.273 ns of the mean.

.. image:: 013-layout.png

5 Layout Checks
===============

The same layout was judged by
``signoff run signoff/pde.toml --only routing,antenna,placement,macros,grid,drc,lvs``,
which passed every check: placement (130,609 cells, 67.7% utilization),
grid, macros, antenna, routing (6 of 6), DRC with the kit's main rules
(extra rules and density not run, as the configuration states) and LVS (the
SRAMs as the kit's black boxes).

6 Open
======

Global routing still reports 11,756 tracks over the adjusted capacity, spread
over the register file and the bank SRAM channels; detailed routing clears
them. The flow's extraction reads setup about 0.1 ns better than sign-off's
on the worst paths. Power, IR drop, the gate-level runs and equivalence were
not run on this layout.
