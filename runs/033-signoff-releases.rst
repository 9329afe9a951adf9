.. ============================================================================
.. 033-signoff-releases.rst  Clean make signoff of releases 1.0 and 1.1
.. ============================================================================

=====================================================
Run 033: Sign-off of Release 1.0 and of Its ECO, 1.1
=====================================================

1 Run
=====

``make signoff`` was run from a clean clone of commit ef2b801 with an empty
HOME, its build folder a link to an empty folder under /var/cache. It rebuilt
release 1.0 from the RTL to its filled GDS and views, built the patched copy
of release 1.1, its synthesis and the ECO on 1.0's final layout with its GDS
and views, ran the sign-off command whole on both configurations (pde and
pde-eco, ``-j 6 --record``), and then the own checks on both layouts. A CI
run of the same commit shared the machine for the first 35 minutes. The run
took 1 hour 34 minutes in all and ended with exit 0.

Release 1.0's layout came out identical byte for byte to that of run 030
(final DEF and synthesized netlist), and the ECO's final DEF identical to that
of the last trial of run 032.

2 Release 1.0
=============

::

    PASS  slack        30 of 30 items passed, 515 s
    PASS  drc          3 of 3 items passed, 1567 s
    PASS  lvs          10 of 10 items passed, 1700 s
    PASS  mutants      2 of 2 items passed, 1794 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures equal those of run 030: setup +0.130 ns at slow, hold +0.042 ns
at fast, 162.9 mW, die 4.188 mm2 at 62.8% as placed.

3 Release 1.1
=============

::

    PASS  bench        15 of 15 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  slack        30 of 30 items passed, 484 s
    PASS  frozen       6 of 6 items passed, 693 s
            note: placement: frozen.except allows 33 changes
    PASS  coverage     3 of 3 items passed, 895 s
    PASS  drc          3 of 3 items passed, 1641 s
    PASS  mutants      2 of 2 items passed, 1778 s
            note: survivor 102 (control): .../eco/src/rtl/pde_ingress.sv:299 ...
            note: survivor 106 (control): .../eco/src/rtl/pde_tone_bank.sv:208 ...
    PASS  lvs          10 of 10 items passed, 2060 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS pde-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The figures against release 1.0 are below.

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
Setup at slow, functional       +0.130 ns       +0.111 ns
Hold at fast, functional        +0.042 ns       +0.037 ns
Setup at slow, shift            +20.77 ns       +17.29 ns
Hold at fast, shift             +0.042 ns       +0.037 ns
Synthesized cells               111,553         112,383
Placed cells                    133,208         134,240
Utilization as placed           62.8%           63.1%
Power (workload, typical)       162.9 mW        163.6 mW
Static drop                     0.10%           0.10%
Port skew, functional, slow     0.24 ns         0.24 ns
Clock slew, worst               68 ps           75 ps
Coverage, lines and branches    99.3%, 99.2%    99.3%, 99.2%
Mutants, all and control        30/30, 18/20    30/30, 18/20
==============================  ==============  ==============

The shift-mode setup is lower because scan_en now starts from its 16 ns
budget through its own tree, where release 1.0 held it by case analysis. The
worst functional setup path is the sequencer's hazard path of release 1.0,
which lost 19 ps to the router's work on neighbouring nets; the worst hold at
fast is an SRAM data input. The frozen figures are those of run 032's last
trial: 1,065 cells added, 33 removed (all under except), none resized or
moved, 4,094 nets rerouted.

4 Own Checks
============

Every own check passed on both layouts. The lines of release 1.1 are below;
release 1.0's equal those of run 030.

=========================  ===========================================================
Check                      Release 1.1
=========================  ===========================================================
Final floorplan            0 failed; utilization 0.631 as placed within 0.60 to 0.64;
                           chains 1,663 to 1,696 flops, within the ECO's spread of 53
Scan shift simulation      SCAN PASS 8 chains, shifted 5,090 cycles at 40 ns
Four-state reset           XCHECK PASS on the patched RTL, result_valid first high
                           3,886 edges after the end record
Reset structure            RESET CHECK PASS on the patched synthesis and the final
                           netlist, 13,356 flops
Hand-off views             VIEWS PASS, the shift models with scan_en and 8 scan_in
                           timed against clk and 8 scan_out from it
=========================  ===========================================================

5 Density
=========

The kit's density deck was run apart on release 1.1's filled GDS
(``run_drc.py --density_only --density_thr=3``, 13 minutes). Every rule
passes but TM2.c, as for release 1.0 (run 030), since TopMetal2 is the
SoC's::

    Activ      Density % = 35.31%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 36.45%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.58%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 38.72%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 39.46%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 46.04%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 37.82%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    Violated rules are : {'TM2.c'}

6 Extra DRC Rules
=================

The kit's extra DRC rules, which the sign-off command leaves out at this
size, were run apart on release 1.1's filled GDS (run 033e) as run 029c did
for release 1.0: a copy of signoff/pde-eco.toml with ``extra_rules = true``,
``--only drc -j 4`` and an output folder of its own, on the layout of this
run. It took 67 minutes, with a CI run sharing the machine for the first 37,
and none of the nine marker databases holds a marker::

    PASS  drc          3 of 3 items passed, 4008 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

7 Not Checked
=============

The timing effect of the fill rests on the estimate
of run 026 for both releases. The SRAMs' insides are not checked in DRC or
LVS.
