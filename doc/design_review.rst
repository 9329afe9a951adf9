.. ============================================================================
.. design_review.rst  Review findings and their cover
.. ============================================================================

=============
Design Review
=============

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later on the same basis. The
changes after freeze (specification, section 10.1) were reviewed the same
way before their RTL was committed, findings 14 to 16. The functional change
of release 1.1 (specification, section 3.5) was reviewed against the
requirements and the released RTL before its patch was written, findings 21
to 24. The clock gating of release 1.2 (specification, section 11) was
reviewed against the requirements, the specification and the gating plan
before the RTL was changed, findings 25 to 30. The speed grade of release 1.3
(specification, section 12) was reviewed against the requirements, the
specification, the floorplan and integration chapters, the constraints, the
tree and floorplan scripts and the flow's reports of runs 038 to 038b,
findings 31 to 37; its plan changed no RTL. The targets of release 1.4
(a closure that holds across builds) were reviewed in draft before they were
set, findings 38 to 42, and its plan against the requirements, the specification,
the run records, the flow scripts and the attempt builds, findings 43 to 57;
no RTL was changed. The targets of release 1.5 (the production build at 155
MHz) were reviewed in draft, findings 58 to 62, and its plan against the
requirements, the specification's sections 11 to 13, runs 040 to 042, the
flow scripts and the baseline builds, findings 63 to 68; no RTL was changed. Each
finding below was shown with a failing case. The table gives the case, its
severity, the fix taken in the specification, and the test or run that covers
it. The tests are described in the verification chapter.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - Back-to-back procedures at the full record rate: a registered
       tone_ready admits the next procedure's end record while the lanes still
       hold the previous one, so its result comes far later than 4,500 cycles.
     - high
     - tone_ready stays low for a fixed admission gap after each end record,
       long enough that the lanes are free when the next end record can come
       (specification 5.3 and 6).
     - workload run: result_latency at most 4,500 and result_latency_spread 0
   * - 2
     - A tone accepted right after an end record finds no free bank and waits
       in a skid buffer, so its forwarded product leaves late; a configuration
       record that waits for the engine delays the tones behind it.
     - high
     - The phasor unit and the forward path take every accepted record and
       never stall; only the bank write waits, in a two-entry queue.
       Configuration records always go into pending registers.
     - workload run: forward_latency_spread 0; config run with a record in
       mid-procedure
   * - 3
     - Stale words of an earlier procedure in the same bank, uninitialized
       SRAM after reset, and a channel above 71 overwriting another path's
       word are read as data.
     - high
     - 288-bit presence map per bank, cleared at each bank switch and by
       reset; unmarked words count as gated with weight zero; channels above
       71 are not written.
     - fewpaths run (2-path procedure in the bank of a 4-path one), gaps run
       (missing tone after reset, channel above 71), gate-level runs from
       random memory contents
   * - 4
     - Full-scale single-path products give a peak power above 2**23, and a
       full-weight regression gives a determinant above 24 bits, so operands
       wrap.
     - high
     - One shared normalizing shift for the three search values; the
       fixed-point plan scales every step and keeps wide sums in two words;
       the model checks every operand against 24 bits.
     - saturation run with the model's operand check on; model distance
       compared with a floating-point estimate
   * - 5
     - With result_ready held for two edges the packet transfers at the first
       edge but is presented again at the second.
     - high
     - result_ready pops the queue and enables the output register in the
       same cycle.
     - stalls run: one packet per procedure with ready held high and with
       random stalls
   * - 6
     - The engine does not fit in a strip between the lane bands at 62%.
     - high
     - The engine takes the west half of the centre; the lanes take the four
       quadrants east of it; region sizes are derived from the first
       synthesis (floorplan chapter).
     - first full-size placement: density per region and global-route
       overflow
   * - 7
     - With fewer lanes the plan scaled fill and search as well as the
       transform and missed the scaled limit.
     - medium
     - With fewer lanes the next path's fill overlaps the last path's search,
       and the engine works on finished paths during later transforms.
     - the schedule for LANES of 1, 2 and 4 in the lane and engine chapters
   * - 8
     - The weight sums were scheduled before the weights reached the engine.
     - medium
     - The lane holds each path's weights and streams them to the engine as
       soon as the fill is done.
     - microcode schedule against the budget; workload result_latency
   * - 9
     - Decoding the end record after the input register lets a second end
       record in at the next edge; the bank switches twice and the procedure
       just closed is read from a cleared bank.
     - high
     - tone_ready's next value is decoded from tone_valid and tone_data at the
       pins, so it is low in the cycle after any accepted end record.
     - every run checks tone_ready after each end record; fewpaths run holds
       an end record right after another
   * - 10
     - Control registers reset asynchronously through a scanned reset tree are
       cleared by shifted data when scan_en falls for capture.
     - high
     - The reset acts synchronously on every control register; no register
       uses an asynchronous reset pin, and clock gates are held open in reset.
     - netlist check for asynchronous reset pins; reset run
   * - 11
     - A configuration record sent during a procedure is copied by stages that
       start only after the end record, so the open procedure uses it.
     - medium
     - One snapshot is taken at the procedure's first tone (or its end record
       when no tone came) and travels with the procedure.
     - config run with a record between a procedure's tones
   * - 12
     - The next procedure's weights reach the engine while it still runs the
       previous program, and the engine cannot store them.
     - high
     - The lane keeps its path's weights for the whole procedure and sends
       them again with each phase; the engine takes stream words on its own
       schedule.
     - workload run at the shortest procedure period: result_latency_spread 0
   * - 13
     - With result_ready held low the two-entry queue overflows, because a
       fixed gap alone keeps admitting procedures.
     - high
     - After the gap, tone_ready stays low until at most one procedure holds a
       place in the result path, so the queue always has room.
     - stalls run with result_ready held low over several procedures
   * - 14
     - The retiming of the engine for the larger core (Arithmetic Engine,
       sections 3 and 5) first formed each bypass select as a lookup in a
       31-bit result mask. Each issue decoder then grew from 18,136 to
       25,182 um2, and with the new registers the engine gained about 4% of
       the cell area, which the outline has to carry.
     - medium
     - The masks only clear the pending bits. The bypass compares read local
       copies of each unit's stage-3 valid bit and destination, 18 registers,
       with the 5-bit compares as before.
     - synthesis area report; final floorplan check (utilization as placed)
   * - 15
     - The engine chapter stated that the old stage 2 did not fit the clock
       on the full-size layout without naming a run, although the current
       layout meets it and only the larger core of run 023a missed it.
     - low
     - The chapter names run 023a and its figure.
     - run record of the first layout with the retimed engine
   * - 16
     - A result mask that includes register 0 bypasses a unit result written
       to register 0 into any operand that names register 0 five cycles
       later, which must read zero.
     - low
     - The masks and the hazard mask cover registers 1 to 31, as section 5
       of the engine chapter states; register 0's lookup is tied to zero.
     - engine unit test with random programs (fails 43 of 120 runs on the
       variant with register 0 in the mask)
   * - 17
     - With fewer lanes no planned test reached the logic that protects
       overlapped paths. The lane unit cases took words at 100, 60 or 15 %,
       so the search words of a path were in the FIFO long before the next
       transform ended, and the block bench's program never waits. A lane
       without the pending search start, whose next scan overwrites the
       search words still waiting, passed every test.
     - medium
     - Lane unit cases with LANES of 2 and 1 hold stream_ready low from the
       weights of path 0 across the next transform and into the next fill,
       reset inside the pending wait, and take words at 2 and 5 %. The covers
       pending_start_taken, a reset during the wait, and fill_over_waiting
       must be hit (Path Lanes, section 8.8).
     - lane unit test with LANES of 1 and 2: fails 5 cases with LANES 1 and 3
       checks with LANES 2 on a copy without the pending start, and every case
       on a copy in which the fill loses the bank port
   * - 18
     - The hazard table of the lane chapter covered the fixed cycle count with
       fewer lanes by the engine model's comparison of issue cycles, which
       never sees the lane's data. A phase step that waited after a channel
       without presence would pass it.
     - low
     - The table names the real covers: the lane unit test compares the
       schedule of every path, word by word, with the engine model's lane
       timing, and the block bench's workload runs with LANES of 2 and 1
       require one result latency for every procedure.
     - lane unit test with LANES of 1 and 2 (fails on a copy whose phase step
       waits after a channel without presence); bench-lanes workload runs,
       result_latency_spread 0
   * - 19
     - The interface chapter gave LATENCY as at most 4,500, which holds only
       with four lanes. A testbench written from that chapter fails every
       build with two lanes or one.
     - low
     - The chapter gives the limit as 4,500 + (4 / LANES - 1) x 2,200 and
       refers to the specification, section 6, for the value.
     - bench-lanes runs, whose limit follows the same formula
   * - 20
     - The engine chapter's schedule section called the four-lane lane FIFO
       eight words deep and the fewer-lane FIFO 12 words deep. The first is
       the model's effective depth up to the engine's take, the second the
       FIFO's own entries, while the FIFO built with four lanes holds 4.
     - low
     - The section states the model's effective depth of 8 for the four-word
       FIFO, its output register and the load buffer, and the 12 entries of
       the FIFO with fewer lanes, with the output register and the load
       buffer modelled behind it.
     - lane unit test with LANES of 1 and 2: the stream FIFO must have the
       model's depth (fails on a copy with 10 entries)
   * - 21
     - Release 1.1, proposed count: the presence-bit lookup of the write
       queue's head (a 576-input select of both presence maps), the AND with
       the pop and the count increment shared one cycle. Trial synthesis gave
       the path 0.53 ns of estimated slack, and the released lanes' presence
       lookup, a smaller select, lost 2.1 ns from its estimate to the routed
       layout; the same loss would miss by about 1.6 ns.
     - medium
     - The lookup takes two registered steps (the channel's bit of each of the
       eight bank and path rows, then the row), and the count follows a cycle
       later, so the count of a closed bank is final at t + 7, long before
       engine_start at t + 1,000 (specification, section 3.5).
     - ECO sign-off at the slow corner; patched bench, all twelve runs, with
       back-to-back repeats of one position in the gaps and workload cases
   * - 22
     - Release 1.1, proposed change: the reference model, the vectors, the
       front unit bench and the documents were left out. The block bench
       fails in the gaps case (expects 00 in bits 7:0, sees 11), and even with
       regenerated vectors no case reached the saturation at 255, so a
       mutant of the clamp would survive.
     - medium
     - The model gives bits 7:0, the vectors are generated from it, the cases
       gain repeats, gated and out-of-range channels, a path with only
       channels above 71, one tone on each of four paths (284, read 255), 33,
       32 and 34 positions (255, 255, 254), an end record alone after the gap
       and a reset before engine_start; the front unit bench expects the
       count; the specification and interface chapters give the field.
     - patched bench (twelve runs); model test of missing_count; front unit
       bench on the patched copy; mutants on the patched RTL
   * - 23
     - Release 1.1, proposed change text: proc_present was said to reach the
       lanes and the engine (it reaches neither; the engine takes path_present
       from engine_params), registers taking proc_start were said to change at
       t + 3 (they change at t + 4), and the closed bank was said to be
       cleared by the end record after next (it is the next one).
     - low
     - The specification, section 3.5, states the count's timing from the
       RTL; the figures of the proposal were right.
     - none needed
   * - 24
     - Release 1.1, proposed ECO: the 38 new flops were plain flops, which the
       scan check refuses, and would break full scan in 8 chains.
     - low
     - The ECO stage builds each new flop on its scan twin and stitches it in
       front of the nearest flop of an existing chain.
     - scan shift simulation through all 8 chains of the 1.1 layout
   * - 25
     - Release 1.2 plan: the engine's select, word and fetch gates (about 880
       flops) opened on advance, which is built from issue, the output of the
       hazard check. A word waiting on lane 2's queue sees stream_available
       rise in cycle t, and the hold, issue and advance cone must then settle
       at six gate enables whose clock arrives 0.2 to 0.4 ns ahead of their
       flops.
     - high
     - The three gates open on a superset built from registers alone
       (engine_start, running, word_valid, hazard, fetched_valid, and the
       result valids for the selects), and the registers keep their own load
       condition behind the gate (specification, section 11.3).
     - sign-off's clock-gating checks at slow with OCV and at fast; engine
       unit bench with the hold check on every gate; lockstep simulation
       against release 1.1
   * - 26
     - Release 1.2 plan: a gate on the tone bank's write queue put the
       registers that drive every bank SRAM's data, address, enable and write
       pins behind a gated leaf, whose insertion must then match the
       ungated tree that the SRAMs' early clock is planned against.
     - medium
     - The queue registers stay ungated, as every SRAM input register does
       (section 11.1).
     - sign-off setup and hold at the bank SRAM pins, slow and fast
   * - 27
     - Release 1.2 plan: the phasor and forward stages' open share was read
       from the input register's mean toggle rate per bit (9.4%), which
       understates the share of cycles in which the record changes (about
       19%); it rises to every cycle where the modem drives new data while
       tone_valid is low.
     - medium
     - The share is measured from the record-changed flag in the workload,
       and the phasor's saving is stated as depending on idle tone_data
       (section 11.2).
     - workload run; sign-off power
   * - 28
     - Release 1.2 plan: the lanes' phase gates hung below the lane gate and
       the SRAM wrapper's read-data gate ran on the lane's gated clock, so
       the tree had gates behind gates and gated branches of two depths.
     - medium
     - Every gate takes the block clock; a phase enable that the lane enable
       does not imply is ANDed with it; the SRAM wrapper has a second clock
       input for its read-data gate (section 11.1).
     - lockstep simulation against release 1.1 at LANES 4, 2 and 1 with
       resets and random start states; clock report of the final layout
   * - 29
     - Release 1.2 plan: the arithmetic units' later stages were counted as
       exact enables, but in release 1.1 they load in every cycle, so behind
       a gate they hold; fifteen of the twenty-seven engine gates were left
       out of the plan's hold check.
     - low
     - They are qualified holds, each use qualified by the stage valid
       (section 11.3), and the hold check covers every gate.
     - engine unit bench with the hold check; lockstep simulation
   * - 30
     - Release 1.2 plan: the lanes' savings counted each new gate's own clock
       at the lane gate's open share, which no longer holds once every gate
       takes the block clock (44 gates of about 12 uW each in every cycle).
     - low
     - The savings are taken from sign-off's power check of the gated
       netlist, not from the estimate.
     - sign-off power (release 1.2 run records)
   * - 31
     - Release 1.3 plan: the tree's balance step timed the first tree once,
       moved groups by whole levels and built the tree again. A level was worth
       0.47 to 0.63 ns, not 0.25 ns; groups that were not moved drifted by up
       to 0.27 ns as the upper levels were grouped again; groups outside the
       dead band rose from 12 to 18 and the mean went from 1.953 to 2.021 ns
       on the same estimate, beyond the 40 ps window; the fast corner was not
       timed.
     - high
     - The step is not used; the tree is release 1.2's, which with the
       floorplan fix meets the balance point within 4 ps at both corners
       (specification, section 12.4).
     - run 038b against 038a (global route -0.465 against -0.152 ns); sign-off
       clock arrival goals at slow and fast
   * - 32
     - Release 1.3 plan: the sequencer's word gate group (+0.107 ns) and the
       hazard register's ungated group (-0.125 ns) lay inside the balance
       step's dead band, so no lever of the plan reached word to hazard or
       fetched to read_select, which stayed at -0.15 and -0.05 ns after
       routing.
     - high
     - The routed-layout repair runs ten rounds at a setup margin of 0.15 ns,
       which closes the sequencer paths with margin; no RTL change
       (specification, section 12.5).
     - run 038c: sign-off setup +0.107 ns at slow with OCV on the same routed
       database that gave +0.033 ns
   * - 33
     - Release 1.3 plan: the balance step took the first and last flop of
       each scan chain as port registers, and a group's port registers alone
       decided its move (unit 0's 107 operand registers would move on
       operand[71] at +0.072 ns).
     - medium
     - The step is not used (finding 31).
     - none needed
   * - 34
     - Release 1.3 plan: the SRAM lead was said to be bounded by its inputs'
       hold at fast; a larger lead gives those inputs more hold margin. The
       lane SRAMs' input registers are behind the lane gate, not on the
       ungated tree, and the bank SRAMs' write-queue data holds by 0.04 ns
       at fast, not 0.10 ns.
     - medium
     - The specification states the bound from the read (about 0.17 ns of
       lead) and names the write-queue data as the least hold slack
       (section 12.4).
     - sign-off hold at fast on the SRAM pins (run 038c: +0.031 ns)
   * - 35
     - Release 1.3 plan: groups with port registers could stay up to 0.06 ns
       after the mean, and moving the last forward stage one level earlier
       would take fwd_data hold at fast (+0.05 ns) below zero.
     - low
     - The step is not used (finding 31); the last forward stage is placed at
       the east edge and clocked with its neighbours.
     - sign-off port skew and output hold at fast (run 038c: fwd_data
       +0.131 ns)
   * - 36
     - Release 1.3 plan: a group moved above the tree's top level deepened the
       whole tree, and a join at level 1 reused a buffer name.
     - low
     - The step is not used (finding 31).
     - none needed
   * - 37
     - Release 1.3 plan: the last forward stage's outputs were said to cross
       2.2 mm; the path is 2.5 mm in straight line and 2.9 mm routed.
     - low
     - The specification gives 2.5 mm (section 12.3).
     - none needed
   * - 38
     - Release 1.4 targets, draft: a bound of -0.10 ns on setup at global
       route rejects release 1.3's own layout, which reads -0.152 ns there and
       +0.107 ns at sign-off; run 038f reads better than 038d at global route
       and ends worse.
     - high
     - No global-route bound. Builds are judged by sign-off, and each build's
       record gives its global-route figure and its first and last routed
       repair rounds.
     - runs 040, 041 and 042 (tables by seed)
   * - 39
     - Release 1.4 targets, draft: only the release seed was fixed, so seeds
       could be picked after the runs, and the evidence builds were not held
       to the balance point.
     - high
     - Seeds 1, 2 and 3 are fixed before any build; every build is recorded;
       each is held to sign-off's slack, clocks and electrical checks,
       balance point included.
     - run 042, section 3 (seeds 1 to 3 through sign-off)
   * - 40
     - Release 1.4 targets, draft: a copy of fetched beside the register file
       that loads from fetched is one cycle late and decodes the previous
       word under back-to-back issue; loaded from the ROM, its wire moves onto
       fetch_pc to fetched; advance reaches all 442 select and bypass bits in
       the same cycle.
     - high
     - No register is duplicated; advance is a path class of its own in the
       measurement (advance to select, advance to hazard, issue to register
       file).
     - run 040, section 2
   * - 41
     - Release 1.4 targets, draft: the scoreboard lever was already built, and
       a one-hot select held in fetched and word takes about 800 scan flops,
       51,000 um2 and 3 mW against what the area and power goals leave.
     - medium
     - Not taken; no RTL lever was taken (finding 52).
     - sign-off power goals and the final floorplan check (run 042)
   * - 42
     - Release 1.4 targets, draft: Activ stands at 35.18% against its 35%
       least and the fill step filled no Activ, so a release with less cell
       area would fall under the least with every check passing.
     - medium
     - The fill step fills Activ and GatPoly, and make density fails under
       35.5% Activ or on any rule but TM2.c.
     - make density and density-bad (run 042, section 4)
   * - 43
     - Release 1.4 plan: with the clock root fixed (C), seed 1 no longer
       gives release 1.3's layout and ended -0.422 ns by the flow, so the
       fallback release build would not be 1.3's.
     - high
     - Release 1.4 keeps release 1.3's layout flow; C is not taken.
     - runs 041 and 042 (seed 1 DEFs byte-identical to 1.3's)
   * - 44
     - Release 1.4 plan: the routed repair still closes 0.55 to 1.04 ns in
       every attempt, and the plan gave "trim" no figure.
     - high
     - Not met: listed in signoff/pending (repair_trim) with each build's
       first and last round.
     - runs 041 and 042
   * - 45
     - Release 1.4 plan: the passes on global routes (E) had no stop or
       keep-best rule; seed 1 went -0.839, -1.128, -0.682 ns and seed 3's later
       passes added 359 hold buffers with no gain.
     - medium
     - E is not taken.
     - run 041, section 3
   * - 46
     - Release 1.4 plan: an aim 0.4 ns past the reached slack is 6.8% of the
       period, still beyond the tool's 4% near-miss rule, and the area price
       had been tried three times before.
     - medium
     - The staged aim is not taken.
     - run 041
   * - 47
     - Release 1.4 plan: seed 3 of C+D+E stood 2,650 um2 under the 64%
       ceiling at global route, so the 27,000 um2 for an RTL lever did not
       exist in that flow.
     - high
     - No RTL lever; release 1.4's cell area is release 1.3's.
     - final floorplan check (run 042)
   * - 48
     - Release 1.4 plan: hold repaired in every pass on global routes is lost
       at extraction (seed 2 from +0.101 to +0.017 ns by the flow), and the
       ECO mends hold only where it fails.
     - medium
     - E is not taken; hold stays release 1.3's (sign-off +0.031 ns at fast).
     - sign-off hold at fast (run 042)
   * - 49
     - Release 1.4 plan: the balance point of the C builds was shown on
       tree-stage estimates only, with no way to trim the mean after routing.
     - medium
     - C is not taken; each build's mean arrival is read at sign-off.
     - sign-off clock arrival goals on seeds 1 to 3 (run 042)
   * - 50
     - Release 1.4 plan: the fixed root stood on a lane SRAM wrapper's strip
       and joined that region, and the second legal placement then moved a
       cell over 400 um in every C build.
     - medium
     - C is not taken. The root fixed beside the pin in no region (C2) met
       the balance point at seeds 2 and 3 but moved seed 1 off its closure,
       and is not taken either.
     - run 041, sections 2 and 3 (C2 through sign-off at seeds 1 to 3)
   * - 51
     - Release 1.4 plan: the eco and finish stages reported before saving,
       and every later stage reads the SDC before any wires are loaded, so
       the port budgets' reference register is chosen on unwired arrivals
       there.
     - medium
     - Every stage saves before its reports. The SDC read of the later
       stages is release 1.3's; changing it would change the layout, and it
       is listed as a weakness (specification, section 13).
     - seed 1 DEFs byte-identical to 1.3's (run 040, section 4)
   * - 52
     - Release 1.4 plan: the RTL options (the ROM emitting register and write
       masks, predecoded sources) leave the gate enables, the register-file
       read and write and the units' classes as they are, which limit seed 2
       after its repair.
     - high
     - No RTL lever is taken.
     - run 040, section 2 (seed 2's classes after ten rounds)
   * - 53
     - Release 1.4 plan: the ROM would widen from 159 to 221 bits on the
       fetch_pc to fetched class, which already misses, and the bypass
       compare of next_dst would stay.
     - medium
     - Not taken (finding 52).
     - none needed
   * - 54
     - Release 1.4 plan: mask registers added to fetched and word have no
       counterpart in release 1.3 and are correct only under an invariant
       that scan breaks.
     - low
     - Not taken (finding 52).
     - none needed
   * - 55
     - Release 1.4 plan: the Activ item named no change that would raise
       Activ.
     - low
     - The fill step's Activ and GatPoly fill is that change (finding 42).
     - make density (run 042)
   * - 56
     - Release 1.4 plan: each SRAM's clock leaf buffer ends 221 to 342 um
       from the SRAM's clock pin after legal placement, against the tree
       script's statement that it stands at the pin (already so in 1.3).
     - low
     - Listed as a weakness; the SRAM lead is met at sign-off (read data
       setup and input hold at fast).
     - sign-off setup and hold on the SRAM pins (run 042)
   * - 57
     - Release 1.4 plan: the attempt scripts cited run records that did not
       exist.
     - low
     - Runs 040, 040r, 041 and 042 are written, with their rows in runs.csv.
     - runs/
   * - 58
     - Release 1.5 targets, draft: the balance step aimed at the tree stage's
       own arrival, a placement estimate that read 0.2 to 0.27 ns later than
       sign-off in run 041's C2 builds, and two of them with the same
       tree-stage mean ended 59 ps apart.
     - high
     - The tree stage aims at the balance point plus its measured offset from
       sign-off (CLOCK_TREE_OFFSET), and the routed layout is trimmed on the
       flow's extraction plus its offset from sign-off's
       (CLOCK_SIGNOFF_OFFSET).
     - the own clock-balance check and the clock-arrival goals (runs 044 and
       045)
   * - 59
     - Release 1.5 targets, draft: balancing every group would take the SRAMs'
       0.6 ns lead, which gives their inputs their hold margin (bank write
       data +0.031 ns at fast), and the gates' lead over their registers.
     - high
     - Only register groups are balanced; SRAM leaves and the gates' SRAM
       copies keep CTS_MACRO_ADVANCE, and delay goes in front of a gate, so
       that the gate stays ahead of its registers.
     - sign-off hold at fast and SRAM read setup at slow (runs 044 and 045)
   * - 60
     - Release 1.5 targets, draft: the seeds that calibrate the flow and judge
       its attempts also accept it, so a flow can pass them by chance.
     - medium
     - The release commit is also built at placement seeds 4 and 5, which no
       calibration or decision used, and held to the same targets.
     - run 045 (seeds 4 and 5)
   * - 61
     - Release 1.5 targets, draft: repair passes on global routes had no stop
       rule; run 041's passes went -1.69, -1.75, -1.39 and -1.53 ns.
     - medium
     - Passes stop at the first that gains less than ROUTE_REPAIR_GAIN, and
       the best pass's database is kept (flow/global_route.tcl).
     - the global-route logs of runs 044 and 045
   * - 62
     - Release 1.5 targets, draft: under the fallback the README would still
       call the build the production build, and nothing was said for a seed-1
       build that does not sign off.
     - medium
     - The README and the integration chapter say plainly what holds; with no
       signed-off seed-1 build there is no release 1.5.
     - README and integration chapter
   * - 63
     - Release 1.5 plan: the root options of the balance step could only add
       delay, since the root is already the strongest buffer, every recorded
       miss was late, and the smallest step (a buf_8 root, about +0.21 ns at
       slow) was wider than the 80 ps window.
     - high
     - The mean is set at the tree stage by a chain of up to two cells in
       front of the roots, chosen by timing; the routed trim sizes level-2
       buffers either way; the tree was made earlier by gate drivers of four
       loads and two roots. The balance point is still missed at the fast
       corner (run 044), which signoff/pending lists.
     - the clock-arrival goals at seeds 1 to 5 (runs 044 and 045)
   * - 64
     - Release 1.5 plan: the routed stage mended hold only below 0 and only
       in functional mode, while sign-off reads the flow's hold 5 ps worse or
       8 ps better.
     - high
     - Every round mends hold below ECO_HOLD_MARGIN in both modes.
     - sign-off hold at fast in both modes (runs 044 and 045)
   * - 65
     - Release 1.5 plan: an SDC read after the extraction times its port loads
       wrongly until the extraction is read again.
     - medium
     - Every stage and report loads its wires, reads the SDC, and loads the
       wires again.
     - the finish stage's and the clock report's figures against sign-off's
       (run 045)
   * - 66
     - Release 1.5 plan: the best pass could not be read back in the same
       session, and passes were ranked before the hold repair that
       cost release 1.4's seed 1 0.148 ns of setup.
     - medium
     - Global route is a stage of its own that writes each pass's database and
       keeps the best by file; each pass repairs hold before it is ranked.
     - the global-route logs (runs 044 and 045)
   * - 67
     - Release 1.5 plan: seed 3's clock slew miss (a leaf placed 245 um from
       its registers, routed 1,018 um) had no lever, and the clock estimate
       was not calibrated.
     - medium
     - The routed stage sizes up a leaf whose extracted slew at slow exceeds
       CLOCK_LEAF_SLEW (0.20 ns, the 150 ps typical limit scaled); the clock
       estimate takes the fitted Metal4 values and is not fitted to clock nets
       of its own, which is listed.
     - sign-off's slew check at seeds 1 to 5 (runs 044 and 045)
   * - 68
     - Release 1.5 plan: run 041's estimates from the extraction rules still
       left seed 3 0.36 ns between global route and the routed layout, and one
       seed's length ratio misprices the others by 3 to 7%.
     - medium
     - The layer values are fitted to the flow's extraction of seed 1 and
       checked on seeds 2 and 3 by net length (run 043); the margin on global
       routes is set from the difference then measured at all three seeds.
     - make wire-check at every seed; global route against the first routed
       round (runs 044 and 045)
