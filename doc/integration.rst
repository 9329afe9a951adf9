.. ============================================================================
.. integration.rst  Placing the block in the SoC
.. ============================================================================

===========
Integration
===========

1 Design
========

The PDE is delivered as one flat hard macro, ``pde``, for the top level of the
SoC in IHP SG13G2. Tone records from the modem enter at its west edge, and
result packets and forwarded products leave for the fabric bridge at its east
edge, all on the one clock that both neighbours share (170 MHz in releases
1.3 and 1.4, 155 MHz before them, sections 14 and 16). The clock,
reset and scan pins are on the south edge. The block routes on Metal1 to
TopMetal1 and brings its supply up to TopMetal1 straps, and TopMetal2 is left
to the SoC.

The sections up to release 1.1 (sections 2 to 12) take their figures from
runs 028, 030 and 033, and section 13 takes those of release 1.2 from run
037, a clean ``make signoff`` of commit ad96611. Run 028 is a clean ``make signoff`` of commit c251597, whose layout
became release 1.0. Its die is 2,588.64 x 1,617.84 um (4.188 mm2), and the
cells and SRAMs fill 62.8% of the core as placed. The tables of sections 3,
4, 5.1 and 6.1 are generated from the views of that run by
``scripts/integration_tables.py``. The other figures of sections 2 to 11 are
those of its run record, its sign-off report and the project's clock report,
except where a section names a session of the layout tool. Section 12 takes
its figures from run 033. The pin edges, pin layers, pin pitch and supply
pitch are set by the floorplan and power grid scripts, and the coordinates
follow the outline. After ``make views`` on a later layout the generated
tables are refreshed by::

    python3 scripts/integration_tables.py --source "run NNN (commit XXXXXXX)"

The same layout, with its metal fill (section 10), was built again from a
clean checkout of commit 0317483 in run 030, which gave SIGNOFF PASS with
every own check passed, with the same figures. Commit 0317483 is release 1.0.

2 Views
=======

``make views`` writes the hand-off views below to ``build/flow/views``, and
first builds the layout from the RTL where it is out of date.
``make check-views`` then reads them back (section 11).

=========  ===========================  =================================================
View       File                         Content
=========  ===========================  =================================================
GDS        pde.gds                      final layout merged with the kit's cell and SRAM
                                        layouts, with the block's metal fill
LEF        pde.lef                      outline, signal and supply pins with their
                                        antenna figures, obstructions over the whole die
                                        on every layer that the block uses
Liberty    pde_slow.lib, pde_fast.lib   timing models of the functional mode, one corner
                                        each
Netlist    pde.v                        final netlist, without supply ports
SPEF       pde.spef                     the flow's extraction of the final layout, at
                                        nominal capacitance
SDC        pde.sdc                      functional constraints as the final layout was
                                        timed with them
=========  ===========================  =================================================

Each Liberty model is written from the final database in a session of its
own, so that neither corner's figures leak into the other. The table below
gives what each was made from.

=============  ==========================  ==========================  ==================
Model          Cell libraries              Constraints                 Parasitics
=============  ==========================  ==========================  ==================
pde_slow.lib   standard cells and SRAM     functional mode, 170 MHz,   flow extraction,
               slow, 1.08 V, 125 C         scan_en held at 0, 5% OCV   capacitance x 1.12
pde_fast.lib   standard cells fast,        the same                    flow extraction,
               1.32 V, -40 C, and SRAM                                 capacitance x 0.88
               fast, 1.32 V, -55 C
=============  ==========================  ==========================  ==================

The kit has no fast SRAM model at -40 C, so its -55 C model stands in, as it
does in sign-off. The models carry the 5% derates of the constraints in their
arcs but not the clock uncertainty, which the SoC sets at its own level. The
port drivers of the block's constraints are left out, because a model counts
a port's driver into every arc, and the top level brings its own. scan_en has
no arc, because the functional mode holds it by case analysis (section 9).
The LEF, netlist, SDC and SPEF are written in the slow session. The SDC takes
a register clock pin inside the block as the reference of its port delays, so
it records the block's budgets but cannot serve as top-level constraints. The
area attribute of the Liberty cell is not the die area, which the LEF gives.

3 Outline and Pins
==================

.. generated outline begin
.. Generated by scripts/integration_tables.py from the views. Run it again
   rather than editing this table.

The outline of the LEF of run 039 (commit 1895d15) is given below.

=======================  =========================
Figure                   Value
=======================  =========================
Die width                2,588.64 um
Die height               1,617.84 um
Die area                 4.188 mm2
Aspect, width to height  1.600
Origin                   lower left corner at 0, 0
=======================  =========================

.. generated outline end

The signal pins are 0.2 um wide and reach 0.72 um into the die from its edge.
The Floorplan chapter, section 5, gives how their places are chosen.

.. generated pins begin
.. Generated by scripts/integration_tables.py from the views. Run it again
   rather than editing this table.

The west and east pins of the LEF of run 039 (commit 1895d15) are given below,
with the height of the pins' centres above the south edge of the die.

=======================================  ====  ======  ====  ==========  ==================  ==================
Ports                                    Edge  Layer   Pins  Pitch (um)  Centres, y (um)     Shape, x by y (um)
=======================================  ====  ======  ====  ==========  ==================  ==================
tone_valid, tone_ready, tone_data        west  Metal3  66    5.04        645.12 to 972.72    0.72 x 0.2
result_valid, result_ready, result_data  east  Metal3  66    5.04        539.28 to 866.88    0.72 x 0.2
fwd_valid, fwd_data                      east  Metal3  42    5.04        871.92 to 1,078.56  0.72 x 0.2
=======================================  ====  ======  ====  ==========  ==================  ==================

