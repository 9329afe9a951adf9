.. ============================================================================
.. verification.rst  Top-level testbench and test plan
.. ============================================================================

============
Verification
============

1 Testbench
===========

The top-level testbench (module ``pde_tb``) holds the design once, as instance
``dut``, with its default parameters. It is written from the interface chapter
and the specification alone and reads nothing inside the design. Stimulus and
expected values come from the reference model's vectors in ``tests/cases``.
Every run checks the ports cycle by cycle and ends with ``BENCH PASS``, or
prints ``BENCH FAIL`` with the first mismatch (cycle, expected and seen value)
and stops on ``$error``.

The clock period is taken from ``+period_ns`` (6.451 ns by default; the
sign-off command passes design.json's 5.882 ns from release 1.3). Inputs
change and outputs are sampled at the falling edge, so the bench reads settled
values in RTL and in netlists without delays alike. A transfer seen there takes
place at the next rising edge, and every latency is counted in rising edges.

Each run starts with rst_n held low for 16 cycles, the specification's
minimum, and every later reset has the same length. scan_en and scan_in are
held at 0, and scan_out is not checked, because scan insertion changes it.
The design's own assertions are switched off for the first two edges of a
run, because the reset tree's registers may still hold their start values
there and the assertions would judge a state that no reset has reached.

2 Vectors
=========

Each case is three files, written by the model's vector generator. Every line
is one word in hexadecimal, and lines that begin with ``#`` are comments.

=============  ======  ==============================================================
File           Digits  Content
=============  ======  ==============================================================
NAME.rec       16      records in the order in which they are presented
NAME.res       16      one expected packet for each end record, in order
NAME.fwd       11      one expected forwarded product for each tone record, in order
=============  ======  ==============================================================

A line ``R N`` in NAME.rec is a reset: the bench waits until every earlier
record is accepted, waits N more cycles with tone_valid low, then holds rst_n
low for 16 cycles. The packets of procedures whose end record was accepted but
whose packet had not moved when the reset came are dropped from NAME.res, and
so are forwarded products still in flight. When it reads a case, the bench
checks that each product in NAME.fwd follows from its record by the phasor rule
of the specification (section 4), and that the counts of the three files agree.

3 Checks in Every Run
=====================

The checks below apply in every run. The reset windows follow the two levels
of the reset tree (specification, section 9.7). For a reset whose first low
sample of rst_n is at edge r and whose first high sample is at edge s, the
port window lasts from r + 1 to s and the unit window from r + 2 to s + 1.

=================================  ==================================================================
Check                              Rule
=================================  ==================================================================
Packets                            exactly one per surviving end record, in order, equal to NAME.res
Packet hold                        result_valid stays high and result_data is unchanged while
                                   result_ready is low
Result latency                     every packet is first presented at max(t + LATENCY, p), where t is
                                   its end record's edge and p the edge at which the previous packet
                                   moved; LATENCY is within the specification's latency limit
Forwarded products                 one per tone, in order, equal to NAME.fwd, with fwd_valid high in
                                   the cycle after edge t + 6 alone
End record                         tone_ready is low in the cycle after every accepted end record
Admission gap                      tone_ready stays low for GAP cycles after each end record, and is
                                   low whenever two procedures wait for their packets
Admission                          tone_ready is high in every other cycle, from 4 cycles after rst_n
                                   rises and from 8 cycles after a packet frees a place
Reset at the ports                 tone_ready and result_valid are low in the port window, so no record
                                   is accepted and result_ready has no effect there
Reset of the units                 fwd_valid is low in the unit window; a product due by edge r + 1
                                   must appear, and later ones are lost
Reset losses                       a procedure whose packet has not moved by edge r + 1 gives no packet
Unknown outputs                    tone_ready, fwd_valid and result_valid are never unknown from the
                                   first port window on
Watchdog                           the run fails when no record, product or packet has moved for
                                   20,000 cycles
=================================  ==================================================================

LATENCY and GAP are the values of the specification (section 6) for the LANES
value that ``+lanes`` gives (4 by default). ``+latency=N`` and ``+gap=N``
replace them while the schedule is being changed.

From edge r + 2 on the next record is presented and held, so that it waits
in the first cycle after the reset ends and is accepted at the first edge at
which tone_ready is high. The design may still accept a record at edges r
and r + 1, before its port registers are reset, and such a record belongs to
the procedure that the reset ends.

4 Runs
======

The bench has the runs below. Every run but stalls presents records at the
full rate (tone_valid high whenever a record is waiting) and holds
result_ready high.

===============================================  ==========  ============================================================
Plusargs                                         Case        Content
===============================================  ==========  ============================================================
``+test=smoke``                                  smoke       two 4-path procedures
``+test=workload``                               workload    eight 4-path procedures back to back at the full record
                                                             rate, result_ready always high; prints the figures
``+test=config``                                 config      every configuration field, two writes to one field,
                                                             records in mid procedure and between procedures, an end
                                                             record alone
``+test=gaps``                                   gaps        missing and gated channels, a missing tone in the first
                                                             procedure after reset, channels above 71, a repeated tone
``+test=fewpaths``                               fewpaths    procedures of one to three paths in a bank that held four,
                                                             an end record with no tones
``+test=saturation``                             saturation  saturating and full-scale terms, rounding ties, full-scale
                                                             single paths with full-quality weights
``+test=stalls +seed=1``, ``+seed=2``            workload    random idle cycles on tone_valid and random stalls on
                                                             result_ready; the second packet is held until the third
                                                             has joined it in the queue and admission has been held off
``+test=reset``                                  reset       resets after a packet has left, in mid procedure and in mid
                                                             processing, with result_ready high throughout, each followed
                                                             by a record presented from the first cycle
``+test=reset +seed=5 +verilator+rand+reset+2``  reset       the same from a random start state, with each reset moved
                                                             by 0 to 255 cycles and result_ready low from the reset
                                                             marker to the end of the reset, so that a finished packet
                                                             waits in the queue when the reset comes
``+test=reset_traffic``                          reset       resets in mid traffic: the reset in mid procedure falls
                                                             inside the procedure's record stream, a finished packet
                                                             waits with result_ready low when two of the others come,
                                                             and result_ready toggles during every reset
``+test=reset_start +verilator+rand+reset+2``    gaps        the gaps case after the first reset alone, from a random
                                                             start state of every register and SRAM word
===============================================  ==========  ============================================================

The runs with ``+verilator+rand+reset+2`` start from the simulator's random
two-state values in every register, memory word and SRAM word. The gate-level
runs of sign-off also start every run from random and all-ones states.

The stalls run fails unless it has seen two packets wait in the queue together,
admission held off by the full queue with a record waiting, and packets moving
at two consecutive edges. The reset run fails unless its case holds a reset.
The reset runs fail unless tone_valid and result_ready are high in the first
cycle after every reset. The reset_traffic run fails unless rst_n has fallen
right after a record was accepted, a reset has come with forwarded products in
flight and with a packet waiting, and result_ready has been high during a
reset. The reset_start run fails if fwd_data or result_data is 0 after the
first edge, which shows that the start state was not random.
Any other ``+test=NAME`` runs case NAME at the full record rate.
``+case=NAME`` runs a run on another case, ``+lanes=N`` selects the schedule
and the latency limit of a design built with N lanes, and ``+verbose`` prints
the edge of every end record, packet, reopened admission and reset.

The bench is also built with fewer lanes. ``make bench-lanes``, in CI, runs
the smoke and workload cases with LANES = 2 and 1, which give a result
latency of 5,488 and 9,948 cycles against limits of 6,700 and 11,100, with a
spread of 0. The lane unit test runs its cases with overlapped paths at
LANES = 2 and 1 in CI as well (``make unit``), and fails on a copy of the
lane without the pending search start (Path Lanes, section 8).

The workload run prints the figures below, which the sign-off limits bound.

==================================  =========================================================  =====
Figure                              Definition                                                 Limit
==================================  =========================================================  =====
result_latency                      largest number of edges from an end record's acceptance    4,500
                                    to the first presentation of its packet
result_latency_spread               largest minus smallest of the same                         0
forward_latency                     largest number of edges from a tone's acceptance to the    6
                                    edge after which fwd_valid shows its product
forward_latency_spread              largest minus smallest of the same                         0
==================================  =========================================================  =====

5 Design Review Cover
=====================

The findings of the design review are covered as listed below.

===  =================================================  ==============================================================
No.  Finding                                            Cover
===  =================================================  ==============================================================
1    An end record admitted while the lanes still       workload: result_latency at most 4,500 and spread 0; the
     work on the previous procedure waits for them,     end-record and admission-gap checks in every run
     so its packet is late
2    Products and configuration records stall behind    workload: forward_latency_spread 0; the forwarded-product
     the bank write                                     check in every run, where each first tone after a gap is
                                                        presented in the cycle that admission reopens; config:
                                                        records in mid procedure
3    Stale or uninitialized bank words and channels     fewpaths: fewer paths in a bank that held four; gaps: a
     above 71 are read as data                          missing tone in the first procedure after reset and channels
                                                        above 71; reset_start (the gaps case) and the seeded reset
                                                        run from random memory contents; gate-level runs of
                                                        sign-off from random memory contents
4    Large powers and the regression's determinant      saturation: full-scale single paths with full-quality
     wrap as 24-bit operands                            weights, bit-exact against the model
5    A registered result_ready moves a packet twice     stalls: random stalls, and two packets moving at consecutive
                                                        edges after a long hold; workload: result_ready always high;
                                                        the packet check in every run
6    The engine does not fit between the lane bands     not a testbench matter; covered by the first placement
7    Fewer lanes miss the scaled latency limit          workload built with LANES of 2 by the local run script
                                                        (``-l 2``) and run with ``+lanes=2``
8    Weight sums run before the weights reach the       workload: result_latency figure
     engine
===  =================================================  ==============================================================

6 Local Runs
============

``tests/run_bench.sh`` builds the bench with Verilator (``--binary --timing``,
four build jobs) against the kit's SRAM and cell models, and makes every run
that the design description lists, or those given on its command line. Each
run's log stays in the build folder. Option ``-l N`` builds a copy of the top
with LANES of N, because the bench itself may not override a parameter.

7 Own Checks
============

The checks below cover what the sign-off command does not. Each one fails
when it cannot run, and each has a known bad input on which it must fail, so
that its failure is seen. CI runs the bad inputs but for those that need the
views or the final layout, which ``make signoff`` runs, and the lockstep
check's, which runs by its own target. The make targets are listed with the
checks.

==========================  ==============================================  =========================================
Target                      Check                                           Bad input that must fail
==========================  ==============================================  =========================================
``xcheck``                  four-state simulation from an unknown state:    ``xcheck-bad``: the phasor unit's reset
                            no control output unknown after the minimum     forced off (fwd_valid unknown)
                            reset, tone_ready rises, one packet leaves
``reset-check``             no flop of the synthesized or final netlist     ``reset-check-bad``: five pins in
                            uses an asynchronous set or reset pin           tests/cases/reset_bad.v
``scan-check``              8 chains traced from scan_in to scan_out, an    ``scan-check-bad``: one flop's clock
                            alternating and a random pattern shifted        tied low
                            through each at 40 ns
``flow-check``              the last layout stage's database, against       ``flow-check-bad``: the forwarded
                            signoff/pending: unconstrained endpoints,       products' output delays removed, a
                            constraints that match nothing and setup and    delay on a port that does not exist,
                            hold slack in the functional and the shift      the shift clock at 2 ns, and one short
                            mode, placement, supplies, unrouted nets, and   drawn into the final layout
                            the router's rule check of that database        (tests/cases/router_defect.tcl)
``check-floorplan``         outline, utilization, SRAM rows and             ``check-floorplan-bad``: the faulty
                            orientation, keep-outs, pin sides, layers,      floorplan in tests/cases
                            scan chains and their balance
``equivalence``             the final netlist equals the RTL with scan_en   ``equivalence-bad``: one NAND gate of
                            held at 0                                       the egress turned into a NOR
``check-floorplan-final``   the same on the final layout, with the          the final layout of run 016 (67.7%,
                            utilization as placed within 60% to 64%         run 024)
``check-views``             the hand-off views read back, their pins,       ``check-views-bad``: a pin on TopMetal2,
                            layers, ports, arcs and port timing, and the    the fast model as the slow one, a slow
                            shift-mode models' scan arcs                    shift model without the arcs of scan_en
``clock-report-final``      the final layout's mean register arrival at     ``clock-report-final-bad``: a reference
                            slow and fast within 40 ps of release 1.1's     100 ps early
``lockstep``                the RTL against release 1.1's at every port     ``lockstep-bad``: fwd_data changed only
                            in every cycle (section 12.1)                   while fwd_valid is low
==========================  ==============================================  =========================================

The equivalence check does not cover shift mode, which the scan shift
simulation covers for the chains alone. Capture through the chains is not
simulated.

``make signoff`` builds the layout, its metal fill and the views, runs the
sign-off command whole, and then ``check-floorplan-final``, ``scan-check``,
``xcheck``, ``reset-check``, ``check-views``, ``check-views-bad``,
``clock-report-final`` and ``clock-report-final-bad``. It passes only on
SIGNOFF PASS with every own check passed.

8 Surviving Mutants
===================

The sign-off command's mutant run on the RTL with the clock gates of release
1.2 (commit fdfb0d3) catches 28 of the 30 mutants drawn over all modules and
15 of the 20 drawn in control logic, within its bars of 26 and 14. The draw
follows each expression's text, so a change elsewhere in a file can renumber
the mutants. They are therefore named below by their edit, and the number is
the one of that run. Each edit is kept as a patch in ``tests/mutants``, whose
header names the module that the equivalence tool compares and its reset, and
``make mutant-equivalence`` has the tool compare the patched RTL with a
netlist synthesized from the unpatched RTL of that module, from a reset of 16
cycles.

8.1 Survivors of Release 1.2
----------------------------

Four of the seven survivors (20, 95, 104 and 106) hold a clock gate open in
cycles in which the original gate is closed, and a fifth (109) changes a
gate's enable. Each register behind such a gate either loads under its own
condition, which is false at the added edges, or takes again the value that
it holds, or is read only under a valid bit that is low until its next load.
The table below gives the argument for each survivor, found by reading the
RTL. By these arguments no input sequence at the ports with scan_en at 0,
valid or not, shows any of them. For survivor 20 with scan_en at 1 the
argument was not checked.

=====  =======================================  =========================================================
No.    Edit                                     Why no port can see it
=====  =======================================  =========================================================
20     pde_fft, gate u_fft_gate of lane 3:      The control registers load only on rst, start or
       the test enable inverted, so the gate    active_q, and start (count 153 of the fill) falls in
       is open in every cycle with scan_en at   the wake window (count 128 onward). The stage
       0 and follows its enable with scan_en    registers outside active_q (first_q, negative_late_q
       at 1                                     and the product pipeline) are loaded again from the
                                                start before the first write of a pass reads them,
                                                and the SRAM requests are zero while the transform
                                                is idle.
30     pde_sequencer, line 189: the hold input  The microcode has no nested loop in any of its three
       of ``if (fetch)`` stuck at 0 for bit 3   images (LANES 1, 2 and 4), so loop_depth never reaches
       of loop_start[1], so a fetch-gate edge   2. loop_start[1] is then never written, and ENDLOOP
       without a fetch clears the bit           reads loop_start[0] alone.
95     pde_sequencer, line 252:                 The gate is closed only with early_valid and next_valid
       ``|early_valid`` stuck at 1 in           both zero. next_valid and result_mask then load the
       scoreboard_enable, so the gate is held   zeros that they hold. next_dst follows early_dst, and
       open                                     every use of it is ANDed with next_valid.
104    pde_lane_phase, line 59: ``active_q ||   The request registers load only on start, which
       wake`` stuck at 1 in phase_enable, so    a_released gives inside the wake window (counts 224
       the gate is open whenever the lane is    to 255 of pass 7), or under active_q. In the CORDIC the step counters
                                                run on while the valid bits stay low, and a feed clears
                                                them. The SRAM port and the phase and tag registers are
                                                read only under phase_valid.
106    pde_sequencer, line 168: ``~hazard``     The word and fetch registers load only on advance and
       stuck at 1 in word_enable, so the word,  fetch. The select registers load held_select at the
       fetch and select gates stay open         added edges, with next_valid at zero. The original gate
       through a scoreboard hazard              closes only after a cycle with next_valid at zero,
                                                because result_valid follows next_valid by one edge and
                                                keeps it open, so the stored selects are those decoded
                                                from the same word without a bypass.
108    pde_tone_bank, line 209:                 As in release 1.1 (below). The presence maps are still
       ``queue_bank[0] == b[0]`` stuck at 1     set by queue_bank, and a read hit still takes the SRAM
       in write_hit, so the queue head writes   before the stray write.
       its SRAM in both banks
109    pde_tone_bank, line 378: ``rst |         bank_switch and proc_start are the same bit of the end
       bank_switch`` inverted in count_enable,  pulse line (START and PHASOR_LATENCY are both 3), so the
       so the count gate is open in every       gate opens at every bank switch. In reset, count_changed
       cycle but one with rst or a lone bank    holds 1 from the first reset edge on, so every later
       switch                                   reset edge reaches the registers. The added edges load
                                                distinct_count and present_snapshot under their own
                                                conditions and missing_count from an unchanged shortfall.
=====  =======================================  =========================================================

Survivor 109 relies on a reset of at least two cycles, and the
specification's minimum is 16. After a reset of a single cycle the count
registers could keep their start values.

Survivors 20 and 104 are drawn in one lane, and their patches change every
lane, which is the stronger edit.

8.2 Verdicts of the Equivalence Tool
------------------------------------

The equivalence tool gave the results below, with two threads a job on
commit fdfb0d3 and the patches of that commit. None of the release 1.2
survivors is proved.

=====================  ===========  =========  ===========================================================
Patch (survivor)       Compared     Budget     Result
=====================  ===========  =========  ===========================================================
transform_gate_open    lane         600 s      not equivalent at SRAM A's address bit 5, 5,830 cycles into
(20)                                           the trace, with scan_en at 1 in the frame reported (501 s)
loop_start_cleared     sequencer    400 s      no answer: no relation between the registers found (388 s)
(30)
scoreboard_gate_open   sequencer    600 s      no answer: no relation between the registers found (541 s)
(95)
phase_gate_open        lane         600 s      no answer: registers differ in its runs but no port does
(104)                                          (505 s)
word_gate_open         engine       600 s      no answer: no relation between the registers found (542 s)
(106)
write_both_banks       not run      none       release 1.1's result stands (section 8.3)
(108)
count_gate_inverted    block        600 s      no answer: no relation between the registers found (606 s)
(109)
=====================  ===========  =========  ===========================================================

The jobs of the scoreboard, word and phase gates list the enable of the
changed gate cell among the points that differ, since the tool compares each
clock gate's input. The edit changes that input by construction, so these
jobs cannot end as equivalent even where the registers behind the gate agree
in every cycle. The loop mutant needs an invariant on loop_depth that rests
on the ROM contents, and the count mutant an invariant between the pulse
registers of two modules, which the tool's search does not find.

The transform job compares the lane with all of its inputs free. These
include proc_start while the lane is busy, which the lane's own assertion
rules out, and scan_en, which opens every other gate of the lane as well.
The trace was not replayed at the block's ports, so it neither confirms nor
refutes the argument of section 8.1.

Each patch was also run in the lockstep check against release 1.1
(``tests/lockstep/run_lockstep.sh -p`` with the patch), which compares every
port in every cycle over six runs with four, two and one lanes, resets in
mid-traffic and random start states, with scan_en at 0. A simulation proves
nothing, but a port that the edit reaches in those runs would differ there.
The results are listed below.

=====================  ===================================================
Patch                  Lockstep result (2,104,992 cycles, 408 procedures)
=====================  ===================================================
transform_gate_open    pass, no port differs (126 s with two threads)
loop_start_cleared     pass, no port differs (75 s)
scoreboard_gate_open   pass, no port differs (74 s)
phase_gate_open        pass, no port differs (69 s)
word_gate_open         pass, no port differs (69 s)
write_both_banks       pass, no port differs (74 s)
count_gate_inverted    pass, no port differs (78 s)
=====================  ===================================================

No proof was reached for any survivor of release 1.2. They remain survivors,
within the command's bars.

8.3 Survivors of Release 1.1
----------------------------

Release 1.1 listed two survivors. The bank mutant is drawn again as 108. The
slot mutant (a slot copies the procedure's path mask in every cycle but the
arming one) is no longer a one-bit mutant, because each slot's registers now
sit behind a gate that opens only in the arming cycle. Inverting the
condition there leaves the mask unloaded, so engine_present and the result
packets would carry a stale mask (found by reading, not run). The patch
``slot_present`` keeps the behaviour as two edits, with the mask moved to the
ungated clock. proc_present changes only at an accepted end record, the slot
fires ENGINE_START (1,000) cycles after it is armed, and the next end record
comes at least the admission gap (3,630 cycles or more) later, so the copy
holds the same mask when it fires.

For the bank mutant, the other bank is either the bank of the procedure that
the lanes read, which the next procedure's tones reach only after the
admission gap, when the lanes are done with it, or the bank just switched
to, whose presence map is cleared, so the stray word is never marked present
and is overwritten before it is marked.

The negative zero digit (pde_arith_unit: the term ``sum_window[2 * j + 1] &
sum_window[2 * j]`` stuck at 0 in ``digit_negative``) survived as mutant 25
in the run of run 024 and has not been drawn since. For the pattern 111 the
magnitude is zero, and a negative zero row (all ones plus the +1 of the
constant row) adds the same 2**(25+2j) as a positive zero row, so it too is
invisible at every port. Its patch still applies to the current RTL.

The results of release 1.1 for these patches are kept below. They were not
run again on commit fdfb0d3 except where the table of section 8.2 says so.

===================  ===========  =========  ===============================================================
Patch                Compared     Budget     Result
===================  ===========  =========  ===============================================================
slot_present         ingress      900 s      no answer: no relation between the registers found (580 s)
slot_present         block        1,200 s    no answer: no relation between the registers found (1,077 s)
write_both_banks     block        600 s      not equivalent at the SRAM pins: the write enable of the other
                                             bank's SRAM differs 46 cycles into the trace
negative_zero_digit  unit         900 s      no answer: no relation between the registers found (834 s)
===================  ===========  =========  ===============================================================

The bank mutant does change the SRAM pins, which the tool compares as the
ports of a black box, and its equivalence rests on the presence maps and on
SRAM contents that the tool does not model. In the arithmetic unit the
registered rows differ and only their sums agree. A reset, which clears the
presence maps and the slots, does not change these arguments.

9 Reset Cover
=============

The block has one clock and one reset, rst_n, so every reset is the whole
block's, and a reset alone and all resets together are the same case. No
transfer crosses between clocks, so the case of a reset in each cycle of such
a transfer does not arise. Every reset of every run holds rst_n low for
exactly the minimum of 16 cycles. The reset cases are covered by the runs
below.

==========================================  ===============================================================
Case                                        Runs
==========================================  ===============================================================
Reset in mid procedure, records streaming   reset_traffic: rst_n falls right after a record is accepted,
at the tone port                            records stay presented through the reset, and none is accepted
                                            in the port window
Forwarded products in flight                reset_traffic: the six tones accepted from edge r - 4 on give no
                                            product, earlier ones appear at t + 6; reset: the reset right
                                            after the last record of a procedure
Finished packet waiting, result_ready low   reset_traffic (two resets), reset +seed=5: result_valid falls
                                            at r + 1 and the packet never appears again
result_ready high during the reset          reset_traffic (toggling), reset (high throughout): no packet
                                            moves
Reset in mid processing                     reset and reset_traffic: 100 cycles after an end record (lanes
                                            filling) and 2,000 cycles after one (transform and engine)
Access in the first cycle after the reset   every reset of reset, reset +seed=5, reset_traffic and
                                            reset_start: a record is waiting and result_ready is high; the
                                            record is accepted at the first edge with tone_ready high (two
                                            edges after rst_n is sampled high in each of these runs) and
                                            processed bit-exact
Minimum length from a random start state    reset_start (13 procedures of the gaps case bit-exact after the
                                            first reset), reset +seed=5
Configuration and sequence after reset      reset: procedures after a reset carry sequence 0 and the reset
                                            configuration, bit-exact
Reset of one clock domain alone             one clock: the same as the block's reset
A reset in each cycle of a transfer         does not arise: no transfer crosses between clocks
between clocks
==========================================  ===============================================================

Each reset check was seen to fail on a copy of the RTL with one fault, listed
below. The bench before these checks passed the first fault.

=========================================================  ===========================================================
Fault                                                      First failure
=========================================================  ===========================================================
tone_ready and result_valid on the unit level of the       reset runs: port output high 1 cycle after rst_n was
reset tree                                                 sampled low
forward path without reset                                 reset runs: fwd_valid high 2 cycles after rst_n was
                                                           sampled low
admission gap counter loaded with 6 at reset               every run: tone_ready low 5 cycles after rst_n rose
start state of zeros (no ``+verilator+rand+reset+2``)      reset_start: the run does not start from a random state
=========================================================  ===========================================================

10 Netlist Points on Random Runs
================================

The sign-off command's netlist check compares the final netlist with the RTL
register by register. On the layout of run 024 it proved the next state of
11,980 of 12,405 registers and rested the other 425 on 64 random runs of
20,000 cycles, which found no difference. All 425 lie in the multipliers of
the four path lanes, as listed below (bits over all lanes).

==============================  =====  ===================================================
Register                        Bits   Holds
==============================  =====  ===================================================
u_fft.re_second_q               104    product of the transform's multiplier, real part
u_fft.im_second_q               104    product of the transform's multiplier, imaginary
                                       part
u_fft.multiplicand_re_q         39     multiplier operands, among them a difference
u_fft.multiplicand_im_q         38     scaled by a constant product (times 32,767)
u_fft.multiplier_re_q           36
u_fft.multiplier_im_q           36
u_fill.product_q                68     interpolation product of the grid fill
==============================  =====  ===================================================

Each of them is a product, or takes one in its next state, and synthesis
rebuilt the products as trees of its own, which the check's SAT sweep of 3,000
conflicts a point does not decide.

The equivalence tool proves the same final netlist equal to the RTL at all
108 outputs and at the 1,848 SRAM input pins, from a reset of 16 cycles with
scan_en at 0 (``make equivalence``, 116 s on the netlist of run 024, a
certificate that the tool's checker accepted, and none of its 77,292 goals
left open). That proof covers every effect of these registers that an output
or an SRAM can see, and CI repeats it on the last netlist of every flow run.
It is not a proof of each register. A run that pairs the registers one to one
stops because 445 registers of the RTL have no partner in the netlist, where
synthesis removed constant and unread ones, and the register-by-register
claim for the 425 points therefore still rests on the random runs.


11 Release 1.1
==============

Release 1.1 added the missing-tone count (the specification, sections 3.5
and 10.3) as patches to a copy of the sources. From release 1.2 the count is
in the sources themselves. Release 1.1's patches to the RTL, the model, the
bench and the unit tests were applied to them, and the vectors that the model
now writes are equal to the locked ones. The testbench and the vectors in
``tests/cases`` that this chapter describes are therefore the sources, not a
patched copy.

The bench keeps the twelve runs and every procedure of release 1.0.
The cases below gained procedures, so that every rule of the missing count
is met by at least one run. The expected count comes from the model.

==========================================  ===================================================
Rule                                        Case and procedure (count)
==========================================  ===================================================
A position written twice counts once        gaps 0, repeats back to back and far apart (17);
                                            workload 5, back to back (3); fewpaths 10 (255)
A gated channel fills its position          gaps 1 (2); config 6, every channel gated but two
                                            (2); config 8, every channel gated (0)
A channel above 71 fills nothing            gaps 1, channels 72, 100 and 127 (2); workload 5
A path with only channels above 71          gaps 4 (72)
All 288 positions                           smoke, workload 0 to 4 and 7, fewpaths 0 (0)
One tone on each of four paths              fewpaths 8 (284, read 255)
Saturation boundary                         fewpaths 10, 33 positions (255); fewpaths 11, 32
                                            (255); fewpaths 13, 34 (254); fewpaths 12 (213)
No tone                                     fewpaths 4 and 9, config 5 (0)
Back to back across the bank switch         workload 4 to 7 at the shortest period; fewpaths 8
                                            and 9, an end record alone right after the gap
Reset in mid-procedure                      reset 1, whose lost procedure wrote three of the
                                            positions that the next one misses (4)
Reset before engine_start                   reset run, 40 cycles after an end record, before
                                            its engine_start (2)
Order against the end record                fewpaths 7, the only tone of path 3 in the cycle
                                            before the end record (71)
Configuration and reserved records          fewpaths 10, a reserved record with a tone's body
==========================================  ===================================================

The model's own test checks the count against a direct computation, and fails
with the saturation removed. The front unit bench expects the count in bits
7:0, and adds a procedure with one tone on each path, an end record alone and
one with 34 positions and a repeat. RTL copies with repeats counted twice,
without the saturation, with the clamp at 254, with the count read when the
packet is assembled, or with the counts never reset each failed runs of the
bench.

Coverage and mutants run on the RTL through the sign-off configuration
(``signoff/pde.toml``), in CI and in ``make signoff``. The surviving mutants
are those of section 8. The final netlist is proved equal to the RTL by the
equivalence tool (``make equivalence``, in CI), and by the sign-off command's
equivalence against the RTL's synthesis.

12 Clock Gating
===============

The clock gates of release 1.2 (the specification, section 11) must leave
every port as it was in release 1.1 in every cycle, valid or not. The bench
checks the ports only where the vectors define them, so the gates are
covered by the checks of this section as well.

12.1 Lockstep Check
-------------------

``make lockstep`` simulates the RTL and release 1.1's RTL side by side on the
same inputs. Release 1.1 is read from the repository's history (rtl/ at
commit 06739f0), with every module and package renamed to r11_*, so that the
two designs share no name, and the check fails if that commit is missing.
At every falling edge after the first reset it compares tone_ready,
fwd_valid, fwd_data, result_valid, result_data and scan_out. It stops at the
first difference and reports its cycle, port, both values and the inputs. In runs
from a random start state result_data is compared from the first packet on.

