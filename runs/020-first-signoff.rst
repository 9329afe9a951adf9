.. ============================================================================
.. 020-first-signoff.rst  First whole sign-off run on the routed layout
.. ============================================================================

=======================================
Run 020: First Whole Sign-off Run
=======================================

1 Run
=====

The layout of flow run 010 (synthesized netlist of 109,918 cells, final DEF
and GDS) was copied out of the flow's folder and judged by the whole sign-off
run in both modes (func, shift) at the slow, typical and fast corners:

::

    signoff run signoff/pde.toml -D layout=build/snap/A -j 8 --out build/signoff/whole-A

Run A took 22 minutes. Its parasitics could not be read, because the clock
tree had named its SRAM branch nets from escaped instance names
(``clock_g_lane\_0\__u_lane_...``), which the SPEF reader rejects at line
827. The timing, electrical, power and drop checks ended in ERROR for that
reason alone. The tree script now drops the escapes from those names. The
same DEF with the escapes removed from the 20 names (copy B) was judged again
by the checks that run A could not complete:

::

    signoff run signoff/pde.toml -D layout=build/snap/B -j 4 \
        --only parasitics,slack,clocks,electrical,sdc,exceptions,constrained,corners --out build/signoff/timing-B
    signoff run signoff/pde.toml -D layout=build/snap/B -j 4 --only power,ir --out build/signoff/power-B

2 Result
========

The checks and their verdicts are listed below.

=========================================================  ======  =====
Checks                                                     Run     Result
=========================================================  ======  =====
lock, design, bench, coverage, mutants, size, structure     A       PASS
gatesim (20 runs on synthesized and final netlists)         A       PASS
equiv, rtl, crossings                                       A       PASS
placement, macros, grid, antenna, routing                   A       PASS
drc (main rules), lvs                                       A       PASS
goals (latency bounds)                                      A       PASS
record                                                      A       ERROR
parasitics, corners, clocks, sdc, constrained, exceptions   B       PASS
slack                                                       B       FAIL
electrical                                                  B       FAIL
power, ir                                                   B       see 4
=========================================================  ======  =====

The lines of the failing checks:

::

    fail setup/func/slow_1p08V_125C: -1.5609 ns (at least 0),
         u_engine.gen_unit[0].u_unit.result[13]$_DFF_P_/Q to
         u_engine.u_regfile.gen_group[3].gen_register[14].value[13]$_DFFE_PP_/D;
         1125 of 25318 endpoints miss, by 426.7 ns in all
    fail hold/func/fast_1p32V_m40C: -0.016087 ns, tone_data[49] to u_ingress.record[49]$_DFF_P_/D;
         34 of 25318 endpoints miss
    fail slew/func/slow_1p08V_125C: 462 pins over; worst g_lane[2].u_lane.u_sram_a.u_macro/A_BM[19]
         2.15 ns (at most 0.5952), max_cap32584/A 3.868 ns (at most 2.507)
    fail port_buffers: 71 ports meet logic with no buffer or pad between: result_ready, scan_in[1] ...

The main figures of runs A and B are given below.

===============================  ====================
Figure                           Value
===============================  ====================
Setup slack, slow / typ / fast   -1.561 / 1.354 / 1.997 ns
Hold slack, slow / typ / fast    0.048 / 0.011 / -0.016 ns
Clock latency, skew, slew        1.729 ns, 0.813 ns, 70 ps
Port skew                        0.220 ns
Placed cells, cell area          130,039, 1.894 mm2
Utilization                      67.3%
Die                              2,459.52 x 1,538.46 um
Router violations, DRC markers   0, 0
Wire length                      12.59 m (TopMetal2 0)
Lines, branches covered          99.2%, 98.9%
Mutants caught                   29 of 30, 18 of 20
===============================  ====================

3 Diagnosis
===========

The worst setup paths are the engine's register-file write (a unit's result
register to the 31 registers' write multiplexers) and read (a read select to
an operand register). On the worst one a weak scan flop (sg13g2_sdfrbpq_1)
drives 233 fF and a chain of seven inverters through the register file's box,
4.1 ns from the clock pin to the multiplexer. The flow's own report after
extraction had shown +0.695 ns on the same database, so the flow's timing
after routing does not yet follow the sign-off extraction (slow corner with
maximum RC, 1.12 times the nominal capacitance).

The slew misses are tie nets: the SRAMs' unused BIST inputs, byte masks and
the tied reset pins of the scan flops share tie cells whose rows were full
(the placer reported 1,320 pins on shared tie cells), so single tie cells
drive long nets. The port-buffer misses are inputs that reach logic directly.

4 Open
======

Each miss stands in signoff/pending. The record check needs a whole run with
--record. The power and drop figures of copy B are added to the README when
that run ends.
