.. ============================================================================
.. 039-release-1-3-signoff.rst  Clean make signoff of release 1.3
.. ============================================================================

===================================
Run 039: Sign-off of Release 1.3
===================================

1 Run
=====

``make signoff THREADS=8`` was run from a clean clone of commit 1895d15 with
an empty HOME, its build folder a link to an empty folder under /var/cache.
It synthesized the RTL, built the layout to its filled GDS and views, ran the
sign-off command whole (``-j 6 --record``) in both modes at all three
corners, and then every own check. The flow took 20 minutes to the views,
the sign-off command 42 minutes and the own checks 18 minutes, and make ended
with no failure. The kit's density deck ran beside it.

The flow's stages gave the figures below, the same as run 038c.

::

    stage place: setup -0.050 tns -12.56 hold -0.313
    stage cts: setup 0.261 tns 0.00 hold 0.100
    stage global_route: setup -0.152 tns -0.43 hold 0.100
    stage eco: setup 0.037 tns 0.00 hold 0.036
    stage final: setup 0.037 tns 0.00 hold 0.036

2 Sign-off
==========

::

    PASS  frozen       4 of 4 items passed, 568 s
    PASS  slack        30 of 30 items passed, 685 s
    PASS  clocks       10 of 10 items passed, 1052 s
    PASS  power        3 of 3 items passed, 1077 s
    PASS  routing      6 of 6 items passed, 1901 s
    PASS  lvs          10 of 10 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 1913 s
    PASS  equiv        6 of 6 items passed, 1970 s
    PASS  mutants      2 of 2 items passed, 2221 s
    PASS  rtl          7 of 7 items passed, 2521 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS pde: 30 passed; not applicable: rebuilt, levels, faults, record

The goals, as the command read them::

    period_ns 5.882 (at most 5.882)
    setup_slack_ns 0.10713 (at least 0.03)
    power_mw 90.88 (at most 100)
    clock_power_mw 16.026 (at most 19)
    sequential_power_mw 34.807 (at most 38)
    combinational_power_mw 22.347 (at most 27)
    macro_power_mw 17.701 (at most 20)
    clock_arrival_clk_func_slow_1p08V_125C_ns 1.6815 (1.638 to 1.718)
    clock_arrival_clk_func_fast_1p32V_m40C_ns 0.72391 (0.682 to 0.762)

The fill check of the same run put the fill's cost at 0.031 ns, so the
setup goal was raised from 0.03 to 0.031 ns after this run; the slack of
0.107 ns meets both. The worst setup path is the sequencer's fetched[31] to
hazard, and the least hold slack is the bank SRAM write data at fast
(queue_word[1] to A_DIN[1]).

===============================  ==================  ==================
Figure                           Release 1.2,        Release 1.3,
                                 run 037             run 039
===============================  ==================  ==================
Clock                            6.451 ns            5.882 ns
Setup, slow, functional          +0.009 ns           +0.107 ns
Hold, fast, functional           +0.046 ns           +0.031 ns
Setup, slow, shift               +16.78 ns           +17.31 ns
Power, typical, workload         85.64 mW            90.88 mW
Clock network                    15.64 mW            16.03 mW
Registers                        31.72 mW            34.81 mW
Combinational cells              22.12 mW            22.35 mW
SRAMs                            16.15 mW            17.70 mW
Mean register arrival, slow      1.706 ns            1.681 ns
Mean register arrival, fast      0.736 ns            0.724 ns
Register skew                    0.96 ns             0.71 ns
Port registers from the mean     0.33 ns             0.24 ns
Clock slew, typical              105 ps              86 ps
Synthesized cells                111,979             112,751
Placed cells                     134,877             132,560
Utilization as placed            63.1%               62.7%
Static drop                      0.11%               0.09%
Lines, branches covered          99.2%, 98.0%        99.2%, 98.0%
Mutants caught                   28 of 30, 15 of 20  28 of 30, 15 of 20
===============================  ==================  ==================

3 Own Checks
============

Every own check of ``make signoff`` passed, and each failing twin failed as
it must:

::

    PASS 13373 of 13373 scan flops on a chain
    PASS chains balanced within 1 flop (1671 to 1672)
    LOCKSTEP PASS 6 runs, cycles 2104992, procedures 408, results 318 (93 s)
    clock balance slow: mean 1.683 ns, reference 1.678 ns, offset +0.005 ns (tolerance 0.040) pass
    clock balance fast: mean 0.724 ns, reference 0.722 ns, offset +0.002 ns (tolerance 0.040) pass
    fill_coupling: pass: setup slack 0.107 ns at sign-off, fill adds up to 0.031 ns
    fill_coupling: FAIL: setup slack 0.010 ns at sign-off, fill adds up to 0.031 ns   (the twin)

The final floorplan, scan shift through all 8 chains, four-state reset,
reset structure and view checks passed as in run 037. The port table of the
integration chapter, section 7, is this run's ``make port-slack``.

The fill check measured, on the filled GDS::

    Layer       Clear      Wire  Beside   Under    Over    Added
    Metal2       0.42    2075.8   40.3%   10.9%    4.1%   0.0111 fF/um
    Metal3       0.42    3015.5   29.4%   16.2%   15.7%   0.0110 fF/um
    Metal4       0.80    2734.8   23.4%   22.5%   12.9%   0.0076 fF/um
    Metal5       0.60    2182.4   29.4%   16.6%   16.9%   0.0082 fF/um
    TopMetal1    3.00     137.6    9.0%    0.0%   16.6%   0.0106 fF/um
    Worst added delay: 0.031 ns (1 mm on Metal2 and Metal3, sg13g2_buf_2 stages)

4 Density
=========

The kit's density deck ran on this run's filled GDS apart from sign-off
(``run_drc.py --density_only --density_thr=3``, 17 minutes). Every rule
passed but TM2.c, TopMetal2 being the SoC's layer::

    Activ      Density % = 35.18%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.78%  [Min = 15.00%]
    Metal1     Density % = 36.37%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 38.19%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.06%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 40.07%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 47.65%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 38.59%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    Violated rules are : {'TM2.c'}

Activ stands 0.18 points above its least density.

5 Extra Rules
=============

The kit's extra DRC rules were run on this run's filled GDS with a copy of
signoff/pde.toml that sets ``extra_rules = true``, by the sign-off command's
drc check alone (``--only drc -j 4``, own output folder, 81 minutes, while
the CI run and the release run shared the machine)::

    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules; markers in <out>/drc
    PASS  drc          3 of 3 items passed, 4878 s

6 Release Run (039r)
====================

``signoff run signoff/pde.toml --release -j 4`` was run on the same layout
from a checkout of commit 4f2cedb, whose configuration differs from 1895d15's
only in the setup goal (0.031 ns) and whose runs/signoff.csv holds this run's
figures. It took 50 minutes, with the extra-rules run beside it for the first
half::

    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pde: 31 passed; not applicable: rebuilt, levels, faults

7 Not Checked
=============

The SRAMs' insides are black boxes to DRC and LVS. The
fill's timing cost is an estimate. The margin rests on this one layout (run
038, section 6).
