.. ============================================================================
.. 040-release-1-4-measurement.rst  Release 1.3's sources at seeds 1 and 2
.. ============================================================================

=================================================
Run 040: Release 1.3 at Placement Seeds 1 and 2
=================================================

1 Builds
========

Release 1.3's sources were built from synthesis to the routed repair at
placement seed 1 (the release's) and seed 2, in folders of their own, with
eight and six threads. Seed 1 gave release 1.3's layout again, and seed 2
run 038e's. The flow's figures, setup at the slow corner in ns on its own
estimates and extraction, were these.

======  ======  ======  =======  =======  ==========
Seed    Place   Tree    Global   Round 1  Round 10
======  ======  ======  =======  =======  ==========
1       -0.050  +0.261  -0.152   -0.912   +0.037
2       -0.046  +0.136  -0.862   -1.770   -0.344
======  ======  ======  =======  =======  ==========

The routed-layout repair closes 0.95 ns on seed 1, so in release 1.3 it is
the closing lever rather than a trim.

2 Path Classes
==============

``make path-classes`` (flow/path_classes.tcl) lists, for a stage, every
endpoint under +0.05 ns at slow by path class, with the worst path's logic
depth, its cell and wire delay (cell delay includes the load that a cell's
wire puts on it), the distance from launch to capture register, and the clock
arrival at both. On global routes it reads the routes saved with the stage.
The tables below are seed 1 before its routed repair and seed 2 after it.

Seed 1, routed layout before its repair (round 1)::

    Class                     Ends  Worst   Depth  Cell  Wire  Span  Launch  Capture
    gate enable                  9  -0.912      3  4.53  0.08   635    1.82     0.99
    word to hazard               1  -0.904     16  5.50  0.06   751    2.04     1.91
    other to sequencer          29  -0.804      5  4.03  0.74   966    2.06     2.07
    next_dst to select          47  -0.784     12  5.38  0.20   849    1.82     1.99
    read_select to operand      65  -0.778     11  5.11  0.06   931    1.97     1.77
    word to select              22  -0.680      6  5.13  0.04   436    2.07     1.87
    fetch_pc to fetched         65  -0.592     17  5.42  0.07   433    1.93     2.02
    result to register file     45  -0.561      8  3.76  0.38  1013    1.97     1.81
    fetched to select           94  -0.556      5  4.11  0.46   821    1.92     1.95
    word to write decode        50  -0.510     13  4.77  0.26  1614    2.03     1.72
    issue to register file      62  -0.487     18  4.88  0.18  1326    2.10     1.81
    storage to operand           8  -0.443      9  4.71  0.20   488    1.89     1.83
    result to operand            5  -0.392      7  4.29  0.23   328    2.05     1.77
    unit internal               40  -0.209     19  4.95  0.02   176    1.82     1.72
    advance to select            2  -0.118     19  4.33  0.43  1203    2.10     1.89

Seed 2 after ten rounds::

    Class                     Ends  Worst   Depth  Cell  Wire  Span  Launch  Capture
    unit internal              128  -0.344     41  4.42  0.61   825    2.19     2.04
    fetch_pc to fetched         83  -0.315     17  5.16  0.04    56    2.00     2.01
    fetched to hazard            1  -0.311     17  4.90  0.11   859    2.06     1.92
    word to write decode        65  -0.302     16  4.66  0.11   465    2.16     1.97
    result to register file     86  -0.298     10  3.98  0.41   995    2.32     1.94
    issue to register file      68  -0.286     22  4.84  0.31   990    1.98     2.03
    advance to select            9  -0.283     27  4.37  0.30   719    2.29     2.02
    next_dst to select          27  -0.283     18  4.72  0.45   195    1.90     2.04
    word to select               3  -0.279     13  4.56  0.18   684    2.28     2.01
    other to sequencer          17  -0.272     15  5.08  0.06   334    2.00     1.98
    fetched to select           10  -0.255     14  4.40  0.12   212    2.18     1.89
    read_select to operand      20  -0.249      9  4.54  0.11   488    2.12     1.95

A gate enable is captured at its clock gate's clock pin, about 0.8 ns ahead
of the registers behind it, which the table's capture column shows. "Issue to
register file" starts at advance's sources (hazard, wait_count, the lane
queues, the word's load fields) and ends at a register that a load or
constant writes on issue. The logs are in the build folders as
classes_STAGE.log, and every endpoint in reports/classes_STAGE.txt.

3 Causes
========

Seed 2 misses on every class of the engine at once, by 0.25 to 0.34 ns after
its repair, so no single path class holds the margin. Four causes were found.

Estimates. The placement and global-route estimates use the platform's layer
values, extraction the kit's rules. On seed 1's routed layout, its global
routes read -0.186 ns where the extraction reads -0.912 ns, and the wire
capacitance of 3,230 sampled nets came out at 0.79 to 0.86 of the extracted
figure on global routes, and 0.56 on placement for nets over 50 fF. With the
estimates read from the extraction rules, global routes read -0.835 ns. At
round 1 the late stages are weak cells on long wires that the estimates did
not show, for example on next_dst[6] to read_select[208]::

    Fanout  Cap    Slew   Delay  Cell
         3  0.219  1.377  1.073  rebuffer21342 (sg13g2_buf_1)
         1  0.110  1.541  1.271  u_engine._41321_ (sg13g2_nand3_1)
         1  0.093  0.618  0.894  remap27137 (sg13g2_nand2_2)

and on word[53] to hazard a nor3_1 drove 0.081 pF for 1.34 ns. The repair on
global routes aims 1.2 ns past zero to make up for the optimism, so its miss
stays far over 4% of the period, beyond which the layout tool neither raises
its price nor changes the clock tree.

Placement. The sequencer is flattened into the engine and its cells find
their own places around the register file's box. The fetched registers stood
at y 166 to 627 um in seed 1 and at y 450 to 1,452 um in seed 2, and the word
registers spread over the engine's full height in both, while the 372 select
registers stand at the register file's west edge (x 600 to 750 um, y 457 to
1,157 um). The late paths run 200 to 1,600 um.

