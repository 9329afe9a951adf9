.. ============================================================================
.. 026-metal-fill.rst  Metal fill stage and the kit's density rules
.. ============================================================================

===========================================
Run 026: Metal Fill and the Density Rules
===========================================

1 Run
=====

Without metal fill the kit's density rules failed on Metal1 to Metal5 and
TopMetal1 (run 025). The flow now fills the layout after the GDS merge: the
merge writes ``merged.gds``, and the fill stage (KLayout's Python module)
adds fill shapes to the top cell and writes ``final.gds``, which sign-off
and the hand-off views read. The stage ran on a copy of the final layout of
run 024 with 4 workers and took 294 s::

    fill: Metal1     1.00 um clear,  146769 tiles, drawn 30.47% + fill  6.45% = 36.92% of the die
    fill: Metal2     0.42 um clear,  126914 tiles, drawn 16.39% + fill 19.22% = 35.61% of the die
    fill: Metal3     0.42 um clear,   86867 tiles, drawn 22.25% + fill 14.69% = 36.94% of the die
    fill: Metal4     0.80 um clear,   57594 tiles, drawn 22.63% + fill 15.64% = 38.27% of the die
    fill: Metal5     0.60 um clear,   74892 tiles, drawn 20.46% + fill 18.45% = 38.90% of the die
    fill: TopMetal1  3.00 um clear,    8018 tiles, drawn 18.44% + fill 18.92% = 37.36% of the die

2 Fill
======

Tiles are rectangles on each layer's fill datatype (22, the kit's
``Metal1.filler`` to ``TopMetal1.filler``). On Metal1 to Metal5 they are 1
to 5 um wide and at least 0.42 um apart, and on TopMetal1 5 to 10 um wide and
3 um apart (layout rules, sections 5.18 and 5.23). The free room of each
layer is filled with the largest tiles first and then with narrower and
shorter ones, and each tile pattern finds its own origin in every piece of
room. TopMetal2 is the SoC's layer and gets no fill.

Fill keeps a set clearance from every drawn shape of its layer, pins
included, and from the die edge. The SRAMs draw Metal1 to Metal4, and their
timing holds for the macro as the kit drew it, so no fill is placed over them
on those layers; Metal5 and TopMetal1 are filled over them. The layout holds
no TRANS or metal no-fill marker, whose rules the script keeps all the same.

The clearance sets the coupling that fill adds to a wire and that extraction
does not see. By the kit's extraction patterns, a fill edge beside a
minimum-width Metal2 wire adds 0.022 fF/um at 0.42 um and 0.010 fF/um at
0.8 um. Each layer therefore takes the widest clearance at which it still
clears the 35% limit by more than a point. The clearances and the density
they gave are listed below.

==========  =========  ========  ==============================================
Layer       Clearance  Density   Reason
==========  =========  ========  ==============================================
Metal1      1.0 um     36.92%    no routing; 1 um from the cells' own metal
Metal2      0.42 um    35.61%    the kit's least (M2Fil.c), needed for 35%
Metal3      0.42 um    36.94%    the kit's least (M3Fil.c), needed for 35%
Metal4      0.8 um     38.27%    1.0 um gave 35.75%
Metal5      0.6 um     38.90%    0.8 um gave 33.47%
TopMetal1   3.0 um     37.36%    the kit's least (TM1Fil.c), 1.8 times the
                                 layer's wire spacing
==========  =========  ========  ==============================================

On Metal1, clearances of 0.6 and 0.8 um gave 43.33% and 40.13%.

3 Density
=========

The kit's density deck was run as in run 025, with 3 threads, on the layout
of run 024 before and after fill::

    run_drc.py --path=<gds> --topcell=pde --density_only --density_thr=3

It took 18 and 14 minutes. The global densities are given below.

==========  ========  ========  =============  ======================
Layer       Before    After     Limits         Rule after fill
==========  ========  ========  =============  ======================
Activ       35.79%    35.79%    35% to 55%     pass
GatPoly     20.79%    20.79%    15% or more    pass
Metal1      30.47%    36.92%    35% to 60%     pass (M1.j, M1.k)
Metal2      16.39%    35.61%    35% to 60%     pass (M2.j, M2.k)
Metal3      22.25%    36.94%    35% to 60%     pass (M3.j, M3.k)
Metal4      22.63%    38.27%    35% to 60%     pass (M4.j, M4.k)
Metal5      20.46%    38.90%    35% to 60%     pass (M5.j, M5.k)
TopMetal1   18.44%    37.36%    25% to 70%     pass (TM1.c, TM1.d)
TopMetal2    0.00%     0.00%    25% to 70%     TM2.c, the SoC's layer
==========  ========  ========  =============  ======================

Before fill, 60 windows of 800 um failed M2Fil.h to M5Fil.h. After fill no
window fails M1Fil.h to M5Fil.h or M1Fil.k to M5Fil.k, and the deck's only
marker is TopMetal2::

    Violated rules are : {'TM2.c'}