.. generated pins end

.. generated south begin
.. Generated by scripts/integration_tables.py from the views. Run it again
   rather than editing this table.

The south pins of the LEF of run 039 (commit 1895d15) are listed below from
west to east, each at the distance of its centre from the west edge of the
die.

===========  ========  ======
Port         x (um)    Layer
===========  ========  ======
scan_in[0]   177.60    Metal2
scan_out[0]  180.00    Metal2
scan_in[1]   582.72    Metal2
scan_out[1]  585.12    Metal2
scan_in[2]   587.52    Metal2
scan_out[2]  589.92    Metal2
rst_n        1,251.36  Metal2
scan_en      1,253.28  Metal2
scan_in[3]   1,255.68  Metal2
scan_out[3]  1,257.60  Metal2
scan_in[4]   1,260.00  Metal2
scan_out[4]  1,261.92  Metal2
clk          1,294.56  Metal2
scan_in[5]   1,701.12  Metal2
scan_out[5]  1,703.52  Metal2
scan_in[6]   2,144.16  Metal2
scan_out[6]  2,146.56  Metal2
scan_in[7]   2,148.96  Metal2
scan_out[7]  2,151.36  Metal2
===========  ========  ======

.. generated south end

clk is at the middle of the south edge, rst_n and scan_en sit in the channel
of the south SRAM row nearest the middle, and each chain's scan_in and
scan_out sit next to the strip of flops that the chain runs through.

4 Routing Layers
================

.. generated layers begin
.. Generated by scripts/integration_tables.py from the views. Run it again
   rather than editing this table.

The obstructions and pins of the LEF of run 039 (commit 1895d15) are given by
layer below.

=========  ===========  ======
Layer      Obstruction  Pins
=========  ===========  ======
Metal1     whole die    none
Metal2     whole die    signal
Metal3     whole die    signal
Metal4     whole die    none
Metal5     whole die    none
TopMetal1  whole die    supply
TopMetal2  none         none
=========  ===========  ======

.. generated layers end

The block routes its signals and clock on Metal2 to TopMetal1 and its cell
rails on Metal1, and the LEF obstructs all six layers over the whole die. The
SoC routes nothing on them over the block and reaches each signal pin from
outside the die edge on the pin's own layer. TopMetal2 holds no shape of the
block and is free over the whole outline for the SoC's supply straps and
signals.

5 Power
=======

5.1 Supply Pins
---------------

.. generated supply begin
.. Generated by scripts/integration_tables.py from the views. Run it again
   rather than editing this table.

The supply pins of the LEF of run 039 (commit 1895d15) are given below. Each
strap is one pin shape running from south to north.

===  =========  ======  ==========  ==========  ==================  =================
Net  Layer      Straps  Width (um)  Pitch (um)  West edges, x (um)  Extent, y (um)
===  =========  ======  ==========  ==========  ==================  =================
VDD  TopMetal1  51      3.00        50.00       45.58 to 2,545.58   11.12 to 1,606.72
VSS  TopMetal1  52      3.00        50.00       20.58 to 2,570.58   10.71 to 1,607.13
===  =========  ======  ==========  ==========  ==================  =================

.. generated supply end

VDD and VSS straps alternate 25 um apart. The SoC's TopMetal2 straps must run
west to east across the block and join every block strap of their own net
that they cross with TopVia2 cuts, anywhere along the straps' extent. The
kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um. Every SoC strap
over the block runs far longer than that beside its neighbours, so straps
wider than 5 um must stand at least 5 um apart, and a TopMetal2 signal must
keep the same distance from them. The block has no TopMetal2 shape, so the
rule binds only the SoC's own shapes.

5.2 Static Drop
---------------

Sign-off measured the block's static drop with ideal supplies on each of its
TopMetal1 pin shapes (51 for VDD and 52 for VSS), at the power of section
5.3. The results are given below.

======  ========  ===============  ==========================================
Rail    Drop      Share of 1.2 V   Worst place (um)
======  ========  ===============  ==========================================
VDD     1.25 mV   0.104%           clock_tree_level3_0 at 359.8, 339.7
VSS     1.00 mV   0.083%           clock_tree_level1_493 at 710.4, 1,168.3
======  ========  ===============  ==========================================

The specification's limit of 3% per rail is shared between the block and the
SoC grid, because their drops add. The block keeps 0.5% (6 mV of 1.20 V), and
the SoC grid may use the other 2.5% (30 mV) from its supply to the block's
pins. The block's share covers its measured drop and the drop along its
straps between the SoC's crossings.

The drop along a block strap between two crossings was estimated from the
kit's TopMetal1 sheet resistance (0.021 ohm per square) and the current of the
most loaded VDD strap in sign-off's drop analysis (3.7 mA, against 2.7 mA on
average), spread evenly along its 1,595.6 um. It is 0.08 mV with crossings
200 um apart, and 5.2 mV with a strap fed only at its north and south ends,
which together with the measured drop would exceed the block's 6 mV. The SoC's
straps should therefore cross the block at a pitch of 200 um or less. The
block's own sign-off still holds it to the whole 3% of the locked limits, not
to its share.

5.3 Power
---------

Sign-off computed the power below at the typical corner (1.20 V, 25 C) from
the activity of the bench's workload run, in which eight 4-path procedures of
72 channels follow one another at the full record rate. It is averaged over
the whole run of 204.4 us (31,688 cycles of 6.451 ns), which takes 33.31 uJ,
and is given below split by kind and by group.

