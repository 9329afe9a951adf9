.. ============================================================================
.. 010-route-extraction-eco.rst  Clean route, extraction and the ECO stage
.. ============================================================================

==========================================
Run 010: Clean Route, Extraction and ECO
==========================================

1 Runs
======

All runs are ``make views`` on the RTL of this session (109,930 cells) with
the floorplan of run 007h, and are judged by
``signoff run signoff/pde.toml --only slack,electrical,clocks``.

=====  ==========================================================================
Run    Change
=====  ==========================================================================
010    settings of run 007h, SRAMs two tree levels ahead
011    SRAMs three levels ahead, ECO stage with hold delay cells
012    cut resistances of the technology LEF, port buffers, tie cells by groups
       of eight, ECO on extracted wires (three rounds)
012b   ECO also repairs slew and load with scan_en free, four rounds
=====  ==========================================================================

2 Routing
=========

Run 010 routed with no violation in 46 s of detailed routing, against
1,052 left in run 009, and antenna repair left nothing. Detailed routing stays
clean in every later run, ECO rounds included.

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 12587434 um.   TopMetal1 204729 um   TopMetal2 0 um

3 Flow Timing against Sign-off
==============================

The flow's report after extraction gave +0.695 ns of setup on run 010, and
sign-off -1.787 ns (855 ends) on run 011. Two faults of the flow caused the
difference:

* The layout tool's extract_parasitics does not annotate the timer; the
  timer sees the extraction only once the SPEF is read back. The flow's final
  report and the first ECO had timed the routed layout without wire
  parasitics (a path of 0.003 pF per net where sign-off saw 0.08 to
  0.13 pF). The ECO of run 011 had put 447 hold delay cells in on that
  wireless timing.
* The platform's RC script sets every cut to a tenth of the technology LEF's
  resistance (2 against 20 ohm on Via1 to Via4), which sign-off uses. With the
  LEF's figures, the register file's paths read about 0.9 ns worse at global
  route, and placement, tree and routing repair now work on them.

The flow now writes the extraction and reads it back for each corner, with
the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off does. On the layout of run 012b this read -0.605 ns against
sign-off's -0.702 ns, and hold +0.0587 against +0.0583 ns. Runs from 013 on
use it (run record 013).

4 Electrical
============

Sign-off's electrical check failed run 011 on 1,972 slews, up to 5.3 ns on
tied reset pins and 1.6 ns on SRAM BIST and byte-mask pins, and on a port
with no buffer (result_ready). Synthesis and placement had driven the tied
pins through trees of buffers and inverters across the die. The placement
stage now removes those trees and gives every group of at most eight
neighbouring tied pins a tie cell at its centre (13,732 pins on 1,717 ties),
and buffers every port. The ECO's rounds run repair_design with scan_en free,
which mended the scan_en tree's last slews (2.7 ns at SCE pins) and one load
of 300.2 fF. Run 012b passed the electrical check.

5 ECO Stage
===========

flow/eco.tcl works on the routed database in rounds. Each round times the
layout on its extraction; puts a delay cell (sg13g2_dlygate4sd3_1) in front
of every end that misses hold by less than 0.03 ns, after the port's driver
for an output; repairs slew, load and setup; mends antennas that diodes
could not (a buffer at the input port of scan_in[4], whose long TopMetal1
wire had no diffusion); and routes what changed incrementally. The figures
are listed below.

=====  ================  =================  =================  ===========
Run    Flow, routed      Flow, after ECO    Sign-off setup     Sign-off hold
=====  ================  =================  =================  ===========
011    no wires          no wires           -1.787 ns (855)    +0.066 ns
012    -1.185 ns         -0.270 ns          -0.658 ns (465)    +0.058 ns
012b   -1.185 ns         -0.127 ns          -0.702 ns (466)    +0.058 ns
=====  ================  =================  =================  ===========

The worst paths of run 012b run from a unit's result register to the
register file's write multiplexers in all four bands and to the operand
bypass multiplexers north and south of the box; the result bit is a net of
about 40 loads, driven through sg13g2_buf_2 cells into 0.23 to 0.34 pF.

6 Open
======

Setup at the slow corner after sign-off extraction (run record 013) and the
pending rows that no longer fail (pde:electrical:slew/* and
pde:electrical:port_buffers), which the owner of signoff/pending should
remove.