The stimulus is every tone record of ``tests/cases``, starting at a file
that the seed picks, with the cases' own reset markers. Traffic changes in
stretches of 50 to 6,000 cycles, with random drops of tone_valid and random
stalls on result_ready. Resets also come at random in mid-traffic. A quarter
of them last the minimum of 16 cycles, most up to 40 and a few up to 600,
and half of them wait for a procedure whose records are still arriving.
scan_en is held at 0. The runs are given below.

===  =====  ==============  ===========  =====================
Run  LANES  Idle tone_data  Start state  Cycles between resets
===  =====  ==============  ===========  =====================
1    4      held            zero         5,000 to 40,000
2    4      random          zero         2,500 to 20,000
3    4      held            random       7,500 to 60,000
4    4      random          random       3,750 to 30,000
5    2      random          random       5,000 to 40,000
6    1      held            random       7,500 to 60,000
===  =====  ==============  ===========  =====================

Together the six runs compare 2,104,992 cycles and 408 procedures, and the
check takes 93 to 102 s. A run passes only with its own pass line and a
clean exit, so a crash or a time-out fails it. ``make lockstep-bad``
applies a patch that inverts fwd_data while fwd_valid is low to a copy of
the RTL, and passes only when the check reports a difference on fwd_data,
which no valid bit qualifies there. Neither target is in CI.