=========  ====================  ==========
Split      Part                  Power
=========  ====================  ==========
           Total                 162.9 mW
By kind    Internal              121.8 mW
           Switching             41.1 mW
           Leakage               0.03 mW
By group   Clock network         42.7 mW
           Registers             79.3 mW
           Combinational cells   24.7 mW
           SRAMs                 16.2 mW
=========  ====================  ==========

The activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM figure rests on the kit's SRAM model. Both make the
total an estimate. No power was computed at the slow or fast corner.

6 Clock
=======

6.1 Insertion Delay
-------------------

.. generated clock begin
.. Generated by scripts/integration_tables.py from the views. Run it again
   rather than editing this table.

The clock tree arcs of the Liberty models of run 039 (commit 1895d15) give the
insertion delays below, from a rising edge at the clk pin to the clock pins of
the registers and SRAMs.

=====  ===================  ==========  =========
Model  clk transition (ns)  Least (ns)  Most (ns)
=====  ===================  ==========  =========
slow   0.05                 0.968       2.153
slow   0.15                 1.017       2.203
slow   0.30                 1.073       2.259
fast   0.05                 0.436       0.927
fast   0.15                 0.467       0.958
fast   0.30                 0.495       0.987
=====  ===================  ==========  =========

.. generated clock end

Both figures carry the derates of the constraints. The least lies with the
SRAM clock pins, which the tree reaches about 0.6 ns before the mean register
on purpose (the Floorplan chapter, section 7), so the spread of 1.2 ns at slow
is wider than the skew among the registers (section 6.2).

6.2 Arrival at the Registers
----------------------------

The mean arrival at the registers and the skew of the port registers are
given below from the sign-off report of run 028, with the mean and the skew
among all registers from the project's clock report (``flow/clock_report.tcl``,
run by ``make clock-report CLOCK_STAGE=finish`` on the final database of the
same run at each corner). All figures are
counted from a rising edge at the clk port and include the sg13g2_buf_8 that
the constraints put on it. The clock report reads the nominal extraction at
every corner, where sign-off scales it.

======  ==================  ==================  ==================  =====================
Corner  Mean, sign-off      Mean, clock report  Register skew,      Port registers from
                                                clock report        the mean, sign-off
======  ==================  ==================  ==================  =====================
slow    1.671 ns            1.598 ns            0.590 ns            0.238 ns
typ     1.065 ns            1.064 ns            0.411 ns            0.158 ns
fast    0.719 ns            0.753 ns            0.297 ns            0.104 ns
======  ==================  ==================  ==================  =====================

Sign-off gives a register skew of 0.64 ns and a largest clock slew of 68 ps
(typical corner). The 191 registers on port paths stay within the limit of
0.5 ns from the mean at every corner. The farthest is a register of the last
forward stage (u_forward.stage_data[90]), 0.24 ns ahead of the mean at slow.

6.3 Balancing the SoC Tree
--------------------------

The port budgets of section 7 count from the mean clock arrival at the
block's registers. The SoC tree must therefore reach the port registers of
the modem and of the fabric bridge at the time at which it reaches the
block's mean register. That is the arrival at the clk pin plus 1.59 ns at the
slow corner and 0.70 ns at the fast corner, which are the sign-off means less
the delay of the clk port's driver into the extracted clk net (0.084 ns and
0.019 ns, midway between the early and the late edge). The driver's delay was
read in one session of the layout tool on the final database of run 028 with
sign-off's extraction and constraints. A tree balanced at slow whose cells
scale differently from the block's is off at fast. Any offset between the
neighbours' clock and the block's mean arrival is taken from the port slacks
of section 7. An early neighbour clock takes it from the input hold slacks at
fast, which are as small as 0.04 ns (scan_in and tone_data), and from the
output setup slacks at slow (0.32 ns on fwd_data). A late one takes it from
the output hold slacks at fast (0.27 ns on scan_out) and the input setup
slacks at slow (1.32 ns on result_ready). A top-level timing run takes the
insertion from the models' clock tree arcs.

7 Port Timing
=============

The budgets below are those of the specification and the constraints, as the
neighbours see them. For an input, the maximum and minimum are the latest and
earliest arrival of new data at the pin after the reference edge, which is
the clock edge at the block's mean register. For an output, the maximum is the
part of the cycle left outside the block, from the pin to the neighbour's
register with its setup, and the minimum is the neighbour's hold. The slacks
are those of sign-off for the whole group in releases 1.3 and 1.4 at
5.882 ns (runs 039 and 042, ``make port-slack``), at the slow corner for setup and at the fast
corner for hold, and include the clock uncertainty of 190 ps (setup) and
50 ps (hold).

===========================  =============  ===  ========  ========  ===========  ==========
Ports                        Neighbour      Dir  Maximum   Minimum   Setup slack  Hold slack
===========================  =============  ===  ========  ========  ===========  ==========
tone_valid, tone_data        modem          in   2.6 ns    0.0 ns    0.308 ns     0.103 ns
tone_ready                   modem          out  2.6 ns    0.0 ns    2.146 ns     0.210 ns
result_valid, result_data    fabric bridge  out  3.2 ns    0.0 ns    1.684 ns     0.202 ns
result_ready                 fabric bridge  in   3.2 ns    0.0 ns    0.898 ns     0.213 ns
fwd_valid, fwd_data          fabric bridge  out  2.9 ns    0.0 ns    1.862 ns     0.131 ns
rst_n                        SoC reset      in   3.2 ns    0.0 ns    1.325 ns     0.234 ns
scan_in                      tester         in   3.2 ns    0.0 ns    0.680 ns     0.135 ns
scan_out                     tester         out  3.2 ns    0.0 ns    0.287 ns     0.286 ns
===========================  =============  ===  ========  ========  ===========  ==========

