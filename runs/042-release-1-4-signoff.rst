.. ============================================================================
.. 042-release-1-4-signoff.rst  Sign-off of release 1.4 and its three builds
.. ============================================================================

=====================================
Run 042: Sign-off of Release 1.4
=====================================

1 Run
=====

``make signoff THREADS=8`` was run from a clean clone of commit 879b025 with
an empty HOME, its build folder a link to an empty folder under /var/cache.
It synthesized the RTL, built the layout to its filled GDS and views, ran the
sign-off command whole (``-j 6 --record``) in both modes at all three
corners, and then every own check, the density deck among them. The flow
took 15 minutes to the views, the sign-off command 37 minutes and the own
checks 32 minutes (20 of them the density deck), 77 minutes in all, and make
ended with no failure. The seed builds, the extra-rules DRC and the release
run shared the machine for parts of it.

The flow's stages gave release 1.3's figures (run 039), and the place, tree,
route and ECO DEFs are byte-identical to those of run 039::

    stage place: setup -0.050 tns -12.56 hold -0.313
    stage cts: setup 0.261 tns 0.00 hold 0.100
    stage global_route: setup -0.152 tns -0.43 hold 0.100
    stage eco: setup 0.037 tns 0.00 hold 0.036
    stage final: setup 0.037 tns 0.00 hold 0.036

    place   3b05ba5f5f5ed855  (run 039: 3b05ba5f5f5ed855)
    tree    c1855a6aa0521f8a  (run 039: c1855a6aa0521f8a)
    route   e809b238a672ca54  (run 039: e809b238a672ca54)
    ECO     dfdf304a417fafe6  (run 039: dfdf304a417fafe6)
    final   7860e032a994a11c  (run 039: 7860e032a994a11c)

2 Sign-off
==========

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 56 s
    PASS  frozen       4 of 4 items passed, 508 s
    PASS  slack        30 of 30 items passed, 509 s
    PASS  clocks       10 of 10 items passed, 808 s
    PASS  power        3 of 3 items passed, 987 s
    PASS  routing      6 of 6 items passed, 1569 s
    PASS  gatesim      24 of 24 items passed, 1576 s
    PASS  equiv        6 of 6 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1692 s
    PASS  lvs          10 of 10 items passed, 1719 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  mutants      2 of 2 items passed, 1877 s
    PASS  rtl          7 of 7 items passed, 2199 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS pde: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks (design, size, placement, structure, grid, antenna,
crossings, coverage, macros, parasitics, electrical, corners, exceptions,
constrained, sdc) passed as well. The figures are run 039's to the last
digit: setup +0.107127 ns at slow with OCV (fetched[31] to hazard), hold
+0.03111 ns at fast (the bank SRAMs' write-queue data), 112,751 synthesized
and 132,560 placed cells, 99.24% of lines and 98.01% of branches, 28 of 30
mutants and 15 of 20 in control logic, IR drop 0.0895% (1.074 mV), and the
record (runs/signoff.csv) came out unchanged.

The goals, as the command read them::

    period_ns 5.882 (at most 5.882)
    setup_slack_ns 0.10713 (at least 0.031)
    power_mw 90.88 (at most 100)
    clock_power_mw 16.026 (at most 19)
    sequential_power_mw 34.807 (at most 38)
    combinational_power_mw 22.347 (at most 27)
    macro_power_mw 17.701 (at most 20)
    clock_arrival_clk_func_slow_1p08V_125C_ns 1.6815 (1.638 to 1.718)
    clock_arrival_clk_func_fast_1p32V_m40C_ns 0.72391 (0.682 to 0.762)

The own checks of the same run::

    PASS utilization 0.627 as placed within 0.60 to 0.64
    SCAN PASS 8 chains, each passes an alternating and a random pattern
    XCHECK PASS
    LOCKSTEP PASS 6 runs, cycles 2104992, procedures 408, results 318 (85 s)
    clock balance slow: mean 1.683 ns, reference 1.678 ns, offset +0.005 ns (tolerance 0.040) pass
    clock balance fast: mean 0.724 ns, reference 0.722 ns, offset +0.002 ns (tolerance 0.040) pass
    fill_coupling: pass: setup slack 0.107 ns at sign-off, fill adds up to 0.031 ns
    RESET CHECK PASS
    VIEWS PASS
    density: pass
    port slack: tone_data +0.308, tone_ready +2.146, result_data +1.684,
                result_ready +0.898, fwd_data +1.862, rst_n +1.325,
                scan_in +0.680, scan_out +0.287 ns at slow; hold +0.103 ns
                or more at fast, the same as run 039

The failing twins (views, lockstep, clock balance 60 ps early, fill check
at 10 ps) each failed as they must. The layout picture made from this run
(make image) is byte-identical to release 1.3's doc/layout.png.

3 Builds at Seeds 2 and 3
=========================

The same sources were built at placement seeds 2 and 3 from a clean clone of
commit 588e877, whose layout flow is commit 879b025's (the later commits
change the fill step, a report script and documents), each in its own folder
with four threads. Sign-off's slack, clocks and electrical checks and its
goals ran on each with an output folder of its own
(``signoff run signoff/pde.toml --only slack,clocks,electrical,goals -D
layout=FOLDER --out FOLDER -j 3``, 16 minutes each), and the own clock
report on each with sign-off's extraction. Both fail::

    seed 2
    PASS  electrical   19 of 19 items passed
    FAIL  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.35987 ns (at least 0),
            u_engine.u_sequencer.fetched[48]$_DFFE_PP_/Q to
            u_engine.u_sequencer.hazard$_SDFF_PP0_/D; 418 of 27375 endpoints miss
    PASS  clocks       10 of 10 items passed
    FAIL  goals        setup_slack_ns -0.35987 (at least 0.031),
            clock_arrival_clk_func_slow_1p08V_125C_ns 1.84 (at most 1.718)
    clock balance slow: mean 1.840 ns, reference 1.678 ns, offset +0.162 ns
            (tolerance 0.040) FAIL

    seed 3
    PASS  electrical   19 of 19 items passed
    FAIL  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.45699 ns (at least 0),
            u_engine.gen_unit[0].u_unit.half_carry[15]$_DFF_P_/Q to
            u_engine.gen_unit[0].u_unit.quotient[28]$_DFF_P_/D; 118 of 27375 endpoints miss
    FAIL  clocks       8 of 10 items passed
            fail slew/func/typ_1p20V_25C: 194.76 ps (at most 150),
            u_engine.u_regfile.gen_group[2].gen_register[9].value[0]$_DFFE_PP_/CLK; 2 of 13373 pins over
    FAIL  goals        setup_slack_ns -0.45699 (at least 0.031),
            clock_arrival_clk_func_slow_1p08V_125C_ns 1.7728 (at most 1.718)
    clock balance slow: mean 1.773 ns, reference 1.678 ns, offset +0.095 ns
            (tolerance 0.040) FAIL

