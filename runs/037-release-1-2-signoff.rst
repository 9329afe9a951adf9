.. ============================================================================
.. 037-release-1-2-signoff.rst  Clean make signoff of release 1.2
.. ============================================================================

===================================
Run 037: Sign-off of Release 1.2
===================================

1 Run
=====

``make signoff`` was run from a clean clone of commit ad96611 with an empty
HOME, its build folder a link to an empty folder under /var/cache. It
synthesized the RTL, built the layout on release 1.1's footprint to its
filled GDS and views, ran the sign-off command whole (``-j 6 --record``) in
both modes at all three corners, and then the own checks. The flow took
17 minutes to the views, the sign-off command 37 minutes and the own checks
7 minutes, an hour in all, and make ended with the one failure of section 4.
A CI run shared the machine for part of it.

The flow's stages gave the figures below.

::

    stage place: setup 0.211 tns 0.00 hold -0.404
    stage cts: setup 0.339 tns 0.00 hold 0.100
    stage global_route: setup -0.046 tns -0.05 hold 0.100
    stage eco: setup -0.030 tns -0.08 hold 0.039
    stage final: setup -0.030 tns -0.08 hold 0.039

The layout is that of the last step of run 036, built again from the
sources, with the same figures at every stage.

2 Sign-off
==========

::

    PASS  frozen       4 of 4 items passed, 570 s
    PASS  slack        30 of 30 items passed, 658 s
    PASS  clocks       10 of 10 items passed, 892 s
    PASS  power        3 of 3 items passed, 1128 s
    PASS  routing      6 of 6 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1691 s
    PASS  equiv        6 of 6 items passed, 1730 s
    PASS  lvs          10 of 10 items passed, 1893 s
    PASS  mutants      2 of 2 items passed, 1976 s
    PASS  rtl          7 of 7 items passed, 2229 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pde: 30 passed; not applicable: rebuilt, levels, faults, record

The final stage's own report, on the flow's extraction scaled for the slow
corner, reads setup -0.030 ns on four sequencer endpoints (fetched to
hazard, word to read_select), the flow gate's nominal extraction +0.124 ns,
and the sign-off command's timing check passes every item at +0.009 ns. The figures against release 1.1 are below.

===============================  ==================  ==================
Figure                           Release 1.1,        Release 1.2,
                                 run 033             run 037
===============================  ==================  ==================
Setup, slow, functional          +0.111 ns           +0.009 ns
Hold, fast, functional           +0.037 ns           +0.046 ns
Setup, slow, shift               +17.29 ns           +16.78 ns
Power, typical, workload         163.57 mW           85.64 mW
Clock network                    42.96 mW            15.64 mW
Registers                        79.66 mW            31.72 mW
Combinational cells              24.79 mW            22.12 mW
SRAMs                            16.15 mW            16.15 mW
Mean register arrival, slow      1.678 ns            1.706 ns
Mean register arrival, fast      0.722 ns            0.736 ns
Register skew                    0.63 ns             0.96 ns
Port registers from the mean     0.24 ns             0.33 ns
Synthesized cells                112,383             111,979
Placed cells                     134,240             134,877
Utilization as placed            63.1%               63.1%
Static drop                      0.10%               0.11%
Lines, branches covered          99.3%, 99.2%        99.2%, 98.0%
Mutants caught                   30 of 30, 18 of 20  28 of 30, 15 of 20
===============================  ==================  ==================

3 Power by Unit
===============

The lines below are those of run 035, from ``scripts/power_table.py`` on
this run's power check.