The thinnest input is tone_data into the ingress's record-changed compare,
which release 1.2 added for the phasor gates (specification, section 11.2).
Release 1.0 had 2.281 ns there at 6.451 ns, 0.324 ns on fwd_data
and 0.619 ns on scan_out, with hold slacks down to 0.042 ns (scan_in) and
0.045 ns (tone_data).

In scan shift every port has 16 ns of the 40 ns period outside the block.
Sign-off drove every input with an sg13g2_buf_4 and clk with an
sg13g2_buf_8, and loaded tone_ready and scan_out with 10 fF and the east
outputs with 20 fF. The inputs with the largest capacitance in the slow model
are listed below. The SoC must drive them at least as strongly as sign-off
did, or time them at the top level with the models, which leave the driver
to it. Every output may drive up to 0.30 pF.

================  ==================
Pin               Capacitance, slow
================  ==================
clk               0.181 pF
rst_n             0.179 pF
scan_en           0.131 pF
scan_in[k]        0.004 to 0.056 pF
result_ready      0.021 pF
tone_data[k]      0.003 to 0.005 pF
================  ==================

8 Reset
=======

rst_n is active low and synchronous to clk, and the block holds nothing
asynchronous, so the SoC must drive it from a register on clk. It is held low
for at least 16 cycles. The input register at the south edge and a second
level of registers in each unit give the sequence below, for rst_n sampled
low at edge r and high again at edge s (the specification, section 9.7).

===========  ==========================================================
Edge         Event
===========  ==========================================================
r            rst_n sampled low by its input register
r + 1        a record or packet can still move; tone_ready and result_valid low
             from here
r + 2        every unit in reset; fwd_valid low from here
s            rst_n sampled high
s + 1        tone_ready high from here
s + 2        a record accepted here is processed normally
===========  ==========================================================

The ports behave as below during and after reset (the Interface chapter,
section 3).

=====================  ==========================================  ==========================================
Ports                  During reset                                After reset
=====================  ==========================================  ==========================================
tone_ready             low from r + 1; a record can move at r + 1  high from s + 1; a record accepted at s + 2
                       and is lost                                 is processed normally
tone_valid, tone_data  ignored after r + 1                         accepted at every edge with tone_ready high
fwd_valid, fwd_data    fwd_valid low from r + 2, products in       one product 6 cycles after each tone
                       flight lost
result_valid,          result_valid low from r + 1 (a packet can   first packet has sequence number 0
result_data            move at r + 1), procedures in progress
                       lost without a packet
result_ready           no effect after r + 1                       takes effect in the cycle it is high
scan_out               the last flop of each chain, of no meaning  the same
                       in the functional mode
=====================  ==========================================  ==========================================

After reset the configuration fields hold their reset values (the
specification, section 3.2) and bank 0 is filling.

In run 028 the four-state simulation of the RTL top held rst_n low for 16
cycles, sampled it high at edge 17 and saw tone_ready rise at edge 18
(s + 1), with no control output unknown. The reset check found the
asynchronous reset pin of each of the 13,304 flops tied inactive in the
synthesized and the routed netlist. Sign-off ran the bench's reset runs on
the routed netlist, each from random and all-ones start states.

9 Scan and Test
===============

Every flop is a scan flop on one of eight chains, with chain k running from
scan_in[k] to scan_out[k]. The chains are given below.

=======  ============  =============  =======
Chain    Input         Output         Flops
=======  ============  =============  =======
0 to 7   scan_in[k]    scan_out[k]    1,663
=======  ============  =============  =======

Shift runs with scan_en high and clk at 25 MHz (40 ns). The clock gates take
scan_en as their test enable, so every register is clocked in shift. Sign-off
gives a shift-mode setup slack of 20.8 ns at slow and a hold slack of 0.042 ns
at fast. The scan shift simulation of run 028 shifted an alternating and a
random pattern through every chain of the final netlist at 40 ns, in 4,991
cycles.

scan_en is held by case analysis in each mode, so neither sign-off nor the
models time it. Its tree of 1,902 buffers in four levels drives 13,305 sinks.
It is built of sg13g2_buf_4, of which repair made 134 smaller, and reaches the
farthest scan enable about 5.9 ns after the scan_en pin at the slow corner.
That figure was measured in one session of the layout tool on the final
database of run 028 with the flow's extraction and the case analysis removed,
not by sign-off. scan_en must therefore change within the shift budget of
16 ns after a clock edge, like the other scan inputs, which leaves its tree
24 ns before the next edge at 25 MHz. A capture edge at 155 MHz right after a
scan_en change is not supported.

The SRAMs' BIST inputs are tied inactive inside the block by tie cells, and
no BIST port reaches the boundary, so the SoC has no access to the SRAMs'
BIST. The SRAMs are on no chain, while their read registers are.

10 Fill and Density
===================

The block carries its own metal fill on Metal1 to TopMetal1, in its top cell
on each layer's fill datatype, added by the flow's fill stage after the GDS
merge. Tiles keep a set clearance from every drawn shape (Metal1 1.0 um,
Metal2 and Metal3 0.42 um, Metal4 0.8 um, Metal5 0.6 um, TopMetal1 3.0 um),
and none lies over the SRAMs on Metal1 to Metal4. The densities of the
release layout with its fill are given below, as the fill stage measured them
and as the kit's density deck gave them to the last digit (run 030).

