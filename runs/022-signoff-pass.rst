.. ============================================================================
.. 022-signoff-pass.rst  Whole sign-off run on the final layout
.. ============================================================================

===========================================
Run 022: Whole Sign-off on the Final Layout
===========================================

1 Run
=====

The final layout of flow run 013 (commit a3a2457: extraction read back per
corner, via resistance of the technology LEF, port buffers, tie cells by
groups, repair margins for the wire delay of the register file's paths) was
copied out of the flow's folder and judged by the whole sign-off run in both
modes at the slow, typical and fast corners, with --record:

::

    signoff run signoff/pde.toml -D layout=build/snap/D -j 6 --record --out build/signoff/whole-D

It took 25 minutes.

2 Result
========

::

    SIGNOFF PASS pde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.12012 hold_slack_ns=0.058224 power_mw=154.05 ...

The main figures of runs 021 and 022 are compared below.

================================  ===============  ===============
Figure                            Run 021          Run 022
================================  ===============  ===============
Setup slack, slow                 -1.787 ns        +0.120 ns
Hold slack, worst corner          +0.066 ns        +0.058 ns
Electrical                        open             pass
Placed cells                      127,713          130,609
Utilization                       66.8%            67.7%
Clock latency, skew, slew         1.66, 0.77 ns,   1.65, 0.79 ns,
                                  97 ps            61 ps
Port skew                         0.231 ns         0.286 ns
Wire length                       12.07 m          10.47 m
Power, static drop                155 mW, 0.11%    154 mW, 0.09%
Router, DRC, LVS                  0, 0, clean      0, 0, clean
================================  ===============  ===============

3 What this does and does not show
==================================

The run judged a layout built by the flow in the shared build folder, not a
`make signoff` from a clean checkout. A clean CI run of the same commit's flow
(make ci) built its own layout, whose flow gate read +0.449 ns and whose scan,
reset, floorplan and equivalence checks passed; that layout was not judged by
the whole sign-off run. Repeated flow runs differ by about 0.1 ns of slack.
The utilization target of 62% is missed (67.7% as placed) and stands in
signoff/pending.
