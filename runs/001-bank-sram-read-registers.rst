.. ============================================================================
.. 001-bank-sram-read-registers.rst  SRAM read registers away from their pins
.. ============================================================================

=====================================
Run 001: SRAM Read Registers (placed)
=====================================

1 Run
=====

The full RTL was synthesized with a microcode ROM generated from the program
source before the ROM was committed (107,834 cells, 12,399 registers). The
core came out 2,426 um wide, under the 2,540 um that six SRAMs in a row need,
so the bank SRAMs stood at the west edge and the rows held the lane SRAMs
only. This was the first placement in that arrangement.

2 Result
========

Every failing path ran from an SRAM to its own read register, and the read
registers stood hundreds of microns from the macro (read_data[29] of lane 0's
SRAM A at x = 1,627 um, its SRAM at x = 683 to 1,100 um):

::

    g_lane[0].u_lane.u_sram_a.u_macro/A_DOUT[29]   5.63   (0.15 pF)
    max_cap19874/X, max_cap19677/X, max_cap19370/X 1.66
    g_lane[0].u_lane.u_sram_a.read_data[29]/D      7.55   slack -1.65

3 Cause and Fix
===============

The wrappers first belonged to their lane's region. Lanes 0 and 2 start east
of the engine, while their SRAM A stands in front of the engine's band box,
so the read registers were held away from the pins. Taking the wrappers out
of every region did not help, because the placer then drew them towards the
lane logic that reads them. An 80 um lane strip along the SRAMs did not help
either.

The fix gives every SRAM wrapper a region of its own, a strip of 24 um in
front of its macro's pins, and moves every other region clear of it.

====  ===================================  ==========  ==========  =========
Run   Regions                              WNS (ns)    TNS (ns)    Hold (ns)
====  ===================================  ==========  ==========  =========
001a  wrappers in their lane's region      -2.150      -60.26      -0.429
001b  wrappers in no region                -1.597      -100.91     -0.511
001c  as 001b, lane strips along SRAMs     -1.648      -109.80     -0.570
001d  wrapper strips at the pins           -0.113      -0.11       -0.514
====  ===================================  ==========  ==========  =========

Slack is at the slow corner with ideal clocks, scan flops, 5% derates and
190 ps of uncertainty. Hold is before the clock tree and its repair.

4 Not Checked
=============

The netlist's ROM was not the committed one, and the run went no further
than placement.
