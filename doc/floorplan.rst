.. ============================================================================
.. floorplan.rst  Outline, SRAM placement, regions, pins and grid
.. ============================================================================

=========
Floorplan
=========

1 Design
========

The block is one rectangle with its long axis west to east. Records enter at
the west edge, and results and forwarded products leave at the east edge.
The clock, reset and scan pins are on the south edge. The eight lane SRAMs
stand in two rows along the north and south core edges, with their pins
towards the centre. The four tone-bank SRAMs stand either in those rows or,
where the core is too narrow for six SRAMs in a row, turned at the west
edge. Every unit has a placement region sized from the synthesized netlist.

The floorplan is computed by ``flow/floorplan.py`` from the netlist's cell
areas, and ``flow/floorplan.tcl`` applies it. All figures below come from
the first synthesis of the full RTL at LANES = 4 and change with the netlist.

2 Outline
=========

The core is sized so that the cells at their scan size and the SRAMs fill
62% of it. Each flop is counted at the area of its scan twin, because the
swap follows the floorplan. The die is 1.6 times as wide as it is high, with
a margin of 10.08 um (x) and 11.34 um (y) around the core. The sizing is
given in the table below.

=========================================  ==============
Figure                                     Value
=========================================  ==============
Synthesized cells                          107,929
Registers                                  12,399
Standard-cell area, as synthesized         1.501 mm2
Added by the scan twins                    0.181 mm2
SRAM area (12 x 416.64 x 118.78 um)        0.594 mm2
Cells and SRAMs                            2.276 mm2
Core at 62%                                3.670 mm2
Core                                       2,427.36 x 1,512.00 um
Die                                        2,447.52 x 1,534.68 um
Die ratio                                  1.595
=========================================  ==============

The synthesized netlist still holds about 6,450 buffers of its fan-out
trees, which placement removes and builds again. Placement then adds the
scan_en tree and repair buffers, so the placed utilization ends between 62%
and 66% (64.3% on the first placement).

3 SRAM Placement
================

Six SRAMs of 416.64 um with five channels need a core of at least 2,540 um.
The first synthesis gives 2,427 um, so the bank SRAMs stand at the west edge
and the rows hold the lane SRAMs only. The rows are packed to the east, so
the west end of the core stays free for the ingress and the engine.

=============================  =====  ========  ==========================
SRAM                           Row    Orient    Place
=============================  =====  ========  ==========================
g_lane[0].u_lane.u_sram_a/b    north  R0        1st and 2nd of the row
g_lane[1].u_lane.u_sram_a/b    north  R0        3rd and 4th of the row
g_lane[2].u_lane.u_sram_a/b    south  MX        1st and 2nd of the row
g_lane[3].u_lane.u_sram_a/b    south  MX        3rd and 4th of the row
u_tone_bank.u_bank0/1_sram0    west   R90/R270  north-west corner
u_tone_bank.u_bank0/1_sram1    west   R90/R270  south-west corner
=============================  =====  ========  ==========================

Each row SRAM is flush with its core edge, and the row SRAMs are 28.8 um
apart. SRAM h of each bank holds paths 2h and 2h + 1, so the bank SRAMs of
paths 0 and 1 (sram0) stand in the north-west corner and those of paths 2 and
3 (sram1) in the south-west corner. The two SRAMs of a corner face each other
across a channel of 99.84 um that holds their read registers, R90 with its
pins east and R270 with its pins west. The ingress lies between the two
corners at the west edge.

Where the core is 2,540 um or wider, the bank SRAMs take the first two places
of each row (paths 0 and 1 north, paths 2 and 3 south), and the six SRAMs of
a row spread over the full core width with even channels.

Every SRAM has a hard placement blockage over it and 6 um around it, and the
channels between row SRAMs are blocked for cells, so that the south pins and
the supply straps can pass.

4 Regions
=========

Each unit has a soft fence (an inclusive region). Its cells stay inside, and
clock, scan and repair buffers may enter. A region's size is the unit's cell
area at its scan size over a local density of 60%, which leaves room for the
repair buffers that placement adds inside it. Cells are assigned by the path
that synthesis keeps in their names (each unit keeps its module border).

The rows, their keep-outs and the wrapper strips leave a central band from
y = 160.1 um to y = 1,374.6 um. The regions are derived in this order:

1. Each SRAM wrapper (its read register and read flag) gets a strip of 24 um
   directly in front of its macro's pins. The SRAM's clock-to-output takes
   5.6 ns of the 6.45 ns cycle at the slow corner, so the read register must
   sit at the pins.
2. The ingress, phasor unit, tone banks and reset tree share a strip at the
   west edge, as high as the gap between the bank SRAM corners (666.7 um).
3. The egress and the last forward stage share a box at the middle of the
   east edge.
4. The engine starts at the ingress and takes the full core height up to the
   first lane SRAMs. The rest of its area continues east into the band, clear
   of an 80 um strip along the lane SRAMs. Two boxes above and below the
   ingress, east of the bank SRAMs, belong to it too.
5. The register file is a square in the middle of the engine, so the three
   units lie around it.
