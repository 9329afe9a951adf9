.. ============================================================================
.. 021-signoff-ci-layout.rst  Whole sign-off run on the layout of CI's flow
.. ============================================================================

=============================================
Run 021: Whole Sign-off Run on CI's Layout
=============================================

1 Run
=====

The full flow of commit 08e63be was run from a clean checkout as CI runs it
(``make ci-flow``, 8 threads, synthesis to the final layout and every check
after it), and ``make gds`` merged its GDS. The whole sign-off run judged that
layout in both modes at the slow, typical and fast corners, and wrote
runs/signoff.csv:

::

    signoff run signoff/pde.toml -D layout=build/snap/C -j 8 --record --out build/signoff/whole-C

It took 18 minutes and 11.6 GB. The clock branch names no longer hold
escapes, so the parasitics were read at every corner (run 020 could not).

2 Result
========

::

    SIGNOFF FAIL pde (not signed off): 27 passed; failed: record; open: slack, electrical
    fail setup/func/slow_1p08V_125C: -1.7868 ns, u_engine.u_sequencer.read_select[216]$_DFF_P_/Q
         to u_engine.gen_unit[1].u_unit.operand[53]$_DFFE_PP_/D; 855 of 25318 endpoints miss
    fail slew/func/slow_1p08V_125C: 1972 pins over; worst
         u_engine.gen_unit[1].u_unit.half_shift[5]$_DFF_P_/RESET_B 5.311 ns (at most 2.507)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: result_ready
    fail pending/*: nothing fails under the pending row pde:record: remove the row

The record item failed only because its pending row had become stale once the
run wrote runs/signoff.csv; the row is removed. Every other check passed:
lock, design, bench, size, placement, structure, grid, antenna, macros,
crossings, coverage, equiv, parasitics, corners, exceptions, clocks,
constrained, sdc, power, gatesim, routing, rtl, ir, mutants, drc, lvs and
goals.

The figures of runs 020 and 021 are compared below.

================================  ===============  ===============
Figure                            Run 020 (B)      Run 021
================================  ===============  ===============
Setup slack, slow                 -1.561 ns        -1.787 ns
Ends that miss setup              1,125            855
Hold slack, worst corner          -0.016 ns        +0.066 ns
Slew, pins over at slow           462              1,972
Ports without a buffer            71               1
Placed cells                      130,039          127,713
Cell area                         1.894 mm2        1.877 mm2
Utilization                       67.3%            66.8%
Clock latency, skew, slew         1.73, 0.81 ns,   1.66, 0.77 ns,
                                  70 ps            97 ps
Port skew                         0.220 ns         0.231 ns
Wire length                       12.59 m          12.07 m
Power, static drop                155 mW, 0.09%    155 mW, 0.11%
Router, DRC, LVS                  0, 0, clean      0, 0, clean
================================  ===============  ===============

3 Diagnosis
===========

The flow's own timing after routing had read +0.809 ns on this layout. The
flow gate showed why: the extraction annotates no corner in a session that
loads two, so every net was timed with its pin loads alone, and the ECO
repaired nothing that wires made late. Read back into both corners, the same
extraction gives -1.191 ns (the sign-off corner adds 12% of capacitance and
the derates). The flow gate now reads the SPEF back; the ECO and finish
stages need the same change before their repair can close the paths.

The slew misses grew where the tie cells of the flops' reset pins and the
SRAMs' unused pins were shared over longer nets.

4 Open
======

Setup at the slow corner, tie-net slew and the buffer on result_ready stand in
signoff/pending. The placed utilization is 66.8% against the specification's
62%, because the core was sized from the synthesized area (specification,
section 10).