==========  ========  ========  ========
Layer       Drawn     Fill      Total
==========  ========  ========  ========
Metal1      29.13%     7.27%    36.41%
Metal2      15.65%    22.01%    37.66%
Metal3      20.95%    17.85%    38.80%
Metal4      20.86%    18.66%    39.51%
Metal5      16.48%    30.18%    46.66%
TopMetal1   18.16%    19.68%    37.84%
TopMetal2    0%        0%        0%
==========  ========  ========  ========

With this fill the kit's density deck passed every rule on Metal1 to
TopMetal1, the windows of 800 um included, on the release GDS (run 030) and
on that of run 024 (run 026). Its only marker is TM2.c, because TopMetal2 is
left empty. Extraction
reads the DEF and does not see the fill. Its added coupling was estimated
from the kit's extraction patterns at 4% of the wire capacitance on average,
which takes at most about 0.03 ns of setup slack at the slow corner (run
026). This is an estimate, not an extraction with fill.

The SoC fill must place nothing on Metal1 to TopMetal1 inside the block's
outline, which the LEF obstructs and the block fills itself. It must fill
TopMetal2 over the block, together with the SoC's straps, to the kit's
TopMetal2 density of 25% to 70% (TM2.c), keeping the 5 um of TM2.bR against
wide straps. Density windows across the block's edge take their share from
the SoC's side.

11 Checks of the Views
======================

``make check-views`` reads every view back and holds it to the design, and
fails on a missing file, a line that it cannot read or any miss. Its items
are listed below.

================================  ===========================================================
Item                              Holds
================================  ===========================================================
Files and GDS                     every view present, the GDS a stream with structure pde
LEF ports, edges and layers       the ports, directions and edges of the Interface chapter,
                                  west and east pins on Metal3, south pins on Metal2
LEF supply pins                   VDD and VSS on TopMetal1 only, at the width and pitch of
                                  the power grid script
LEF obstructions                  Metal1 to TopMetal1 obstructed over the whole die,
                                  nothing on TopMetal2
Netlist, SPEF and SDC             the same ports as the LEF, port delays on every data port
Sign-off report                   made from the GDS of the same views
Liberty ports and arcs            every LEF signal pin, clock tree arcs on clk, setup and
                                  hold arcs on inputs, clock-to-output arcs on outputs, no
                                  arc only where the views' constraints hold a port constant
Liberty port timing               each port's sign-off slack predicted from the model,
                                  within 0.25 ns of the sign-off report
================================  ===========================================================

A port's slack is predicted from its arc in the model, the budgets and derates
of the views' constraints, sign-off's reference latency and the constraints'
port drivers, which the check evaluates from the kit's cell library at the
lumped pin capacitance. Sign-off keeps only the worst path of each endpoint,
so its figure for an input is exact where the input starts that path and a
bound above the input's slack elsewhere. Inputs are therefore held only on
the side where the model would be the more optimistic. On the views of
run 028, sign-off lies +0.05 to +0.17 ns from the model on the outputs for
setup and -0.16 to -0.06 ns for hold at slow, and +0.02 to +0.07 ns and
-0.07 to -0.03 ns at fast. The inputs lie within 0.04 ns of the model but for
the setup of tone_data[62] and tone_data[63], whose sign-off figures lie
0.41 ns and 0.16 ns above the model's at slow (0.17 ns and 0.07 ns at fast).
A session of the layout tool on sign-off's extraction of run 028 found the
worst path of each at slow (into the register of tone_ready) within 0.02 ns
of the model, so the difference is of the bound kind.
``make check-views-bad`` runs the check on a copy with tone_valid moved to
TopMetal2 and the fast model in place of the slow one, and passes only when
both faults are reported. ``make signoff`` runs ``check-views`` among its own
checks. Neither target is in CI, because both need the views.

12 Release 1.1
==============

Release 1.1 is an ECO on the layout of release 1.0 (the specification,
section 10.3). Its outline, pins, pin order, supply pins and LEF are those of
1.0, so the SoC's floorplan and grid stand as they are, and every cell of 1.0
stays in its place. The sections of this chapter above hold for both
releases where this one does not say otherwise. The make targets and
constraint files that this section names are those of commit ef2b801, from
which releases 1.0 and 1.1 are built (the README gives the commands).

12.1 Views
----------

``make eco-views`` writes the views of release 1.1 to ``build/eco/views``.
They are those of section 2, made the same way from the ECO's final layout,
with two shift-mode models added.

======================================  ====================================================
View                                    Content
======================================  ====================================================
pde.gds                                 final layout of the ECO with its metal fill
pde.lef                                 the abstract, identical to release 1.0's
pde_slow.lib, pde_fast.lib              timing models of the functional mode, with the
                                        library names of release 1.0 (pde_slow, pde_fast),
                                        so that they replace the old ones
pde_shift_slow.lib, pde_shift_fast.lib  timing models of the shift mode (libraries
                                        pde_shift_slow and pde_shift_fast), made from the
                                        shift constraints of section 12.3
pde.v, pde.spef, pde.sdc                final netlist, the flow's extraction and the
                                        functional constraints of the ECO's layout
======================================  ====================================================

Each model is written in a session of its own, with the port drivers left
out as in section 2. The view check reads all four models back
(``make eco-check-views``), with the shift models held to the LEF's pins, to
the scan arcs below and to being slower at slow than at fast on every port.

12.2 Result Bits 7:0
--------------------