6. Each lane takes a box along its own two SRAMs, east of the engine. Lanes
   0 and 2 also take the 80 um strip along their first SRAM, beside the
   engine.

The regions of the first synthesis are listed below.

==========  ==============================  ===========  =========  ========
Region      Members                         Cell area    Box        Density
==========  ==============================  ===========  =========  ========
ingress     u_reset, u_ingress, u_phasor,   0.193 mm2    482.5 x    0.60
            u_tone_bank                                  666.7 um
engine      u_engine (with the register     0.554 mm2    4 boxes,   0.60
            file)                                        0.92 mm2
regfile     u_engine.u_regfile              0.201 mm2    578.9 x    0.60
                                                         578.9 um
lane0       g_lane[0].u_lane                0.220 mm2    376.5 x    0.82
                                                         607.2 um
                                                         and strip
lane1       g_lane[1].u_lane                0.221 mm2    783.4 x    0.60
                                                         469.7 um
lane2       g_lane[2].u_lane                0.222 mm2    376.5 x    0.83
                                                         607.2 um
                                                         and strip
lane3       g_lane[3].u_lane                0.221 mm2    783.4 x    0.60
                                                         470.5 um
egress      u_egress, last forward stage    0.017 mm2    84.7 x     0.60
                                                         338.7 um
SRAM        each SRAM wrapper               0.002 mm2    416.6 x    0.20
wrappers                                                 24.0 um
==========  ==============================  ===========  =========  ========

Lanes 0 and 2 share their x range with the engine's band box, so they come
out at 82% and 83%. Their boxes are full rows, and the first placement met
timing in them.

The forward path's earlier stages are in no region. They lie in a chain
between the phasor unit and the east edge, and the placer spreads them
along it.

5 Pins
======

Signal pins lie on the die edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. The table below gives their places.

=====================================  =====  ======================================
Ports                                  Edge   Place
=====================================  =====  ======================================
tone_valid, tone_ready, tone_data      west   5.04 um pitch, centred on the band
result_valid, result_ready,            east   5.04 um pitch, centred on the band
result_data, fwd_valid, fwd_data
clk                                    south  middle of the edge
rst_n, scan_en                         south  channel of the south row nearest the middle
scan_in[k], scan_out[k]                south  free stretch of the south edge nearest chain k
=====================================  =====  ======================================

Where an SRAM of the south row covers the middle of the edge, the clock wire
runs in the 11.34 um margin below the row to the nearest channel.

6 Power Grid
============

The grid has the layers below. TopMetal2 carries nothing, because it belongs
to the SoC. This also keeps the kit's rule on wide TopMetal2 lines (TM2.bR)
out of the block.

==========  ==========  =======  ========  ==========================================
Layer       Direction   Width    Pitch     Use
==========  ==========  =======  ========  ==========================================
Metal1      horizontal  0.44 um  3.78 um   cell rails
Metal5      horizontal  2.0 um   9.0 um    over each row SRAM, crossing its Metal4
                                           VDD!, VDDARRAY! and VSS! pins
TopMetal1   vertical    3.0 um   50.0 um   the block's VDD and VSS pins, joined to
                                           Metal1 and to the Metal5 straps
==========  ==========  =======  ========  ==========================================

A turned bank SRAM has its Metal4 supply pins running west to east, so the
TopMetal1 straps cross them and join them directly. VDDARRAY! joins VDD.

7 Scan
======

Every flop is swapped for its scan twin after the floorplan, under its own
name. After the first global placement the flops are sorted by x into eight
strips of equal count (1,550 or 1,549 flops). Each chain runs north through
the west half of its strip and back south through the east half, in rows of
20 um of alternating direction, so both ends lie near the south edge. A
buffer drives each scan_out port from the last flop.

scan_en drives every SCE pin and the rest of its loads through a tree of
sg13g2_buf_4 with a fanout of 8 at most (1,773 buffers in 4 levels for
12,400 sinks), built by splitting the sinks at the median of their wider
extent. The clock gates take scan_en, or a function of it that is high in
shift, on their test enable.

8 Checks
========

``make check-floorplan`` holds the placed DEF and the flow settings to the
targets below, and fails on any miss. ``make check-floorplan-bad`` runs the
same check on a small faulty DEF and passes only when the check fails.

=================================  =============================================
Target                             Held as
=================================  =============================================
Outline                            die ratio 1.6 within 0.01, wider than high
Utilization                        62% to 66% of the core (section 2)
SRAM rows                          12 SRAMs, fixed, row SRAMs flush with the core
                                   edge (R0 north, MX south), order of banks and lanes
Keep-outs                          blockage over every SRAM, no cell inside any
Pins                               sides as in section 5, clk within 1 um of the
                                   middle, signal layers Metal1 to TopMetal1
Layers                             flow's signal and clock layers end at TopMetal1
                                   or below, supply pins on TopMetal1, nothing on
                                   TopMetal2
Scan                               8 chains from scan_in[k] to scan_out[k] through
                                   repeaters, every scan flop on one chain,
                                   lengths within one flop
=================================  =============================================