Clock. Seed 2's mean register arrival is 0.156 ns later than seed 1's on the
flow's extraction (1.956 against 1.800 ns), far outside the 40 ps window of
the balance point. The root buffer is placed at the clk pin, which lies under
a lane SRAM's keep-out, and legal placement moves it to the nearest free site:
(1259, 140) um in seed 1, above the channel between the SRAMs, and (814,
140) um in seed 2, 480 um away, where the root's input arrived 52 ps later and
the sixth level 105 ps later. Within the engine, clock groups stand -0.07 to
+0.35 ns from the mean (word gate +0.31 ns, fetch gate +0.17 ns, register-file
group 2 +0.35 ns), and the worst paths of seed 2 launch 0.15 to 0.38 ns after
their capture.

Report. The tree stage reads the SDC once the tree is built, and the SDC
takes its port budgets from the register nearest the mean clock arrival, as
found on the wires estimated at that moment. Release 1.3's clock-group
report ran estimate_parasitics just before that read. Without the report (run
038d) the wires were not yet estimated, another register was taken, the port
budgets differed, and the repair ended 0.29 ns worse.

4 Report Fix
============

The tree stage now estimates the wires as a stated step before it reads the
SDC, and every stage saves its database before any report (commit 588e877).
Built again from synthesis with these scripts, seed 1's place, tree, route
and ECO DEFs are byte-identical to release 1.3's (sha256 of each DEF without
its header), and seed 2's tree stage gives run 038e's +0.136 ns. The tree
stage run once more without its clock-group report saved the same DEF::

    place   3b05ba5f5f5ed855  (1.3: 3b05ba5f5f5ed855)
    tree    c1855a6aa0521f8a  (1.3: c1855a6aa0521f8a, without report: c1855a6aa0521f8a)
    route   e809b238a672ca54  (1.3: e809b238a672ca54)
    ECO     dfdf304a417fafe6  (1.3: dfdf304a417fafe6)

5 Not Run
=========

Sign-off was not run on these builds; release 1.3's figures for seed 1 are
run 039's.