Bits 7:0 of result_data carry missing_count (the specification, section
3.5). In release 1.0 they are 0. The field needs nothing of the SoC: it comes
with the packet, at the same latency, and no handshake or cycle count
changes.

12.3 scan_en in Shift Mode
--------------------------

Release 1.0 held scan_en by case analysis in both modes (section 9). In
release 1.1 the shift mode (constraints/pde_eco_shift.sdc) leaves scan_en
free, so that its tree into every scan flop and clock gate is timed at the
40 ns shift clock with the 16 ns budget of every shift input. The functional
mode still holds it at 0. Sign-off of run 033 gives a shift-mode setup slack
of 17.29 ns at slow and a hold slack of 0.037 ns at fast, which is the hold
of an SRAM data input, not of scan_en.

The figures below were read on the final layout of release 1.1 with the
flow's extraction, one corner a session, and not by sign-off.

=========================  ==============  ==============  ======================
Sinks of scan_en           Setup at slow   Hold at fast    Tree delay slow / fast
=========================  ==============  ==============  ======================
SCE of 13,356 scan flops   +17.13 ns       +0.412 ns       1.05 to 5.96 ns /
                                                           0.42 to 2.31 ns
SCE of 12 clock gates      +19.13 ns       +1.169 ns       1.76 to 2.71 ns /
                                                           0.73 to 1.32 ns
=========================  ==============  ==============  ======================

The tree holds 2,147 buffers and inverters in up to 9 levels, those that
repair added included. Hold was measured on release 1.0's layout before the
ECO (+0.407 ns on the scan enables at fast) and no hold cell was needed, so
the ECO adds none for scan_en.

12.4 Shift-Mode Models
----------------------

The shift models carry the arcs of every port at 40 ns, with scan_en and
scan_in timed against clk and scan_out from it. The ranges below span the
slew and load tables.

=============  ================  ================  ================
Pin            Arc               Slow              Fast
=============  ================  ================  ================
scan_en        setup to clk      4.63 to 5.63 ns   1.74 to 2.18 ns
scan_en        hold to clk       0.00 to 0.43 ns   0.01 to 0.22 ns
scan_in[k]     setup to clk      -0.47 to 0.13 ns  -0.26 to 0.02 ns
scan_in[k]     hold to clk       0.23 to 0.78 ns   0.13 to 0.39 ns
scan_out[k]    clk to output     2.67 to 3.98 ns   1.12 to 1.65 ns
=============  ================  ================  ================

12.5 Scan Chains
----------------

The ECO's 52 new flops are scan flops, each stitched in front of the nearest
flop of an existing chain, so the chains now hold 1,696, 1,666, 1,669, 1,665,
1,663, 1,668, 1,666 and 1,663 flops (chains 0 to 7). The longest sets the
shift length, 1,696 cycles, 2% more than release 1.0's. The scan shift
simulation of run 033 shifted both patterns through every chain of the final
netlist.

13 Release 1.2
==============

Release 1.2 does what release 1.1 does, bit for bit and cycle for cycle at
every port, at a lower power (the specification, section 11). It takes the
place of release 1.1 with the same footprint and the same clock, so the
SoC's floorplan, grid and constraints stand as they are. The sections above
hold for it where this one does not say otherwise.

13.1 Footprint
--------------

The die (2,588.64 x 1,617.84 um), the core and the pins are those of release
1.1. The floorplan reads them from ``flow/footprint.def``, which
``scripts/footprint_def.py`` wrote from the final DEF of release 1.1, and the
sign-off command's frozen check holds the ports, pins, pin order and outline
of the final layout to that footprint. The tables of sections 3 and 4
therefore hold for release 1.2. The power grid script is that of release 1.1
on the same core, so the supply pins of section 5.1 stand as well.

13.2 Power
----------

Sign-off's power check takes the activity of the bench's workload run
(section 5.3) and gives the figures below at the typical corner. The sign-off
configuration of release 1.2 sets a goal of at most 125 mW for the total.
The figures are estimates for the reasons of section 5.3.

====================  =====================  =========================
Group                 Release 1.1 (run 033)  Release 1.2 (run 037)
====================  =====================  =========================
Total                 163.57 mW              85.64 mW
Clock network         42.96 mW               15.64 mW
Registers             79.66 mW               31.72 mW
Combinational cells   24.79 mW               22.12 mW
SRAMs                 16.15 mW               16.15 mW
====================  =====================  =========================

Most of the saving comes from clock gates on register groups that hold their
value in most cycles, and from the smaller leaf buffers of the clock tree
(the Floorplan chapter, section 7). The gates of the phasor and forward
stages open when tone_data differs from the input register, so their saving
depends on what the modem drives while tone_valid is low (the specification,
section 11.2). In the workload run tone_data differs from the input register
in 19.8% of the cycles.

13.3 Clock
----------

The clock tree is built again for the gates (the Floorplan chapter, section
7). The SoC tree was balanced for the mean register arrival of release 1.1
(section 6.3), which sign-off gave as 1.678 ns at the slow corner and
0.722 ns at the fast corner (run 033). The figures of release 1.2 are given
below. The insertion delays come from the clock tree arcs of the Liberty
models and the other figures from sign-off's clock arrival figures, but for
the mean of the project's clock report. ``make clock-report-final`` runs that
report on the final database with sign-off's extraction of each corner.