12.2 Engine Hold Check
----------------------

The engine unit bench binds a hold check (``tests/unit/engine``) to every
gated register group of the engine. At every edge
after the first reset it compares each group with the value that the group
would have loaded on the ungated clock. A group that every later use reads
only behind a valid (the unit stages and next_dst) keeps a shadow copy that
loads at every edge, and each use must see the shadow's value. Every other
group must not change while its gate is closed. The bench fails on an error
or on a gate without a report, and ``--hold-table`` prints the open and
closed cycles of each gate for each procedure of the ROM program.

The check runs in the arithmetic unit bench, on random engine programs and on
the ROM program at LANES 4, 2 and 1, in CI (``make unit``). It reports no
error on any gate, and it was seen to fail on three wrong enables.

12.3 Egress Slot Assertion
--------------------------

The egress slot gate opens on rst or emit_valid alone, so emit_slot and
emit_word must not change at any other edge. The assertion slot_word_held in
the egress holds that rule wherever a simulation evaluates assertions, the
front unit bench among them (``make unit``, in CI).

12.4 Cover
----------

The gating is covered as listed below.

=================================  ==========================================  ================
Check                              Covers                                      Result
=================================  ==========================================  ================
Bench, twelve runs                 every port against the vectors, on the      pass
                                   gated RTL
