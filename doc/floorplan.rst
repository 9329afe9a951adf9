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
the current synthesis of the full RTL at LANES = 4 and change with the netlist.

2 Outline
=========

The core is sized so that the cells as placed and the SRAMs fill 63% of it.
The cells as placed are estimated as the synthesized area, with each flop at
the size of its scan twin (the swap follows the floorplan), times a growth of
1.13 for placement, the clock tree, hold cells and repair, which the first
layout on this outline measured (run 027a). The specification asks for 62%,
and its die goal of 3.98 to 4.24 mm2 holds the as-placed utilization to 60%
to 64% for the area of the RTL frozen first. The retimed engine (the
specification, section 10.1) added 2.2% of area, so a core at 62% would give
a die of 4.245 mm2, and the plan takes 63%. The die is 1.6 times as wide as it
is high, with a margin of 10.08 um (x) and 11.34 um (y) around the core. The
sizing is given in the table below.

=========================================  ==============
Figure                                     Value
=========================================  ==============
Synthesized cells                          111,565
Registers                                  13,304
Standard-cell area, as synthesized         1.565 mm2
Added by the scan twins                    0.194 mm2
Growth to the layout                       1.13
SRAM area (12 x 416.64 x 118.78 um)        0.594 mm2
Cells as placed and SRAMs, estimated       2.581 mm2
Core at 63%                                4.097 mm2
Core                                       2,568.48 x 1,595.16 um
Die                                        2,588.64 x 1,617.84 um
Die area                                   4.188 mm2
Die ratio                                  1.600
=========================================  ==============

The final layout of run 027 fills 62.8% of this core as placed. The regions
other than the register file are sized for the area as placed by the same
growth. The register file is flops and multiplexers, which repair hardly
grows, and its size sets the longest write and read wires, so it keeps its
own density.

3 SRAM Placement
================

Six SRAMs of 416.64 um with five channels of 28.8 um, as wide as those of
the lane rows, need a core of at least 2,644 um. The cores of this design are
narrower, so the bank SRAMs stand at the west edge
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

Where the core is 2,644 um or wider, the bank SRAMs take the first two places
of each row (paths 0 and 1 north, paths 2 and 3 south), and the six SRAMs of
a row spread over the full core width with even channels.

Every SRAM has a hard placement blockage over it and 6 um around it, and the
channels between row SRAMs are blocked for cells, so that the south pins and
the supply straps can pass.

4 Regions
=========

Each unit has a fence (an inclusive region). Its cells stay inside, and the
cells of other regions stay out. Buffers that the flow adds later join the
region in which they are placed. A region's size is the unit's cell area at
its scan size over its density, and cells are assigned by the path that
synthesis keeps in their names (each unit keeps its module border). The
rows, their keep-outs and the wrapper strips leave a central band from
y = 160.1 um to y = 1,457.7 um. The regions are derived in this order:

1. Each SRAM wrapper (its read register and read flag) gets a strip of 24 um
   directly in front of its macro's pins. The SRAM's clock-to-output takes
   5.6 ns of the 6.45 ns cycle at the slow corner, so the read register must
   sit at the pins.
2. The ingress, phasor unit, tone banks and reset tree share a strip at the
   west edge, as high as the gap between the bank SRAM corners (670.5 um).
3. The egress and the last forward stage share a box at the middle of the
   east edge. Synthesis flattens the stages into one vector, so the box
   takes the last stage by its bit names (stage_data[82] to [122]). Release
   1.2's plan matched the stage index and left the last stage to the placer
   (specification, section 12.3).
4. Each lane takes the half of the band on its own SRAM row, from the band's
   edge to a channel of 30 um on the centre line, which the forward stages
   use. Lanes 1 and 3 stand at the east end, next to the egress, and lanes 0
   and 2 west of them.
5. The engine is one block over the band, from the ingress to the lanes,
   sized for its cells at 0.56, the density at which the compact layout of
   run 016 met timing, with the register file box inside it. The lanes
   share the rest of each row evenly. The corners west of the lane SRAMs,
   above and below the block, hold no engine cells, because an engine that
   spread into them pushed the sequencer apart and missed setup (run 023g).
6. The register file stands in the middle of the engine, 95% of its width at
   most, in register-group bands (section 4.1).