================================  ==========  ==========  =====================
Figure                            Slow        Fast        Source
================================  ==========  ==========  =====================
Insertion delay, least            0.944 ns    0.421 ns    Liberty models
Insertion delay, most             2.393 ns    1.037 ns    Liberty models
Mean register arrival             1.706 ns    0.736 ns    sign-off
Mean register arrival             1.707 ns    0.736 ns    clock report
Port registers from the mean      0.334 ns    0.172 ns    sign-off
Balance point of release 1.1      1.678 ns    0.722 ns    sign-off, run 033
================================  ==========  ==========  =====================

The clock report fails where the mean lies more than 40 ps from the balance
point of release 1.1 at either corner, and ``make clock-report-final-bad``
shows it failing on a reference 100 ps early. ``make signoff`` runs both. The
balance point of release 1.2 is held within 40 ps of release 1.1's, 28 ps
later at slow and 14 ps later at fast by sign-off's figures, so the SoC
tree stands as it is. The clock report reads sign-off's extraction, as
the reference was taken. With the flow's own extraction it reads 1.735 ns
and 0.746 ns, 28 ps and 10 ps later than with sign-off's.

The clk port now drives a single buffer at the top of the tree. Its
capacitance in the slow model is 0.037 pF, against 0.181 pF in release 1.0
(section 7).

13.4 Clock Gates in Test
------------------------

Every clock gate is an sg13g2_slgcp_1 with scan_en on its test enable (SCE),
as are the copies of a gate that the clock tree places beside each gated
SRAM. In shift, with scan_en high, every gate is open, so every scan flop is
clocked at every edge and the chains shift as in section 9. In capture, with
scan_en low, each gate follows its functional enable, so a capture edge
reaches a register only where the enable of its gate is high. Test patterns
must therefore be generated on the final netlist with the gates modelled.

The shift mode times scan_en into every scan flop and every gate (section
12.3). Sign-off of release 1.2 gives a shift-mode setup slack of +16.78 ns
at slow and a hold slack of +0.046 ns at fast. The chains hold 1,672, 1,672,
1,672, 1,672, 1,672, 1,671, 1,671 and 1,671 flops (chains 0 to 7).

13.5 Views
----------

``make views`` writes the views of section 2 to ``build/flow/views``, and
the shift-mode models of section 12.1 beside them. The four timing models
are listed below with their library names, which are those of release 1.1,
so that they replace the old ones.

==================  ==============  ==========  ======
File                Library         Mode        Corner
==================  ==============  ==========  ======
pde_slow.lib        pde_slow        functional  slow
pde_fast.lib        pde_fast        functional  fast
pde_shift_slow.lib  pde_shift_slow  shift       slow
pde_shift_fast.lib  pde_shift_fast  shift       fast
==================  ==============  ==========  ======

The shift models are made from the timed shift mode of release 1.1
(``constraints/pde_shift.sdc``), with scan_en free, and carry the same arcs
as the models of section 12.4. ``make check-views`` reads all four models back with the other
views (section 11), and ``make check-views-bad`` passes only when it reports
three faults: tone_valid moved to TopMetal2, the fast model in place of the
slow one, and a slow shift model without the arcs of scan_en.

14 Release 1.3
==============

Release 1.3 is the 170 MHz speed grade of release 1.2 (the specification,
section 12). Its RTL is release 1.2's, so every port carries the same values
in the same cycles, and it takes the same place in the SoC. The sections
above hold for it where this one does not say otherwise.

14.1 Clock and Budgets
----------------------

The functional clock is 5.882 ns at the slow corner, with the same
uncertainty (setup 190 ps, hold 50 ps) and 5% OCV. The port budgets stay in
nanoseconds (section 7), since the modem and the fabric bridge do not
change, so the part of the cycle left inside the block is 0.569 ns shorter.
Scan shift stays at 25 MHz. The die, core and pins are release 1.1's, held
by the frozen check as in section 13.1, and the LEF of section 3 is
unchanged but for its run.

14.2 Clock Tree
---------------

The tree is built as in release 1.2. The SoC tree stays balanced for the mean
register arrival of release 1.1, and release 1.3 meets it within 3 ps.

================================  ==========  ==========  =====================
Figure                            Slow        Fast        Source
================================  ==========  ==========  =====================
Insertion delay, least            0.968 ns    0.436 ns    Liberty models
Insertion delay, most             2.153 ns    0.927 ns    Liberty models
Mean register arrival             1.681 ns    0.724 ns    sign-off
Register skew                     0.71 ns     \-          sign-off
Port registers from the mean      0.243 ns    0.095 ns    sign-off
Balance point of release 1.1      1.678 ns    0.722 ns    sign-off, run 033
================================  ==========  ==========  =====================

The insertion delays are for a clk transition of 0.05 ns (section 6.1). The
last forward stage now stands at the east edge with the egress (the
Floorplan chapter, section 4), which brought the port registers from 0.57 ns
to 0.24 ns of the mean at 170 MHz.

14.3 Power
----------

The power check runs the workload at the constraints' period, 5.882 ns. The
sign-off configuration of release 1.3 sets a goal of at most 100 mW for the
total.

====================  =====================  =========================
Group                 Release 1.2 (run 037)  Release 1.3 (run 039)
====================  =====================  =========================
Clock                 155 MHz                170 MHz
Total                 85.64 mW               90.88 mW
Clock network         15.64 mW               16.03 mW
Registers             31.72 mW               34.81 mW
Combinational cells   22.12 mW               22.35 mW
SRAMs                 16.15 mW               17.70 mW
====================  =====================  =========================

The static drop is 0.09% (1.07 mV) at that power, from the block's own pins.

14.4 Fill and Margin
--------------------

