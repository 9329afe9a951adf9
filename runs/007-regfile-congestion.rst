.. ============================================================================
.. 007-regfile-congestion.rst  Register file congestion: cause and region re-plan
.. ============================================================================

============================================
Run 007: Register File and Engine Congestion
============================================

1 Run
=====

The runs below start from the placement and clock tree of run 006 (109,773
cells) and end at global route, each judged by the router's overflow and by
setup slack on global routes at the slow corner before repair. Runs 007a to
007g use that netlist, and run 007h the RTL of this session (109,930 cells).
All global routes use the flow's layer adjustments (Metal2 0.65, Metal3
0.50, Metal4, Metal5 and TopMetal1 0.15).

2 Cause
=======

The router's congestion report, read against the placed DEF, puts the
overflow over the register file's box and the engine around it, on every
layer:

::

    Metal2   87.32%   Metal3   81.53%   Metal4   67.39%   Metal5   63.44%
    30% of the die asks for more than detailed routing can fill, up to 185% near (777.6, 561.6) um

The route guides, counted per gcell, give the demand in the register file's
box as a share of the raw tracks (before any adjustment):

==========  ======  ======  ======  ======
Area        Metal2  Metal3  Metal4  Metal5
==========  ======  ======  ======  ======
Die         32%     47%     57%     51%
Regfile     87%     105%    115%    96%
Engine      70%     96%     105%    92%
==========  ======  ======  ======  ======

A fifth of all wire lies in the register file's 9% of the die. Sorted by the
register that starts each net (through repair buffers), the read selects take
1.11 m and the read multiplexer's own nets 0.54 m, while the storage nets
take only 0.26 m. The placer had clustered each select's 24 loads loosely
and let the 31-input one-hot trees spread over the whole box, so every select
and every tree ran across it. A lower density or padding alone cannot cure
this, since the select and tree wires grow with the box: doubling its area
would leave the demand at about 70% of the raw tracks, above what the
adjusted Metal2 and Metal3 can carry.

3 Fix
=====

The read multiplexer is placed by its own structure. Synthesis builds every
port's 31-input tree over the same four register groups (for example
registers 10 to 17, and 1, 2, 3, 18, 19, 20, 31), which the floorplan finds
from the netlist as the most frequent disjoint register sets of the
single-bit read cells. Each group gets a band of the register file's box
with its storage, write cells, read selects and subtrees; the cells that
join groups (tree tops, write decode) take a middle band. A select then runs
inside one band, and each tree leaves its band once. The placer keeps the
operand registers along the box's north and south edges by itself, so they
need no region.

A first attempt in bit columns (one column a bit, selects in a middle
column) made it worse: the placer did not line up the registers across the
columns, and the selects grew to 2.8 m.

The rest of the fix, each part judged at global route:

* Lanes 1 and 3 take the east end of the band and lanes 0 and 2 the stretch
  west of them, each half the band's height, with a 30 um channel on the
  centre line for the forward stages. The lanes lose their strips beside the
  engine, and the engine takes the band's full height.
* The register file's bands are sized at 45% density, and its cells keep one
  empty site on each side (set_placement_padding).
* The microcode ROM (the fan-in of the fetched word, 5,100 cells and
  0.044 mm2) had come out at about 80% in the engine's south-west corner and
  left run 009's router violations there. Its cells get the same padding.
* Global placement is routability-driven, and signals may use TopMetal1.
* The clock tree of run 008 replaces the tree builder's, whose skew had
  cost about 2,300 hold buffers, most of them around the engine.
* The lanes' regions go from 62% to 66% density, so that the engine comes
  down from 68% to 62%.

4 Results
=========

The runs are compared below. Overflow is the router's count of tracks over
the adjusted capacity; the share of the die is that over what detailed
routing can fill.

=====  ==================================================  ========  =====  =====  =========
Run    Change                                              Overflow  Share  Peak   WNS (ns)
=====  ==================================================  ========  =====  =====  =========
006    previous floorplan and tree                         195,514   30%    185%   -4.13
007a   bit columns (placement, ideal clock)                336,960   43%    445%   -3.86
007b   register groups in bands (placement, ideal clock)   35,356    9.3%   161%   -2.91
007c   007b with the clock tree of run 008                 37,484    9.7%   160%   -2.53
007d   007c with TopMetal1                                 29,234    7.8%   147%   -2.44
007e   007d with routability-driven placement              31,685    8.1%   147%   -2.49
007f   007e with padding and bands at 45%                  20,815    3.9%   148%   -1.47
007g   007f with lanes at 66%                              28,609    5.6%   137%   -1.89
007h   007g with the ROM padded (RTL of this session)      22,430    <5%    <136%  -0.59
=====  ==================================================  ========  =====  =====  =========

Run 007h's WNS is after repair on global routes (TNS -3.66 ns, hold
+0.095 ns), and its router printed no warning that detailed routing might
not close. Runs 007f and 007g differ by placement noise as much as by the
lanes' density; the ROM padding was what removed the one hot spot left.
Lower layer adjustments (Metal2 0.50, Metal3 0.40) on 007d cut the overflow
to 21,273 tracks but raised the share over detailed capacity to 10.8%, so the
flow keeps its adjustments.

5 Open
======

Overflow is not zero at global route. What remains is spread at 100% to
130% over the register file's bands and the mouths of the bank SRAM channels
at the west edge, and is left to detailed routing (run 009).