Smoke and workload, LANES 2 and 1  the gates at the smaller lane counts        pass (5,488 and
                                                                               9,948 cycles)
Lockstep (section 12.1)            every port against release 1.1 in every     pass
                                   cycle, valid or not, at LANES 4, 2 and 1
Engine hold check (section 12.2)   every engine gate against its ungated load  pass, 0 errors
slot_word_held (section 12.3)      the egress slot gate's condition            pass, front unit
                                                                               bench
xcheck                             no control output unknown after reset,      pass
                                   from an unknown state of the gated RTL
Coverage and mutants               lines and branches of the gated RTL, and    99.2%, 98.0%;
                                   mutants over all modules and in control     28 of 30, 15 of
                                   logic (section 8)                           20 (run 037)
Equivalence tool                   the final netlist against the RTL, with     equivalent
                                   each gate's enable proved as a compare
                                   point of its own
=================================  ==========================================  ================

A comparison of a lane alone against release 1.1's lane was run outside the
repository only, and no target repeats it. The lanes' gates are therefore
compared with release 1.1 at the block's ports alone, by the lockstep check,
and the lane unit test checks the gated lane against the model.

13 Speed Grade
==============

Release 1.3 keeps release 1.2's RTL, so its function is verified as in
section 12, with the bench and the power check at the new period: the
sign-off command takes the period from design.json (5.882 ns). Run 039 gave
the same figures as release 1.2 in every functional check: the twelve bench
runs, 99.2% of lines and 98.0% of branches, 28 of 30 mutants over all modules
and 15 of 20 in control logic, with the same seven survivors as section 8.1
(the draw is the same, since the RTL is), and the final netlist equivalent to
the RTL.