The regions of the current synthesis (111,565 cells) are listed below.

============  ==============================  ===========  ================  ========
Region        Members                         Cell area    Box               Density
============  ==============================  ===========  ================  ========
ingress       u_reset, u_ingress, u_phasor,   0.194 mm2    443.2 x 749.9 um  0.58
              u_tone_bank
engine        u_engine but the register file  0.409 mm2    944.3 x 1297.6    0.56
                                                           um
regfile       u_engine.u_regfile, read and    0.222 mm2    703.5 x 703.5 um  0.45
              egress selects
lane0 to 3    g_lane[l].u_lane                0.221 mm2    547.6 x 633.8 um  0.64
                                              each         each
egress        u_egress, last forward stage    0.017 mm2    85.7 x 342.7 um   0.58
SRAM          each SRAM wrapper               0.002 mm2    416.6 x 24.0 um   0.20
wrappers
============  ==============================  ===========  ================  ========

The engine's density counts the room that the register file leaves it. The
forward path's earlier stages are in no region and lie in the channel on the
centre line.

4.1 Register File
-----------------

The register file's 12 operand read ports and the egress port are one-hot
AND-OR trees of 31 inputs. Synthesis builds every port's tree over the same
four groups of registers, which the floorplan script finds in the netlist: it
traces each storage flop's register and bit through the read cells it feeds
and the write cells behind it, and takes the register sets that most
single-bit read cells share, from the most frequent down while they do not
overlap. The current groups are given below.

=====  ================================
Band   Registers
=====  ================================
0      1, 2, 3, 18, 19, 20, 31
1      4, 21 to 25, 29, 30
2      5 to 9, 26, 27, 28
3      10 to 17
=====  ================================

Each group's storage flops, write cells, read selects (the sequencer's
read_select and egress_select registers, which the trace ties to their
registers) and subtrees form one band of the register file's box. Two bands
lie above a middle band and two below it. The middle band holds the cells
that join groups, which are the tops of the read trees and the write decode.
A read select therefore runs within one band, and each tree leaves its band
once. Left to themselves, the placer's selects and trees each spanned the
whole box, and the box asked for about the full track capacity of every
layer. The operand registers settle along the box's north and south edges,
next to their units.

