.. ============================================================================
.. 043-release-1-5-baseline.rst  Release 1.4's flow at 155 MHz, seeds 1 to 3
.. ============================================================================

==============================================
Run 043: Release 1.4's Flow at 155 MHz
==============================================

1 Builds
========

Release 1.4's sources were built with the period alone changed to 6.451 ns
(commit ea631ef: the functional SDC's clock and the sign-off goals) from
synthesis to the filled GDS at placement seeds 1, 2 and 3, each in a clone
of its own with four threads, and sign-off's slack, clocks, electrical and
goals checks were run on each (``--only``, ``-j 2``, own ``--out``). The
flow's setup at slow, in ns, on its own estimates and extraction, and the
sign-off figures were these.

====  ======  =======  =======  ==========  ========  =======  ===============  =======
Seed  Tree    Global   Round 1  Round 2     Round 10  Setup    Mean arrival,    Placed
                       (before  (after                sign-off slow / fast      cells
                       repair)  round 1)                       (ns)
====  ======  =======  =======  ==========  ========  =======  ===============  =======
1     +0.321  -1.159   -1.686   -0.478      -0.477    -0.426   1.760 / 0.765    132,112
2     +0.181  -0.424   -1.324   -1.203      -0.627    -0.939   1.994 / 0.905    136,551
3     +0.092  -1.499   -1.852   -1.171      -2.706    -2.652   1.832 / 0.789    139,386
====  ======  =======  =======  ==========  ========  =======  ===============  =======

Hold at fast came out at +0.058, +0.024 and +0.034 ns. Seed 2's finish stage
read -1.035 ns after its last round's changes. Placed cells are the final DEF's
standard cells, the SRAMs and fill left out (release 1.4: 132,560). No build passes, and none meets the balance
point (1.678 ns slow, 0.722 ns fast, within 40 ps). Seed 3 also fails port
skew (a forward-stage register 0.716 ns from the mean) and clock slew at
typical (153.9 ps), and seed 2 fails electrical on an SRAM address input
(0.776 ns of slew at slow against 0.595 ns)::

    seed 1  fail setup/func/slow_1p08V_125C: -0.42556 ns, g_lane[2].u_lane.u_sram_a.u_macro/A_DOUT[17]
            to g_lane[2].u_lane.u_sram_a.read_data[17]$_DFF_P_/D; 143 of 27375 endpoints miss
    seed 2  fail setup/func/slow_1p08V_125C: -0.93942 ns, g_lane[0].u_lane.a_write_q$_SDFF_PP0_/Q
            to g_lane[0].u_lane.u_sram_a.u_macro/A_REN; 70 of 27375 endpoints miss
    seed 3  fail setup/func/slow_1p08V_125C: -2.6515 ns, g_lane[1].u_lane.read_channel[3]$_DFFE_PP_/Q
            to u_tone_bank.request_channel[10]$_DFF_P_/D; 245 of 27375 endpoints miss

At 155 MHz release 1.4's flow therefore does worse than at 170 MHz on seed
1 (-0.426 against +0.107 ns at sign-off): synthesis at the longer period
builds a netlist that the same repair steps close less far, and the routed
repair rounds, which make the 170 MHz build, here end where they start or
worse (seed 3 went from -1.015 to -2.727 ns in round 4 by a chain of
repair_design's slew buffers on a path across the die).

2 Path Classes
==============

``make path-classes`` on seeds 1 and 3 before and after the routed repair
(endpoints under +0.05 ns; launch and capture are the clock arrivals at the
two registers, in ns). Seed 1 before its repair::

    Class                     Ends  Worst   Depth  Cell   Wire   Span  Launch  Capture
    next_dst to select         309  -1.686    23   6.202  0.978   617   1.960   2.106
    fetched to hazard            1  -1.600    12   6.233  0.431   844   2.022   1.817
    result to register file    164  -1.503    12   6.000  0.530   939   2.045   1.918
    fetched to select            6  -1.471     8   6.486  0.289   695   2.022   2.053
    read_select to operand      69  -1.455     8   6.236  0.177   816   2.072   2.245
    unit internal               60  -1.453    20   6.065  0.318   239   1.903   2.020
    other to sequencer          35  -1.422     9   5.934  0.718   653   2.109   2.078
    fetch_pc to fetched         89  -1.164    16   6.664  0.103   307   1.767   2.056
    word to write decode       129  -0.977    13   5.566  0.414  1192   2.364   1.897
    advance to select           12  -0.798    30   4.848  0.553   873   2.621   2.081
    issue to register file      21  -0.777    19   5.060  0.348   920   2.621   1.819

and after its ten rounds::

    other g_lane[2] to g_lane[2]   3  -0.477     5   1.446  0.040   132   1.204   1.898
    fetched to hazard              1  -0.414    19   5.180  0.295   907   2.035   1.824
    next_dst to select           106  -0.350    19   4.612  0.786   605   1.949   2.132
    advance to select              9  -0.306    24   4.744  0.436   552   2.621   2.117
    word to select                 4  -0.269    15   4.855  0.271   147   2.457   2.005
    word to write decode          16  -0.257    15   4.794  0.171  1460   2.359   1.824

The first row after the repair is an SRAM read (A_DOUT to its read
register, launched at the SRAM's clock), where repair buffers stand between
the pin and the register. Seed 3 after its repair adds one path of -2.706 ns
from lane 1 to the tone bank across the die, and "word to hazard" at
-1.107 ns.

3 Causes
========

Estimates. With the platform's layer values, the global-route estimate of
3,200 sampled nets of seed 1 came out at 0.78 of the extracted wire
capacitance at slow and 1.42 times its resistance, and the placement
estimate at 0.66 and 0.99 (``make wire-check``; flow/wire_check.tcl and
scripts/wire_table.py)::

    Routed length  Nets   GR C slow  GR C fast  GR R   Place C slow  Place R
    0-50 um        2240   0.845      1.075      1.433  0.757         0.706
    50-200         702    0.801      1.020      1.485  0.697         0.934
    200-500        158    0.822      1.046      1.395  0.695         1.336
    500-1000       55     0.725      0.923      1.389  0.701         1.637
    1000 up        45     0.724      0.922      1.235  0.541         1.230

The platform's resistances hold the cuts (its Via1 to Via4 take a tenth of
the LEF's 20 ohm), so with the LEF's cuts, which the flow and sign-off take,
they count resistance twice; the capacitance misses the 1.12 of the slow
extraction and about a fifth on the long nets. The repair on global routes
then works on the wrong paths, and each build's first routed round reads
0.5 to 0.9 ns worse than its global route.

Clock groups. On sign-off's extraction the register groups (behind one clock
gate, or one ungated level-2 buffer) stand -0.252 to +0.534 ns from the mean
at slow on seed 1 and -0.303 to +0.486 ns on seed 3 (``make
clock-report-final``, reports/clock_groups_finish_slow.rpt); the word gate's
183 registers are the latest (+0.534 ns), the lanes' groups the earliest.
The engine's classes launch 0.2 to 0.8 ns after their capture (section 2),
and on seed 3's worst global-route path the fetched register launched 0.65
ns after the hazard register captured. Every group has the same number of
stages; their wires differ.

Clock root. Seeds 2 and 3 had their root buffer moved by legal placement to
(803.04, 98.28) and (1694.88, 147.42) um, 490 and 400 um from the clk pin;
seed 2's mean is 0.234 ns later than seed 1's.

Balance point. Seed 1's root stood where release 1.4's did, yet its mean came
out 80 ps late (1.760 against 1.681 ns at 170 MHz): the 155 MHz placement
spreads the lanes' registers further, and a register of lane 3 that the
170 MHz build clocked at 1.632 ns is clocked at 1.699 ns, 5 to 20 ps later
at each stage of the same tree.

Offsets for the balance step. Sign-off's extraction put seed 1's mean 22 ps
earlier at slow and 8 ps earlier at fast than the flow's (1.761 against
1.783 ns, 0.765 against 0.773 ns); these are CLOCK_SIGNOFF_OFFSET.

Reference registers. Sign-off took u_engine.gen_unit[0].u_unit.row_c[18] as
the port budgets' reference at slow on seed 1 (its effective SDC).

4 Not Run
=========

Path classes were not run on seed 2. Power, the bench and the other sign-off
checks were not run on these builds.
