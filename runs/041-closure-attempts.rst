.. ============================================================================
.. 041-closure-attempts.rst  Flow levers tried at placement seeds 1 to 3
.. ============================================================================

==========================================
Run 041: Closure Attempts at Seeds 1 to 3
==========================================

1 Method
========

Each attempt changed the flow of release 1.3 at one or more of the causes
that run 040 measured, and was built from synthesis at placement seeds 1, 2
and 3 in folders of its own, with four to six threads. An attempt was judged
at global route and stopped where its global-route figures already showed
that it could not hold at all three seeds; the others ran their ten repair
rounds on the routed layout. No attempt changed the RTL. The figures are the
flow's own, setup at the slow corner in ns.

2 Attempts
==========

The attempts were these.

=======  ===================================================================
Name     Change
=======  ===================================================================
A        Placement and global-route estimates read from the kit's extraction
         rules (a command of the layout tool's own, in a hook), and the repair
         on global routes aiming 0.2 ns past zero in place of 1.2 ns.
A+B      A, and the sequencer's registers with the combinational cones in
         front of them (10,502 cells, 0.135 mm2: the microcode ROM, the select
         and hazard decode, scoreboard and issue) in an exclusive strip of
         218.8 x 1,100 um at the engine's west edge, the register file's box
         against it.
A+B+C    A+B, and the clock root buffer fixed on the first row above the
         SRAM keep-outs at the clk pin.
C+D+E    Release 1.3's flow with C, the report fix of run 040 (D) and three
         repair passes on global routes, each on the routes that the pass
         before left (E).
C+D+E+S  C+D+E with synthesis holding 0.3 ns of setup in hand (extra setup
         uncertainty in a synthesis-only SDC); 328 cells and 3,863 um2 more.
C2       Release 1.4's flow (commit 879b025) with the root fixed on the
         nearest place beside the clk pin on the first row above the
         keep-outs, outside every region (design review finding 50): for
         all three seeds (1259.04, 139.86) um, where legal placement had put
         seed 1's root in release 1.3.
=======  ===================================================================

The table gives the tree stage, the global route, the first and the last
repair round on the routed layout, and the tree stage's mean register
arrival on placement estimates.

=========  ====  ======  ======  =======  ===============  =========
Attempt    Seed  Tree    Global  Round 1  Last round       Mean, est
=========  ====  ======  ======  =======  ===============  =========
1.3        1     +0.261  -0.152  -0.912   10: +0.037       1.953
1.3        2     +0.136  -0.862  -1.770   10: -0.344       2.164
A          1     +0.088  -0.139  -0.351   2: -0.215 (1)    1.945
A          2     -0.395  -1.693  -1.872   10: -0.806       1.841
A          3     +0.252  -0.635  -0.995   9: -1.098 (2)    1.835
A+B        2     -0.002  -3.123  -2.556   2: -2.930 (2)    1.856
A+B+C      1     +0.029  -2.324  (3)                       1.835
A+B+C      2     -0.029  -0.235  (3)                       1.832
A+B+C      3     +0.068  -1.849  (3)                       1.833
C+D+E      1     -0.079  -0.682  -1.723   10: -0.422       1.945
C+D+E      2     -0.005  +0.159  -0.394   3: +0.155        1.944
C+D+E      3     +0.193  +0.032  -0.624   10: -0.062       1.922
C+D+E+S    1     +0.195  -0.135  -0.834   10: -0.226       1.948
C+D+E+S    2     +0.022  -0.904  -1.917   10: -0.877       1.947
C+D+E+S    3     +0.049  -0.826  -1.466   1 (2)            2.004
C2         1     +0.260  -0.783           10: -0.243       1.953
C2         2     +0.118  -0.233           10: -0.089       1.953
C2         3     +0.067  -0.450           10: -0.145       1.931
=========  ====  ======  ======  =======  ===============  =========

(1) Stopped: a round took ten minutes with another attempt beside it, and
seeds 2 and 3 had already failed. (2) Stopped, not converging. (3) Stopped
at global route: seeds 1 and 3 were far off.

3 Findings
==========

A. With the estimates read from the extraction rules, global route read
-0.835 ns on release 1.3's routed layout where extraction reads -0.912 ns,
against -0.186 ns with the platform's layer values. Seed 1's first round
came out 0.56 ns better than 1.3's, but seeds 2 and 3 did worse: on seed 2
the repair on global routes ended its passes at -0.62 ns on its own estimate
and read -1.69 ns once the changed nets were routed again, and four passes
on the same routes gave -1.69, -1.75, -1.39 and -1.53 ns.

B. The strip raised the global router's congestion from 19,141 to 28,924
(sum of the reported gcell overflow) on seed 2, most of it south of the
register file where the units now stood, and the load path from the word
register's lane field to the register file's write data and the lane queue
heads became the worst (-3.12 ns). Legal placement first failed on every
strip member while the engine's region covered the strip; the
engine's boxes then left it out. The strip is not kept.

C. With the root fixed, the tree stage's mean arrival no longer moved with
the seed: 1.835, 1.832 and 1.833 ns in A+B+C and 1.945, 1.944 and 1.922 ns in
C+D+E, against 1.953 and 2.164 ns for release 1.3's seeds 1 and 2. The fix
also moved seed 1's root 35 um east of where legal placement had put it in
1.3, onto an SRAM wrapper's strip, whose region the buffer then joined, and
seed 1 ended 0.46 ns short (design review finding 50).

E. Passes on global routes helped some builds and hurt others: seed 1 went
-0.839, -1.128, -0.682 ns, seed 2 -0.328, +0.128, +0.159 ns, and seed 3 stayed
at +0.032 ns while its later passes added 359 hold buffers.

C2. The root beside the pin and outside the wrapper strips put every seed's
tree-stage mean at 1.93 to 1.95 ns, and C2 alone was run to sign-off's
slack, clocks and electrical checks and goals on all three seeds (-j 2, own
output folders, flow's ECO round 1 not recorded):

====  ==========  =========  ==================  ==============================
Seed  Setup,      Hold,      Mean arrival,       Other misses
      slow        fast       slow / fast
====  ==========  =========  ==================  ==============================
1     -0.195 ns   +0.025 ns  1.755 / 0.767 ns    balance point (+77 / +45 ps)
2     -0.043 ns   +0.034 ns  1.696 / 0.730 ns    none
3     -0.098 ns   +0.047 ns  1.690 / 0.731 ns    a forward-stage register
                                                 0.528 ns from the mean
====  ==========  =========  ==================  ==============================

Seeds 2 and 3 met the balance point and came within 0.1 ns, but seed 1,
whose root stood where it had in release 1.3, lost 0.30 ns of setup and its
balance point: its tree stage ended 1 ps and 1 ps off release 1.3's in setup
and hold, and the layout then took another course.

S. Holding setup in hand at synthesis moved the builds as much as any other
change of the netlist would (seed 2 from +0.155 to -0.877 ns) and did not
make them agree.

4 Conclusion
============

Every attempt changed the layout of all three seeds, and every one left at
least one seed short; the root fix C2 came nearest, with seeds 2 and 3 within
0.1 ns and seed 1 0.195 ns short. The outcome of one build against another of the same
sources differs by 0.5 to 1 ns at global route and by 0.3 to 1.0 ns after
the routed repair, on every path class of the engine at once (run 040,
section 3), which is larger than any lever tried here gained. Release 1.4
therefore keeps release 1.3's flow, whose seed-1 layout signs off, with the
report fix of run 040; its builds at seeds 2 and 3 are recorded in run 042.
The RTL levers of the plan were not taken, because the review showed that
they leave the register-file and unit classes that limit seed 2 as they are
(design review finding 52).

5 Not Run
=========

Sign-off was run on the C2 builds alone; the others were judged by the
flow's own figures, since none held at all three seeds there. The flow's
first ECO round of the C2 builds was not recorded. The script changes of
the attempts were not kept in the repository; section 2 gives each, and the
report fix D is the flow's own from commit 588e877.