The read cells of the register file and the microcode ROM (every cell in
front of the sequencer's fetched word) keep one empty site on each side, for
their many pins. Global placement is routability-driven.

4.2 Port Buffers and Ties
-------------------------

Every port that switches has a buffer next to it. Every tied pin (the reset
pins of datapath flops and the SRAMs' BIST and byte-mask inputs) is driven by
a tie cell at the centre of a group of at most eight neighbouring pins;
synthesis had driven them through buffer trees across the die. Cells that
the flow adds after placement join the region of the cell that they drive,
or the region in which they stand.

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

7 Clock Tree
============

One tree runs from clk at the middle of the south edge to every register,
clock gate and SRAM. It is built by flow/cts.tcl level by level from the
registers up, rather than by the tree builder, whose tree left the register
file's gated write groups over a nanosecond late. Every group of at most
eight loads (the kit's fanout limit) gets a buffer at its centre, and the
buffers of one level are grouped again for the next. The leaf groups are
also kept within 120 um, so that no leaf wire dulls the edge.

The buffers of each level are given below.

============  =============  ===============================================
Level         Cell           Loads
============  =============  ===============================================
1             sg13g2_buf_2   up to eight registers, or one SRAM
1             sg13g2_buf_4   a leaf whose clock pins would see more than
                             130 ps at the slow corner with sg13g2_buf_2
1             sg13g2_buf_8   the same with sg13g2_buf_4
2             sg13g2_buf_8   leaf buffers
3 and above   sg13g2_buf_16  the level below
============  =============  ===============================================

The leaf buffers' own switching is most of the tree's power, so they are
kept small. An sg13g2_buf_2 drives its eight registers about as fast as an
sg13g2_buf_4 and loads its level-2 buffer less, so it leaves the mean
register arrival where it was (run 047). The 130 ps bound lies below
sign-off's limit of 150 ps at the typical corner, because the routed leaf
wires carry about a third more than the tree stage's estimate.

The clock gates and the loads that no gate takes are joined as follows:

* Behind each gate a tree of its own is built first, which ends in one
  buffer. The gate and that buffer stand at the centre of the buffer's
  loads. Placement leaves a gate near the source of its enable, which can be
  far from its registers, and an sg13g2_slgcp_1 is too weak for a long wire.
* A gate joins the main tree at the level that its own tree makes up, and
  stands in for one buffer stage there, so that gated and ungated registers
  see the same number of stages.
* Each SRAM has a leaf buffer of its own, which joins the main tree three
  levels above the registers' leaves, so the SRAM is clocked about 0.6 ns
  ahead of its registers at the slow corner. The SRAM inputs need up to
  0.9 ns of hold at the slow corner, and the SRAM read data into its read
  register has the least setup slack of the design, so the advance serves
  both.
* An SRAM behind a gate (the lane SRAMs behind the lane gate) gets a copy of
  the gate beside its leaf buffer, on the same enable and test enable. The
  copy joins the main tree as far ahead as an ungated SRAM does, so the SRAM
  keeps its advance. Hung on the gate's own tree it would lose most of the
  advance, or deepen the tree.
* The registers that no gate takes (about 900) are few and spread over the
  die. Their level-2 buffers join the main tree three levels up, with the
  gates. Under further levels of their own, the long branches would leave
  them late against the gated groups.
* The clk port drives a single buffer at the top of the tree, which stands
  at the clk pin. The SoC's driver then sees a short wire, and the buffer
  drives the long way to the die's centre, which took 0.17 ns off the mean
  register arrival at the tree stage (run 036).
* The repair after routing holds slews to 1.0 ns. A routed detour had left a
  small driver of the register file's write decode at 1.7 ns, within the
  library's limit, where setup repair could not mend it (run 036).

A buffer or gate that is placed again leaves the region in which it stood
and joins the one in which it now stands. This keeps legalization from
pulling a gate's top buffer back into the region where it was first placed.

``make clock-report`` gives the arrival, skew and slew at every register and
SRAM clock pin by unit, one corner a session, and the distance of the
registers on port paths from the mean register arrival. The current figures
are in the run records.

8 Scan
======

Every flop is swapped for its scan twin after the floorplan, under its own
name. After the first global placement the flops are sorted by x into eight
strips of equal count (1,663 flops each in run 028). Each chain runs north through
the west half of its strip and back south through the east half, in rows of
20 um of alternating direction, so both ends lie near the south edge. A
buffer drives each scan_out port from the last flop.

scan_en drives every SCE pin and the rest of its loads through a tree of
sg13g2_buf_4 with a fanout of 8 at most (1,902 buffers in 4 levels for
13,305 sinks in run 028), built by splitting the sinks at the median of their wider
extent. The clock gates take scan_en, or a function of it that is high in
shift, on their test enable.

8.1 Release 1.1
---------------

The ECO of release 1.1 keeps the floorplan, the regions and every cell of
release 1.0 in place. Each new cell is placed at the mean of the pins that it
connects (a new flop at the mean of its loads), joins the region in which it
stands, and legal placement takes the nearest free sites with every start
cell locked, after the fill cells are taken out; the fill step puts them back
into the sites left. Most of the 834 cells of the change stand beside the tone
bank's presence map in the ingress region, and the count's way east passes
the south of the engine and lane 3. A new flop joins
the nearest leaf with room of the ungated clock tree within 500 um, and the
nearest scan_en leaf with room, or a new scan_en leaf buffer on that leaf's
parent. It is stitched into the chain of the nearest start flop, in front of
that flop, so the chains differ by up to 33 flops and the final floorplan
check of release 1.1 allows a spread of one more than the flops that the ECO
added. Utilization as placed rises from 62.8% to 63.1%.

9 Checks
========

``make check-floorplan`` holds the placed DEF and the flow settings to the
targets below, and fails on any miss. ``make check-floorplan-bad`` runs the
same check on a small faulty DEF and passes only when the check fails.

=================================  =============================================
Target                             Held as
=================================  =============================================
Outline                            die ratio 1.6 within 0.01, wider than high
Utilization                        core sized for 62%; 56% to 66% after placement,
                                   60% to 64% on the final layout
                                   (``make check-floorplan-final``)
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