TopMetal2 is left to the SoC (Integration, section 4), so its density is met
at the top level.

4 DRC and LVS
=============

The filled GDS was held to the database and checked with the kit's main
deck by the sign-off command alone (``signoff run signoff/pde.toml --only
drc``, with its own output folder, 4 cores). It passed in 19 minutes::

    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 590 KLayout rules; markers in <out>/drc
    PASS  drc          3 of 3 items passed, 1118 s

Apart from the fill shapes, the filled GDS is the same as the merged one:
KLayout's layout comparison finds no difference once the six fill layers are
removed, and every fill shape lies in the top cell.

The kit's extra rules hold the fill's least width (M1Fil.a1 to M5Fil.a1,
TM1Fil.a), spacing (MxFil.b, TM1Fil.b) and distance to TRANS. With them
switched on in a copy of the configuration, as in run 029, the same check on
the whole filled GDS passed in 56 minutes with no marker::

    deck       pass  ran 862 KLayout rules; markers in <out>/drc
    PASS  drc          3 of 3 items passed, 3353 s

Before that, the kit's own script had run the main and extra rules on two
windows of the filled GDS and of the merged one. Window A (x = 1,050 to
1,450 um, y = 1,250 um to the north edge) holds the ends of two SRAMs and the
die edge, and window B (x = 1,000 to 1,300 um, y = 600 to 900 um) cell rows
of the core. Their markers are counted below.

======  ==============  ====================  ====================
Window  Inside          At the cut, filled    At the cut, merged
======  ==============  ====================  ====================
A       0               2,036                 1,948
B       0               1,789                 1,698
======  ==============  ====================  ====================

Every marker lies within 2 um of an edge where the window cuts shapes. The
markers beyond those found without fill (88 and 91) are fill tiles that the
cut leaves narrow, all of them M1Fil.a1 to M5Fil.a1 and TM1Fil.a.

LVS on the filled GDS was run the same way (``--only lvs``, 3 cores) and
passed in 16 minutes, so no fill tile joins two nets or touches a pin::

    shorts     pass  0 shorts
    top/pde    pass  compared 276913 instances, 131072 nets and 195 ports
    PASS  lvs          10 of 10 items passed, 975 s

5 Effect on timing
==================

Extraction reads the DEF, so the timing that sign-off judges does not see
the fill. The added capacitance was estimated on the filled GDS. For each
routing layer the length of wire beside fill within its clearance plus 1 um
was measured, together with the length under and over fill on the layers
next to it. Each length was weighted by the kit's extraction patterns: the
side capacitance at the clearance less that of a lone wire, and the
capacitance to a plane above or below. Fill is treated as grounded, which
overstates its effect because the tiles float. The estimate is given below.

==========  ============  ===========  ===========  ============
Layer       Beside fill   Under fill   Over fill    Added
==========  ============  ===========  ===========  ============
Metal2      33.8%         10.5%         4.1%        0.0097 fF/um
Metal3      23.3%         13.3%        15.3%        0.0091 fF/um
Metal4      17.6%         13.2%        11.6%        0.0052 fF/um
Metal5      19.6%         17.1%        15.5%        0.0066 fF/um
TopMetal1   12.1%          0%          17.3%        0.0086 fF/um
All         \-            \-            \-            0.0075 fF/um
==========  ============  ===========  ===========  ============

The lengths are shares of each layer's signal wire (one side), and the
flow's wire model gives about 0.17 fF/um, so fill adds an estimated 4% on
average and 6% on Metal2. A critical path with 1 mm of wire on Metal2 and
Metal3 gains about 10 fF, or 11 fF at the slow corner's 1.12 spread. Driven
in stages by cells of 1 to 2.2 kOhm (the slope of the slow library's delay
tables for x4 and x2 cells), with half of each 250 um segment's wire
resistance added, that is 13 to 29 ps. Fill therefore takes an estimated
0.03 ns at most of the +0.120 ns setup slack of run 024 at the slow corner.
Hold only gains. Clock nets see the same share, most of it common to launch
and capture.

6 Larger outline
================

The same stage was run on the final layout of run 028 (commit c251597, die
4.188 mm2), and took 361 s on 3 workers. The script's figures, which matched
the deck to the last digit on run 024, are given below. The deck itself was
not run on this layout.

==========  ========  ========  ========
Layer       Drawn     Fill      Total
==========  ========  ========  ========
Metal1      29.13%     7.27%    36.41%
Metal2      15.65%    22.01%    37.66%
Metal3      20.95%    17.85%    38.80%
Metal4      20.86%    18.66%    39.51%
Metal5      16.48%    30.18%    46.66%
TopMetal1   18.16%    19.68%    37.84%
==========  ========  ========  ========

7 Not run
=========

The fill was checked on the layout of run 024 alone. The stage ran through
``make gds`` with the merge taken as done, and the checks above read the GDS
that it wrote. The whole sign-off command was not run on it. The timing
effect is an estimate from pattern tables, not an extraction with fill.