Two own checks are new. ``make fill-check`` measures the metal fill's
coupling on the filled GDS (``scripts/fill_coupling.py``) and fails where
sign-off's setup slack does not cover its estimated delay; ``make
fill-check-bad`` passes only when the check fails on a report with 10 ps of
slack. ``make port-slack`` writes the port table of the integration chapter
from sign-off's timing lists and fails when a port group has no timed path.
``make signoff`` runs all three.

The goals of the sign-off configuration hold the period, the setup margin,
the power and its split, and the mean register arrival at slow and at fast
within 40 ps of release 1.1's, so the sign-off command itself fails on a
missed balance point, besides the own clock report (section 7).

14 Build Stability
==================

Release 1.4 keeps release 1.3's RTL, and its layout at placement seed 1 is
release 1.3's, so its function is verified as in section 13 by the same
bench runs, coverage, mutants and equivalence in make signoff (run 042).

``make density`` is new. It runs the kit's density deck on the filled GDS and
reads the deck's log line by line: it fails on any broken rule but TM2.c
(TopMetal2, the SoC's layer), on Activ under 35.5%, on a line of the report
that it cannot read, on a missing layer figure and on a report without a
verdict. ``make density-bad`` passes only when the check fails on the GDS
before fill, for its Activ and its metal rules. ``make signoff`` runs
``density``; ``density-bad`` was run once (run 042, section 4).

``make path-classes`` lists a stage's late endpoints by path class (section
13.2 of the specification) and is a report, not a check.

The closure across builds is judged by the sign-off command's slack, clocks
and electrical checks and its goals, run on each build at placement seeds 2
and 3 with an output folder of its own, and by the own clock-balance check
on each.
