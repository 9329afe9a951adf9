.. ============================================================================
.. 035-release-1-2-baseline.rst  Folded release 1.1 on its footprint
.. ============================================================================

====================================================
Run 035: Baseline of Release 1.2 and Its Power Split
====================================================

1 Run
=====

Release 1.1 was folded into the sources (its three patches applied to the
RTL, the model, the bench and the unit benches, and the vectors generated
again, equal to the locked ones) at commit 06739f0, and the flow at commit
3d6a1be took the folded design through synthesis, floorplan, placement, the
clock tree of release 1.1, routing and the repair rounds to the final layout,
on release 1.1's die, core and pins from flow/footprint.def. The sign-off
command's power check then ran on that layout with its own output folder::

    signoff run signoff/pde.toml --only power -j 4 --out build/signoff/base
    PASS  power        3 of 3 items passed, 403 s
    figures: power_mw=164.95

The tables below come from ``scripts/power_table.py build/signoff/base``,
which adds every instance of the check's power/instances.tsv into units and
reads each register's activity from the check's workload run. Its units add
up to the check's total and its kinds equal the check's groups.

2 Figures
=========

The baseline takes 1.4 mW more than release 1.1's sign-off of run 033, from
a fresh synthesis and placement where 1.1 was an ECO on the layout of 1.0.

==================  ===============  ===============
Group               Release 1.1,     Baseline,
                    run 033 (mW)     run 035 (mW)
==================  ===============  ===============
Clock network       42.96            43.69
Registers           79.66            79.72
Combinational       24.79            25.39
SRAMs               16.15            16.16
Total               163.57           164.95
==================  ===============  ===============

The floorplan kept 1.1's outline, and its estimate of the utilization as
placed came out at 63.4%. The flow's last timing read setup -0.392 ns at the slow corner, on the
sequencer's hazard path from word[95], whose launch clock arrived 0.50 ns
after the capture clock of the hazard register. The baseline was taken for
its power alone, and its timing was not repaired further.

3 Power by Unit
===============

Each line of the table below is a unit of the block, and the changes of
release 1.2 name the line that called for them (Specification, section 11).
The four lanes are summed.

====  ========================  =======  =========  ======  ======  ========  =======  ======
Line  Unit                      Cells    Registers  Total   Clock   Register  Combin.  Macro
====  ========================  =======  =========  ======  ======  ========  =======  ======
B1    Ingress                     2,011        622    4.14    0.00      4.13     0.01    0.00
B2    Phasor unit                 4,348        417    3.24    0.00      2.74     0.50    0.00
B3    Tone banks                  4,793        889    5.29    0.00      4.98     0.31    0.00
B4    Forward path                  129        126    0.83    0.00      0.83     0.00    0.00
B5    Lanes, fill                 1,400      1,400    7.46    0.00      7.46     0.00    0.00
B6    Lanes, transform            1,140      1,140    7.68    0.00      7.68     0.00    0.00
B7    Lanes, search               1,628      1,628    8.60    0.00      8.60     0.00    0.00
B8    Lanes, phase                  760        760    5.40    0.00      5.40     0.00    0.00
B9    Lanes, stream                 604        604    3.06    0.00      3.06     0.00    0.00
B10   Lanes, SRAM wrappers          264        256   16.54    0.00      1.80     0.00   14.74
B11   Lanes, other               48,325      1,156   15.71    0.00      6.95     8.75    0.00
B12   Arithmetic unit 0             711        709    5.36    0.00      5.36     0.00    0.00
B13   Arithmetic unit 1             712        709    5.00    0.00      5.00     0.00    0.00
B14   Arithmetic unit 2             709        709    4.77    0.00      4.77     0.00    0.00
B15   Register file              13,386        744    1.92    0.00      0.81     1.11    0.00
B16   Sequencer                   1,067      1,067    7.52    0.00      7.52     0.00    0.00
B17   Stream buffers                204        204    1.32    0.00      1.32     0.00    0.00
B18   Engine, other logic        21,229          0    3.31    0.00      0.00     3.31    0.00
B19   Egress                        657        206    1.23    0.00      1.23     0.00    0.00
B20   Reset tree                     11         10    0.07    0.00      0.07     0.00    0.00
B21   Clock tree and gates        2,248          0   43.69   43.69      0.00     0.00    0.00
B22   Top-level buffers          22,298          0   10.98    0.00      0.00    10.98    0.00
B23   Bank SRAM macros                4          0    1.42    0.00      0.00     0.00    1.42
B24   Other cells                 5,521          0    0.40    0.00      0.00     0.40    0.00
All   Total                     134,159     13,356  164.94   43.69     79.72    25.39   16.16
====  ========================  =======  =========  ======  ======  ========  =======  ======


The clock network (B21) and the registers (B1 to B20) take three quarters of
the total. Every register of the front units, the arithmetic units and the
sequencer is clocked in every cycle, and the lanes' registers in 84% of the
cycles, with one gate a lane.

4 Register Activity
===================

The table below gives, for each line, the share of cycles in which a register
bit takes a new value and the share in which its clock pin sees an edge.

Line  Unit                      Registers  New value  Clocked
====  ========================  =========  =========  =======
B1    Ingress                         622       1.3%   100.0%
B2    Phasor unit                     417       8.1%   100.0%
B3    Tone banks                      889       1.4%   100.0%
B4    Forward path                    126       9.5%   100.0%
B5    Lanes, fill                   1,400       4.9%    83.8%
B6    Lanes, transform              1,140      16.5%    83.8%
B7    Lanes, search                 1,628       3.1%    83.8%
B8    Lanes, phase                    760      21.2%    83.8%
B9    Lanes, stream                   604       1.0%    83.8%
B10   Lanes, SRAM wrappers            256      12.8%    83.8%
B11   Lanes, other                  1,156       5.9%    83.8%
B12   Arithmetic unit 0               709      12.1%   100.0%
B13   Arithmetic unit 1               709       8.5%   100.0%
B14   Arithmetic unit 2               709       7.5%   100.0%
B15   Register file                   744       1.3%    14.4%
B16   Sequencer                     1,067       4.8%   100.0%
B17   Stream buffers                  204       1.5%   100.0%
B19   Egress                          206       0.0%   100.0%
B20   Reset tree                       10       0.0%   100.0%
====  ========================  =========  =========  =======

Most registers take a new value in a few percent of the cycles while they
are clocked in all of them. The presence maps of the tone banks (576 of B3's
889 bits) change in fewer than 0.1% of the cycles, the sequencer's read
selects (372 of B16's bits) in 1.2%, and the egress (B19) almost never. This
gap between the two columns is what the gating of release 1.2 takes.