Extraction does not see the metal fill. On release 1.3's filled GDS its
coupling adds an estimated 0.031 ns at most to a path of 1 mm on Metal2 and
Metal3 at the slow corner (``scripts/fill_coupling.py``, by the method of
run 026), which the setup slack of 0.107 ns covers; ``make signoff`` checks
this on each build. At 155 MHz the same layout has about 0.68 ns of setup
slack.

15 Release 1.4
==============

Release 1.4 has release 1.3's RTL, netlist and layout (the place, tree, route,
ECO and final DEFs are byte-identical, run 042), so the sections above and
section 14 hold for it unchanged, the port slacks of section 7 included
(run 042, ``make port-slack``). Its GDS differs in the fill alone: Activ
tiles, each crossed by a GatPoly gate, stand in the core margin (2.1 um and
more from the die edge) and in the SRAM halos, where no cell is. The kit's
density deck gives Activ 37.11% and GatPoly 22.98% on the filled GDS, and
every rule passes but TM2.c, TopMetal2 being the SoC's (section 10). The SoC
may abut the block's edge with its own front-end layers, since the fill keeps
the kit's largest front-end clearance from the edge.

Builds of the same sources at other placement seeds do not close at 170 MHz
(the specification, section 13). A metal or functional ECO, a derivative or
a re-spin that changes the netlist, the floorplan or the tree must therefore
expect to lose the margin and to need new closure work.

16 Release 1.5
==============

Release 1.5 was to be the production build at 155 MHz: release 1.4's RTL at
6.451 ns, built by a flow that closes at any placement seed. Its flow was
built at placement seeds 1, 2 and 3 in eight attempts, and no build signed
off: the nearest, at seed 1 (commit 8ac609c), closes setup and hold and
misses the balance point of the SoC tree at the fast corner by 9.5 ps, its
clock power goal by 1.8 mW and the final utilization ceiling by 0.1 point
(the specification, section 14.5; runs 043 to 046). There is therefore no
release 1.5, and the closure across builds is not met.

A 155 MHz SoC takes release 1.4 (commit 879b025). Its sign-off at 5.882 ns
covers 6.451 ns: the port budgets are in nanoseconds, so every setup slack of
section 7 grows by the 0.569 ns of the longer period, while hold, the
insertion delay (1.681 ns slow, 0.724 ns fast) and the timing models are
unchanged; the SDC view states 5.882 ns, and the SoC's own constraints give
the period.
These 155 MHz figures are derived from release 1.4's sign-off, not measured
by a sign-off run at 6.451 ns. Release 1.2 (commit ad96611) was signed off at
155 MHz itself (section 13). The power of release 1.4 at 155 MHz was not
measured; release 1.2 took 85.64 mW there (run 037).

17 Estimates and Open Items
===========================

The figures and rules below rest on an estimate or were not checked.

======================  ======================================================================
Item                    Status
======================  ======================================================================
Sign-off                release 1.0: SIGNOFF PASS at commit 0317483 (run 030); release 1.1:
                        SIGNOFF PASS at commit ef2b801 (run 033); release 1.2: SIGNOFF
                        PASS at commit ad96611 (run 037); release 1.3: SIGNOFF PASS at
                        commit 1895d15 (run 039), release run 039r; release 1.4:
                        SIGNOFF PASS at commit 879b025 (run 042), release run 042r;
                        density stays outside sign-off, and TopMetal2's density is the SoC's
                        (section 10)
Power                   an estimate at the typical corner alone, from activity without cell
                        delays and the kit's SRAM model
Drop shares             the 0.5% and 2.5% are this chapter's allocation, which the block's
                        sign-off (3%) does not enforce, the drop between the SoC's crossings
                        is estimated, and the SoC grid was not modelled
scan_en                 release 1.0: timed in neither mode, and the 5.9 ns of its tree comes
                        from one session outside sign-off; release 1.1 times it in shift
                        mode (section 12.3), with the per-sink figures from one session
Clock driver            the 0.084 ns and 0.019 ns of section 6.3 come from one session
                        outside sign-off
Models                  release 1.0: functional mode only; release 1.1 adds shift-mode
                        models (section 12.4), which ``make views`` builds in release 1.2;
                        the fast SRAM model is that of -55 C
Model against sign-off  held to 0.25 ns, with up to 0.17 ns seen on the outputs, from the
                        lumped drivers and the clock reconvergence credit
Clock report at slow    releases 1.0 and 1.1: read with the nominal extraction, not with the
                        scaled one of sign-off; from release 1.2 (commit 8340af7) it reads
                        sign-off's own extraction
Kit rules               the extra DRC rules and density are left out of sign-off at this
                        size; the extra rules passed apart on the filled GDS of release 1.0
                        (run 029), of release 1.1 (run 033e), of release 1.3 (run 039) and
                        of release 1.4 (run 042), and density passed on those but for
                        TopMetal2 (runs 030, 033d, 039 and 042); the SRAMs' insides are not
                        checked in DRC or LVS
Fill timing             the coupling of the fill is an estimate from pattern tables, since
                        extraction does not see it; from release 1.3 ``make signoff`` fails
                        where the setup slack does not cover it (section 14.4)
Margin of releases 1.3  the layout closes with 0.107 ns, but builds of the same sources at
and 1.4                 placement seeds 2 and 3 miss by 0.360 and 0.457 ns and miss the
                        balance point (run 042), so a change to the netlist, floorplan or
                        tree may lose it; the 155 MHz flow of section 16 does not close
                        either (run 044)
Netlist check           425 of 41,872 compare points rest on random simulation
======================  ======================================================================