The goals that need the whole run (power, bench figures, die area) report no
figure under --only, as expected. The three builds side by side, with the
flow's own figures before sign-off:

====  ========  ========  ========  ==========  =========  ==============  ========
Seed  Global    Round 1   Round 10  Setup,      Hold,      Mean arrival,   Placed
      route                         sign-off    fast       slow / fast     cells
====  ========  ========  ========  ==========  =========  ==============  ========
1     -0.152    -0.912    +0.037    +0.107      +0.031     1.681 / 0.724   132,560
2     -0.862    -1.770    -0.344    -0.360      +0.006     1.840 / 0.816   132,181
3     -0.661    -1.981    -0.498    -0.457      +0.013     1.773 / 0.773   138,099
====  ========  ========  ========  ==========  =========  ==============  ========

Seed 3's classes after its ten rounds (``make path-classes``) were unit 0's
quotient stage -0.498, fetched to hazard -0.442, fetched to select -0.400,
gate enables -0.367, lane 0 -0.276, issue to register file -0.215 and
read_select to operand -0.214 ns, spread over the engine as in seed 2 (run
040, section 2). The closure across builds is not met, and signoff/pending
lists it (seed_closure), with the routed repair that is not a trim
(repair_trim).

4 Density
=========

``make density`` ran in the same make signoff on its filled GDS::

    density: Activ       37.11%
    density: GatPoly     22.98%
    density: Metal1      36.37%
    density: Metal2      38.19%
    density: Metal3      39.06%
    density: Metal4      40.07%
    density: Metal5      47.65%
    density: TopMetal1   38.59%
    density: TopMetal2    0.00%
    density: LBE          0.00%
    density: pass

The deck reported TM2.c alone, TopMetal2 being the SoC's layer, which the
check allows.

Activ rose from 35.18% to 37.11% (1.93 points of fill) with the new fill in the core margin
and the SRAM halos. ``make density-bad`` was run once on release 1.3's GDS
before fill (23 minutes) and failed as it must, on Activ at 35.18% under
35.50% and on the metal density rules M1.j to M5.j.

5 Extra Rules
=============

The kit's extra DRC rules were run on this run's filled GDS with a copy of
signoff/pde.toml that sets ``extra_rules = true``, by the sign-off command's
drc check alone (``--only drc -j 4``, own output folder, 77 minutes, beside
make signoff and the release run). They include the Activ and GatPoly filler
rules that the main deck leaves out (AFil.a, a1, b and i, GFil.a, b, c, f and
j)::

    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules; markers in <out>/drc
    PASS  drc          3 of 3 items passed, 4594 s

6 Release Run (042r)
====================

``signoff run signoff/pde.toml --release -j 4`` was run on the same layout
(``-D layout=`` run 042's build folder) from a clean clone of commit 879b025,
whose configuration and runs/signoff.csv are run 042's. It took 46 minutes,
with the extra-rules DRC beside it for its first half::

    PASS  lock         3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 2699 s
    PASS  rtl          7 of 7 items passed, 2747 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pde: 31 passed; not applicable: rebuilt, levels, faults

7 CI
====

``.ci/run`` passed on a clean clone of commit 588e877 with an empty HOME in
34 minutes, while the seed builds shared the machine, and on a clean clone of
commit 8ca9d5d (the fill step, the density target and this release's
documents included) in 32 minutes, exit 0, while three trial builds of run
041 shared it. Both flows gave the figures of section 1.

8 Not Checked
=============

The extra DRC rules ran apart from make signoff. The fill's timing cost is
an estimate. The SRAMs' insides are not in DRC or LVS. Power and IR drop of
seeds 2 and 3 were not computed, since those builds failed timing.
