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

The clock period is taken from ``+period_ns`` (6.451 ns by default). Inputs
change and outputs are sampled at the falling edge, so the bench reads settled
values in RTL and in netlists without delays alike. A transfer seen there takes
place at the next rising edge, and every latency is counted in rising edges.

Each run starts with rst_n held low for 16 cycles, the specification's
minimum, and every later reset has the same length. scan_en and scan_in are
held at 0, and scan_out is not checked, because scan insertion changes it.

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

The checks below apply in every run. The reset window of a reset whose first
low sample is at edge r lasts from r + 4 until the first edge at which rst_n is
high again, because rst_n passes through registers before it acts.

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
Reset                              tone_ready, fwd_valid and result_valid are low and not unknown in
                                   the reset window, and never unknown after it
Watchdog                           the run fails when no record, product or packet has moved for
                                   20,000 cycles
=================================  ==================================================================

LATENCY and GAP are the values of the specification (section 6) for the LANES
value that ``+lanes`` gives (4 by default). ``+latency=N`` and ``+gap=N``
replace them while the schedule is being changed.

No record is presented in the first four cycles of a reset, because the design
may still accept one there before its reset acts. From the fifth cycle on the
next record is presented and held, so that it waits in the first cycle after
the reset ends. It must not be accepted before tone_ready rises.

4 Runs
======

The bench has the runs below. Every run but stalls presents records at the
full rate (tone_valid high whenever a record is waiting) and holds
result_ready high.

===========================================  ==========  ============================================================
Plusargs                                     Case        Content
===========================================  ==========  ============================================================
``+test=smoke``                              smoke       two 4-path procedures
``+test=workload``                           workload    eight 4-path procedures back to back at the full record
                                                         rate, result_ready always high; prints the figures
``+test=config``                             config      every configuration field, two writes to one field,
                                                         records in mid procedure and between procedures, an end
                                                         record alone
``+test=gaps``                               gaps        missing and gated channels, a missing tone in the first
                                                         procedure after reset, channels above 71, a repeated tone
``+test=fewpaths``                           fewpaths    procedures of one to three paths in a bank that held four,
                                                         an end record with no tones
``+test=saturation``                         saturation  saturating and full-scale terms, rounding ties, full-scale
                                                         single paths with full-quality weights
``+test=stalls +seed=1``, ``+seed=2``        workload    random idle cycles on tone_valid and random stalls on
                                                         result_ready; the second packet is held until the third
                                                         has joined it in the queue and admission has been held off
``+test=reset``                              reset       resets after a packet has left, in mid procedure and in mid
                                                         processing, with result_ready high throughout, each followed
                                                         by a record presented from the first cycle
``+test=reset +seed=5``                      reset       the same with each reset moved by 0 to 255 cycles and
                                                         result_ready low from the reset marker to the end of the
                                                         reset, so that a finished packet waits in the queue when
                                                         the reset comes
===========================================  ==========  ============================================================

Runs from a random register and memory state are left to the gate-level
runs of sign-off, which start each run from random and all-ones states. In
the RTL the reset tree's registers are still random for the first two edges,
where the units' assertions would judge an unreset state.

The stalls run fails unless it has seen two packets wait in the queue together,
admission held off by the full queue with a record waiting, and packets moving
at two consecutive edges. The reset run fails unless its case holds a reset.
Any other ``+test=NAME`` runs case NAME at the full record rate.
``+case=NAME`` runs a run on another case, ``+lanes=N`` selects the schedule
and the latency limit of a design built with N lanes, and ``+verbose`` prints
the edge of every end record, packet, reopened admission and reset.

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
                                                        above 71; seeded reset run from random memory contents;
                                                        gate-level runs of sign-off from random memory contents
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
when it cannot run, and each is run once on a known bad input in CI so that
its failure is seen. The make targets are listed with them.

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
``flow-check``              after the last layout stage: unconstrained      ``flow-check-bad``: the forwarded
                            endpoints, constraints that match nothing,      products' output delays removed and a
                            placement, supplies, unrouted nets, router      delay on a port that does not exist
                            violations and slack, against signoff/pending
``check-floorplan``         outline, utilization, SRAM rows and             ``check-floorplan-bad``: the faulty
                            orientation, keep-outs, pin sides, layers,      floorplan in tests/cases
                            scan chains and their balance
``equivalence``             the final netlist equals the RTL with scan_en   ``equivalence-bad``: one NAND gate of
                            held at 0                                       the egress turned into a NOR
``check-floorplan-final``   the same on the final layout, with the          the final layout of run 016 (67.7%,
                            utilization as placed within 60% to 64%         run 024)
``check-views``             the hand-off views read back, their pins,       ``check-views-bad``: a pin on TopMetal2,
                            layers, ports, arcs and port timing             the fast model as the slow one; not in
                                                                            CI, since it needs the views
==========================  ==============================================  =========================================

The equivalence check does not cover shift mode, which the scan shift
simulation covers for the chains alone. Capture through the chains is not
simulated.

``make signoff`` builds the layout and views, runs the sign-off command
whole, and then ``check-floorplan-final``, ``scan-check``, ``xcheck`` and
``reset-check``. It passes only on SIGNOFF PASS with every own check passed.

8 Surviving Mutants
===================

The sign-off command's mutant run leaves three mutants alive (run 024). Each
was traced through the RTL, and each is equivalent at the ports under the
interface rules, so no test can tell it from the design. They are listed
below with the reason.

=====  =======================================  =========================================================
No.    Change                                   Why no port can see it
=====  =======================================  =========================================================
25     a unit's negative-digit term ignores     For the digit pattern 111 the magnitude is zero, and a
       bits 2j+1 and 2j (pde_arith_unit)        negative zero row (all ones plus the +1 of the constant
                                                row) adds the same 2**(25+2j) as a positive zero row.
101    an engine start slot copies the          proc_present changes only at an accepted end record.
       procedure's path mask in every cycle     The slot fires ENGINE_START (1,000) cycles after it is
       but the arming one (pde_ingress)         armed, and the next end record comes at least the
                                                admission gap (3,630 cycles or more) later, so the
                                                copy holds the same mask when it fires.
105    the queue head writes both banks, not    The other bank is either the bank of the procedure the
       only its own (pde_tone_bank)             lanes read, which the next procedure's tones reach only
                                                after the admission gap, when the lanes are done with
                                                it, or the bank just switched to, whose presence map
                                                is cleared, so the stray word is never marked present
                                                and is overwritten before it is marked.
=====  =======================================  =========================================================

These arguments rest on reading the RTL; no formal proof of equivalence was
run. A reset, which clears the presence maps and the slots, does not change
them.
