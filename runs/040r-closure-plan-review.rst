.. ============================================================================
.. 040r-closure-plan-review.rst  Review of the release 1.4 closure plan
.. ============================================================================

=========================================
Run 040r: Review of the Closure Plan
=========================================

1 Review
========

The plan for release 1.4 was written from run 040 and the first attempts of
run 041: the clock root fixed above the SRAM keep-out at the clk pin (C), the
report fix (D), repair passes on global routes with a staged aim (E), and, if
these did not hold at seeds 1 to 3, RTL inside the same cycle count (the
microcode ROM emitting each word's register and write masks, and predecoded
source fields). It was reviewed apart from the work that wrote it, against
the requirements, the specification, runs 038 and 039, the flow scripts of
release 1.3 and of the attempt C+D+E, the sequencer, decode, register-file
and ROM RTL, the microcode generator, and the attempt builds' logs, reports
and DEFs, by reading alone. The review worked these cases: the fixed root
through every later stage, the reports before each save, the passes' margins
and hold, the area against the 64% ceiling, the balance point at both
corners, and, for the RTL options, a decode across a stall, a hazard, a loop
back edge and a WAIT, a retire in the decode cycle, a bypass in its capture
cycle, registers under scan and reset, the gate enables at 5.882 ns,
equivalence, and LANES 1 and 2.

2 Findings
==========

Fifteen faults were shown with a failing case. They are findings 43 to 57 of
the design review, with their cover.

===  ========  ==============================================  =======================
No.  Severity  Fault                                           Outcome
===  ========  ==============================================  =======================
43   high      with C, seed 1 is no longer 1.3's layout and    C not taken
               ends -0.422 ns
44   high      the routed repair still closes 0.55 to 1.04 ns  listed (repair_trim)
45   medium    passes without a stop or keep-best rule         E not taken
46   medium    a staged aim of 0.4 ns stays beyond 4%          not taken
47   high      no area left for an RTL lever in C+D+E          no RTL lever
48   medium    hold repaired in every pass is lost             E not taken
49   medium    balance point of C shown on estimates only      C not taken
50   medium    the fixed root joins an SRAM wrapper's region   C not taken; C2 built
                                                               (run 041), not taken
51   medium    reports before saves in eco and finish; SDC     saves moved; SDC read
               read before wires in the later stages           listed as a weakness
52   high      the RTL options leave the classes that limit    no RTL lever
               seed 2 as they are
53   medium    the ROM widens on a class that already misses   not taken
54   low       mask registers hold only under an invariant     not taken
55   low       the Activ item named no change                  Activ and GatPoly fill
56   low       SRAM clock leaves stand 221 to 342 um from the  listed as a weakness
               SRAM's clock pin
57   low       run records cited before they existed           records written
===  ========  ==============================================  =======================

3 Outcome
=========

The review showed that neither the flow levers under test nor the RTL
options gave a closure that holds at seeds 1 to 3 without losing release
1.3's seed-1 layout, and that the RTL options do not reach the classes that
limit seed 2. Release 1.4 therefore keeps release 1.3's layout flow with the
report fix, and lists the miss (run 041, section 4, and run 042).