====  ========================  =======  =========  ======  ======  ========  =======  ======
Line  Unit                      Cells    Registers  Total   Clock   Register  Combin.  Macro
====  ========================  =======  =========  ======  ======  ========  =======  ======
B1    Ingress                     2,073        623    0.73    0.00      0.68     0.05    0.00
B2    Phasor unit                 4,405        420    1.47    0.00      0.98     0.50    0.00
B3    Tone banks                  4,691        890    2.10    0.00      1.85     0.25    0.00
B4    Forward path                  133        128    0.33    0.00      0.33     0.00    0.00
B5    Lanes, fill                 1,400      1,400    0.74    0.00      0.74     0.00    0.00
B6    Lanes, transform            1,140      1,140    5.71    0.00      5.71     0.00    0.00
B7    Lanes, search               1,628      1,628    0.88    0.00      0.88     0.00    0.00
B8    Lanes, phase                  760        760    1.10    0.00      1.10     0.00    0.00
B9    Lanes, stream                 604        604    2.16    0.00      2.16     0.00    0.00
B10   Lanes, SRAM wrappers          272        264   15.80    0.00      1.07     0.00   14.73
B11   Lanes, other               48,479      1,156    9.51    0.00      3.50     6.00    0.00
B12   Arithmetic unit 0             710        709    2.96    0.00      2.96     0.00    0.00
B13   Arithmetic unit 1             709        709    2.18    0.00      2.18     0.00    0.00
B14   Arithmetic unit 2             710        709    1.69    0.00      1.69     0.00    0.00
B15   Register file              13,266        744    1.87    0.00      0.80     1.07    0.00
B16   Sequencer                   1,067      1,067    4.76    0.00      4.76     0.00    0.00
B17   Stream buffers                204        204    0.22    0.00      0.22     0.00    0.00
B18   Engine, other logic        20,183          0    3.13    0.00      0.00     3.13    0.00
B19   Egress                        699        208    0.04    0.00      0.04     0.00    0.00
B20   Reset tree                     11         10    0.07    0.00      0.07     0.00    0.00
B21   Clock tree and gates        2,920          0   15.64   15.64      0.00     0.00    0.00
B22   Top-level buffers          22,383          0   10.60    0.00      0.00    10.60    0.00
B23   Bank SRAM macros                4          0    1.42    0.00      0.00     0.00    1.42
B24   Other cells                 6,436          0    0.51    0.00      0.00     0.51    0.00
All   Total                     134,887     13,373   85.64   15.64     31.72    22.12   16.15
====  ========================  =======  =========  ======  ======  ========  =======  ======


Against run 035 the clock network (B21) fell from 43.69 to 15.64 mW and the
registers from 79.72 to 31.72 mW. The largest register power left is the
lanes' transform (B6, 5.71 mW), whose butterflies load a new value in a
sixth of the cycles and are clocked for the whole transform, and the
sequencer (B16, 4.76 mW), whose fetch, word and select gates stay open
through the program's stalls (Specification, section 11.3). The combinational
power fell by 3.3 mW, mostly in the lanes' other logic (B11), since held
registers no longer toggle the logic behind them.

4 Own Checks
============

The own checks passed, apart from the balance point, whose check in that
commit read the flow's extraction::

    RESET CHECK PASS
    SCAN PASS 8 chains, each passes an alternating and a random pattern
    XCHECK PASS
    LOCKSTEP PASS 6 runs, cycles 2104992, procedures 408, results 318 (92 s)
    clock balance slow: mean 1.735 ns, reference 1.678 ns, offset +0.057 ns (tolerance 0.040) FAIL

The reference is sign-off's mean of release 1.1 (run 033), and the sign-off
command put release 1.2's mean at 1.706 ns at slow and 0.736 ns at fast,
28 ps and 14 ps later than release 1.1's. The flow's extraction reads the
clock tree's long wires about 28 ps slower at slow than sign-off's, which it
had not done on release 1.1's tree (6 ps). The check now reads sign-off's
extraction of each corner (commit 8340af7), and on this layout gave::

    clock balance slow: mean 1.707 ns, reference 1.678 ns, offset +0.029 ns (tolerance 0.040) pass
    clock balance fast: mean 0.736 ns, reference 0.722 ns, offset +0.014 ns (tolerance 0.040) pass

That second run of the check was made by hand on this run's build, with the
script of commit 8340af7, and is not part of a clean ``make signoff``.

5 Release Run
=============

The sign-off command's release run (``--release``) on this layout, from the
same clean clone, was first started beside a CI run and a run of the extra
DRC rules. Within its first 71 minutes, after 20 passed checks, the machine ran out of
memory, and the kernel stopped the command's own process (exit 137). It was
started again alone.

The second run took 38 minutes and passed every check::

    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pde: 31 passed; not applicable: rebuilt, levels, faults

6 Not Checked
=============

The kit's extra DRC rules were not run on this GDS, nor the density deck. A
run of the extra rules through the sign-off command was started beside the
release run and stopped after 50 minutes, unfinished, to leave the release
run the machine.
The timing effect of the fill is the estimate of run 026. The power is an
estimate at the typical corner from activity without cell delays, and the
phasor's and forward path's share rests on the workload holding tone_data
while tone_valid is low (Specification, section 11.2).
