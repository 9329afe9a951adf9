.. ============================================================================
.. 038r-speed-plan-review.rst  Review of the 170 MHz speed plan
.. ============================================================================

====================================
Run 038r: Review of the Speed Plan
====================================

1 Review
========

The first draft of the specification's section 12 planned the 170 MHz grade
on three levers: the floorplan fix of the last forward stage, a balance step
in the clock tree stage, and no RTL change before the balance had been
measured on a routed layout. It was reviewed apart from the work that wrote
it, against the requirements, the specification (sections 5, 6, 9, 11 and
12), the floorplan, integration and interface chapters, the constraints, the
tree and floorplan scripts, the sequencer, forward and SRAM wrapper RTL, the
kit's Liberty files and the flow's reports of runs 038, 038a and 038b, by
reading alone. The review worked these cases: the sequencer's
hazard across a stall, a loop back edge and a same-cycle retire, a bypass in
its capture cycle, an added stage at LANES 1 and 2, gate enables at
5.882 ns, the SRAMs' read at slow and input hold at fast with a moved early
clock, every port at 170 MHz, the balance point at both corners, scan shift
and reset.

2 Findings
==========

Seven faults were shown with a failing case. They are findings 31 to 37 of
the design review, with their cover.

===  ========  ==============================================  =======================
No.  Severity  Fault                                           Outcome
===  ========  ==============================================  =======================
31   high      the balance step is open loop, and rebuilding   step dropped; tree of
               the tree moves every group (mean +68 ps)        release 1.2 kept
32   high      no lever reaches the sequencer paths, which     repair rounds on the
               stay inside the step's dead band                routed layout (038c)
33   medium    scan chain ends counted as port registers       step dropped
34   medium    SRAM lead bound reversed; write-queue hold is   specification 12.4
               0.04 ns, not 0.10 ns                            corrected
35   low       port groups can stay after the mean             step dropped
36   low       a move above the top deepens the whole tree     step dropped
37   low       2.2 mm should read 2.5 mm                       specification 12.3
===  ========  ==============================================  =======================

3 Cases That Held
=================

The plan changes no RTL and adds no stage, so the sequencer, bypass and lane
cases do not apply. Gate enables keep about 4 ns of their budget. The SRAM
read needs about 0.17 ns of lead at slow, against about 0.6 ns given. Every
port passes at 170 MHz, scan_out in functional mode with the least margin.
The input hold at fast of tone_data and scan_in is not moved. Scan shift and
reset are unchanged.
