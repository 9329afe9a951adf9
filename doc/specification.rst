.. ============================================================================
.. specification.rst  PDE block specification
.. ============================================================================

==================================================
Phase-Based Distance Estimator (PDE) Specification
==================================================

1 Design
========

The phase-based distance estimator (PDE) is the ranging engine of a Bluetooth LE
channel-sounding SoC for an automotive access anchor. It takes tone records from
the modem's tone extractor, multiplies the initiator and reflector phasors of
each tone, transforms each antenna path's 72-channel grid into the delay domain,
finds the first path, and refines its delay from the slope of the channel
phases. It returns one 64-bit result packet for each ranging procedure and
forwards every phasor product to the SoC fabric at a fixed latency.

The block is one flat hard macro in IHP SG13G2 at 170 MHz (releases 1.3 and 1.4;
155 MHz in releases 1.0 to 1.2) with twelve
single-port SRAMs (RM_IHPSG13_1P_256x32_c2_bm_bist). The sign-off level is
``pde`` and its top module is ``pde``. The sizing parameter ``LANES`` (1, 2 or 4)
sets the number of path lanes.

The engine follows the organization of the reference paper on a public-key
cryptoprocessor with three-level parallelism (sections "Cryptoprocessor
architecture" and "Instruction-level parallelism"): identical units of one
operation form share a multi-port register file, instructions come from
microcode with dependency checks, and inversion is a chain of that operation.

The unit algorithms are given in the Path Lanes and Arithmetic Engine
chapters. The ports and the behaviour seen at them are given in the Interface
chapter, and the floorplan in the Floorplan chapter.

2 Data Flow
===========

Records enter at the west edge. The ingress registers each record and decodes
it. Tone records go to the phasor unit, which forms the product, sends it to the
forward path and writes it into the filling tone bank. Configuration records
update the pending configuration registers. An end record closes the procedure,
switches the filling bank, takes the configuration snapshot and starts the
lanes. Each lane fills its path's grid from the bank, runs the transform,
searches for the first path and streams the phases to the engine. The engine
runs its microcode program for the procedure and emits the result packet to
the egress at the east edge.

The units are listed below from west to east.

========================  ===============  ==============================================
Unit                      Module           Function
========================  ===============  ==============================================
Reset tree                pde_reset        input register and registered fan-out of rst
Ingress                   pde_ingress      input register, decode, configuration, framing
Phasor unit               pde_phasor       complex product, rounding, saturation, quality
Forward path              pde_forward      fixed-latency stages to the east edge
Tone banks                pde_tone_bank    two ping-pong banks, presence maps, read slots
Path lane (x LANES)       pde_lane         fill, transform, search, phase
Register file             pde_regfile      32 x 32-bit flops, 13 read and 5 write ports
Arithmetic unit (x3)      pde_arith_unit   A x (B + D) + C
Sequencer                 pde_sequencer    microcode ROM, scoreboard, issue
Engine                    pde_engine       register file, units and sequencer
Egress                    pde_egress       packet assembly, two-entry output queue
SRAM wrapper              pde_sram         SRAM macro with registered read data
Clock gate wrapper        pde_clock_gate   sg13g2_slgcp_1 with test enable
========================  ===============  ==============================================

3 Formats
=========

3.1 Tone Record
---------------

Every record on tone_data is 64 bits. Bits 63:62 give its type.

=====  ==========  ======================================================
Code   Type        Use
=====  ==========  ======================================================
0      tone        one tone of one antenna path
1      end         closes the procedure; other bits are ignored
2      config      writes one configuration field
3      reserved    accepted and ignored
=====  ==========  ======================================================

A tone record has the fields below. I and Q terms are two's complement.

=======  =======  ===========================================================
Bits     Name     Meaning
=======  =======  ===========================================================
63:62    type     0
61:55    channel  channel index, 0 to 71; 72 to 127 are forwarded, not stored
54:53    path     antenna path, 0 to 3
52:41    init_i   initiator I phase-correction term
40:29    init_q   initiator Q phase-correction term
28:17    refl_i   reflector I phase-correction term
16:5     refl_q   reflector Q phase-correction term
4:3      init_qi  initiator quality indicator, 3 is best
2:1      refl_qi  reflector quality indicator, 3 is best
0        spare    ignored
=======  =======  ===========================================================

3.2 Configuration Record
------------------------

A configuration record (type 2) writes field ``index`` (bits 61:58) with
``value`` (bits 47:0). Bits 57:48 are ignored. An index without a field is
ignored. The fields and their reset values are listed below.

=====  ===============  =======  ========  ==========================================================
Index  Field            Bits     Reset     Meaning
=====  ===============  =======  ========  ==========================================================
0      gate_low         47:0     0         bit k gates channel k (0 to 47)
1      gate_high        23:0     0         bit k gates channel 48 + k (48 to 71)
2      peak_factor      7:0      64        threshold share of the peak, in 1/256
2      noise_factor     15:8     64        threshold multiple of the noise floor, in 1/16
3      min_weight       9:0      16        least weight sum of a path that is used
4      distance_scale   23:0     15000     distance units in 150 m (Arithmetic Engine, 7.8)
5      distance_offset  23:0     0         signed offset added to the distance (Arithmetic Engine, 7.8)
=====  ===============  =======  ========  ==========================================================

Field 2 is written whole: one record sets both factors.

3.3 Bank Word
-------------

The phasor unit stores each product as one 32-bit word:

=======  =======  ==============================================
Bits     Name     Meaning
=======  =======  ==============================================
31:30    quality  min(init_qi, refl_qi)
29:15    prod_i   product I, 15-bit two's complement
14:0     prod_q   product Q, 15-bit two's complement
=======  =======  ==============================================

3.4 Forwarded Product
---------------------

fwd_data carries the same product with its place in the procedure.

=======  =======  ==============================================
Bits     Name     Meaning
=======  =======  ==============================================
40:26    prod_i   product I
25:11    prod_q   product Q
10:9     quality  as in the bank word
8:2      channel  channel field of the record, unchanged
1:0      path     path field of the record
=======  =======  ==============================================

3.5 Result Packet
-----------------

result_data is built from four 16-bit slots that the engine emits (the
Arithmetic Engine chapter, section 7.8, gives how each is computed).

=======  ===============  ===========================================================
Bits     Name             Meaning
=======  ===============  ===========================================================
63:48    distance         combined distance, unsigned, in distance_scale units
47:32    quality          combined weight of the paths that passed gating
31:24    first_path_bin   first-path bin of the lowest path that passed gating
23:16    sequence         procedure number modulo 256, 0 for the first after reset
15:12    path_used        bit p: path p passed gating
11:8     path_present     bit p: the procedure held at least one tone of path p,
                          whatever its channel
7:0      missing_count    tone positions of the present paths that the procedure
                          left empty, saturating at 255 (release 1.1; 0 in 1.0)
=======  ===============  ===========================================================

The engine emits slots 0 to 3, and the egress puts the missing count in bits
7:0 of slot 3, which the engine's microcode leaves at 0.

A tone position is one path (0 to 3) and channel (0 to 71) of the procedure's
bank. missing_count is 72 times the number of paths in path_present, less the
number of distinct positions that the procedure wrote, and saturates at 255.
A complete procedure and a procedure with no tone read 0. A position written
twice counts once. A tone whose channel is above 71 writes no position, but
its path counts in path_present, so a path that holds only such tones reads
72 missing. A tone on a gated channel is stored and fills its position.
Configuration, end and reserved records count nothing. The count belongs to
the procedure, as its sequence number and path_present do.

Each bank counts the positions that its presence map marks. A write counts
when it sets a clear bit of the map. The lookup of the bit takes two
registered steps and the count follows a cycle later, so the count of a
procedure whose end record is accepted at edge t is final from edge t + 7.
It is cleared with the map when the bank starts filling again, at the next
end record. The tone bank computes the missing count from the count of the
read bank and from path_present, which it takes at proc_start, and the egress
takes it at engine_start (t + 1,000), long before the packet is assembled at
t + LATENCY - 2 and before the next engine_start. The count changes no cycle
count.

4 Phasor Product
================

With a = init_i + j init_q and b = refl_i + j refl_q, the product is
p = a x b: ``re = init_i*refl_i - init_q*refl_q`` and
``im = init_i*refl_q + init_q*refl_i``. Each sum is exact in 25 bits. Each is
rounded by ``(x + 256) >>> 9`` (nearest, ties toward plus infinity) and
saturated to [-16384, 16383]. Only -2048 x -2048 on both terms saturates. The
quality is the smaller of the two indicators.

Every tone record is multiplied and forwarded, whatever its channel and
gating. A tone whose channel is above 71 is not written to a bank.

5 Procedures
============

5.1 Framing
-----------

A procedure is the run of tone records that an end record closes. Its result
latency is counted from the edge at which the end record is accepted.

At that edge the ingress takes the procedure snapshot:

* the configuration in force, with every configuration record accepted before
  the procedure's first tone applied, and none accepted after it;
* the path_present mask;
* the bank that it filled and the sequence number.

The snapshot is taken into a pending copy at the procedure's first tone, or at
the end record if no tone came first, and it travels with the procedure. A
configuration record accepted between a procedure's first tone and its end
record therefore takes effect from the next procedure.

5.2 Banks
---------

Each bank holds 288 words in two SRAMs. SRAM h of a bank holds paths 2h and
2h+1, at address 72 x (path mod 2) + channel. A 288-bit presence map beside
each bank marks the words written in the current procedure.

At each end record the filling bank switches to the other bank, and that
bank's presence map is cleared in the same cycle. Reset clears both maps and
selects bank 0. A second tone for the same channel and path overwrites the
first word. A word whose presence bit is clear is never used as data: the
lanes treat it as a gated channel with weight zero.

The lanes read only the bank of the procedure that they process. The phasor
unit writes only the filling bank. Because of the admission gap (section 5.3)
the lanes have finished their reads of a bank before it becomes the filling
bank again, so a bank write and a bank read never meet on one bank.

5.3 Admission
-------------

tone_ready is registered. Its next value is computed from tone_valid and
tone_data at the pins, so tone_ready is low in the cycle after an end record
is accepted at edge t. It then stays low for the admission gap of GAP cycles,
then rises at edge t + GAP, or at edge p + 3 after a packet moves at edge p
and leaves at most one procedure holding a place in the result path, whichever
is later. A procedure holds its place from its end record until its packet
leaves on result_data. The two-entry egress queue therefore always has room
for every procedure admitted. The values are given in section 6.

6 Schedule
==========

Every figure in this section counts rising edges from the edge t at which the
end record is accepted. A pulse at t + n is high in the cycle that follows edge
t + n. The lanes start at START and the engine program at ENGINE_START. Both
are fixed, and the cycle count of every later step is fixed too, so the result
latency does not depend on the data.

The front end has the fixed timing below, for every LANES value.

=======================================  ==========  ====================
Event                                    Edge        Constant
=======================================  ==========  ====================
bank write of a tone accepted at t       t + 3       PHASOR_LATENCY
bank_switch                              t + 3       PHASOR_LATENCY
proc_start                               t + 3       START
engine_start                             t + 1,000   ENGINE_START
forwarded product of a tone at t         t + 6       FORWARD_LATENCY
=======================================  ==========  ====================

A bank read requested in cycle c returns in cycle c + 3 (BANK_READ_LATENCY).
A packet whose slot 3 the engine emits at edge e is on result_data at e + 2.
tone_ready is high again from edge t + GAP at the earliest, so the next record
can be accepted at t + GAP + 1.

The engine program is held by the lane streams from ENGINE_START on, so a
later start would only delay the result. The admission gap must cover the
longer of two spans, because the lanes and the engine each work on one
procedure at a time. Every lane must be idle before the next proc_start,
which comes at t + GAP + 4 at the earliest, and the engine program must end
before the next engine_start. The ingress keeps two copies of the engine
parameters, so ENGINE_START may be as large as 2 x GAP.

The figures that depend on LANES are given below. LATENCY was measured by
the block testbench on the RTL. The lane and engine edges come from the
engine model's cycle count, which agrees with the RTL within 2 cycles.

=====================================  ==========  ==========  ==========
Figure                                 LANES = 4   LANES = 2   LANES = 1
=====================================  ==========  ==========  ==========
Every lane idle, from edge             t + 3,620   t + 5,246   t + 9,713
Engine program ended, from edge        t + 3,884   t + 5,487   t + 9,947
LATENCY (result_valid rises)           3,885       5,488       9,948
Latency limit                          4,500       6,700       11,100
GAP                                    3,630       5,256       9,723
Shortest procedure period              3,919       5,545       10,012
=====================================  ==========  ==========  ==========

GAP lets the next proc_start come about 10 cycles after the last lane is
idle. The shortest procedure period is the distance between the end records
of 4-path procedures of 288 tones at the full record rate (GAP + 289). With
fewer than four lanes a lane transforms its next path while the engine takes
the search words and phases of the one before (Path Lanes, section 8).

The steps of a procedure with LANES = 4 end at the edges below.

======================================  ============
Step                                    Ends at
======================================  ============
Start                                   t + 3
Fill (last bank word)                   t + 152
Transform, 8 passes                     t + 2,142
Search words ready, last path           t + 2,417
Phase streams of paths 2 and 3 taken    t + 3,619
Lanes idle                              t + 3,620
Engine program                          t + 3,884
Result on result_data                   t + 3,885
======================================  ============

7 Reset
=======

rst_n is synchronous to clk. It is registered at the south edge and fanned out
through a tree of registers to the control registers of every unit, where it
acts synchronously. Datapath registers have no reset. Clock gates are held
open while the unit's reset is asserted, so that every control register takes
its reset value.

The minimum reset length is 16 cycles. With rst_n sampled low at edge r,
tone_ready and result_valid are low from edge r + 1, and fwd_valid is low and
the lanes and the engine are idle from edge r + 2 (section 9.7). A procedure
that was open or in progress at reset is lost and gives no packet. After reset
the configuration holds its reset values, bank 0 is filling, and the sequence
number restarts at 0.

8 Modes and Test
================

There is one clock, clk, at 170 MHz (5.882 ns) from release 1.3 and 155 MHz
(6.451 ns) before it. Nothing is asynchronous.

=======  ========  ==========  ============================================
Mode     scan_en   clk         Use
=======  ========  ==========  ============================================
func     0         170 MHz     normal operation
shift    1         25 MHz      scan shift through 8 chains
=======  ========  ==========  ============================================

Full scan is inserted after synthesis in 8 chains from scan_in to scan_out.
The clock gates take scan_en as their test enable. In the RTL scan_out is
driven low and scan_in is unused.

9 Unit Interfaces
=================

The signals between units are listed below. All are synchronous to clk, and
every one that crosses more than a unit's own region is driven from a
register. ``rst`` is the active-high reset from the reset tree.

9.1 Procedure Start
-------------------

The ingress drives these to the lanes, the tone banks and the engine.

==================  =====  =================================================================
Signal              Width  Meaning
==================  =====  =================================================================
proc_start          1      one-cycle pulse, START cycles after the end record
proc_bank           1      bank that holds the procedure
proc_present        4      path_present mask
proc_gate           72     gating map of the snapshot
proc_peak_factor    8      snapshot field
proc_noise_factor   8      snapshot field
proc_min_weight     10     snapshot field
engine_start        1      one-cycle pulse, ENGINE_START cycles after the end record
engine_params       4x24   sequence, path_present, distance_scale, distance_offset,
                           valid with engine_start
==================  =====  =================================================================

The lanes take the proc_* values at proc_start, and the engine takes
engine_params at engine_start. The proc_* values hold from edge t + 1 after
the end record until the next procedure's first tone or end record, and
engine_params hold from engine_start until the next engine_start. engine_params[0] holds the sequence
number in bits 7:0 and engine_params[1] the path_present mask in bits 3:0,
with the other bits 0. distance_offset is signed.

9.2 Bank Write
--------------

The phasor unit writes each tone whose channel is below 72:
``bank_write`` (pulse), ``bank_write_path`` (2), ``bank_write_channel`` (7),
``bank_write_word`` (32), registered at t + 3 for a tone accepted at edge t.
The tone bank queues up to two writes and writes the filling bank.
``bank_switch`` is a pulse from the ingress at t + 3 for an end record
accepted at edge t, which is the edge at which a tone in its place would give
its bank write. It therefore reaches the tone bank behind every write of the
procedure that it closes. It switches the filling bank and clears the presence
map of the bank that starts filling. A write that is still queued at the switch
belongs to the procedure that was filling, because the queue keeps each
entry's bank. A queued write waits while a read uses its SRAM, which the
admission gap rules out.

9.3 Bank Read
-------------

Each lane l has one read port: ``read_enable``, ``read_path`` (2),
``read_channel`` (7) as outputs, ``read_slot`` as input, and ``read_word``
(32) and ``read_present`` as inputs. A lane may assert read_enable only in a
cycle where read_slot is high. SRAM h of a bank serves path 2h in even slots
and path 2h + 1 in odd slots, so each lane may read in every second cycle.
Lane l reads only paths l, l + LANES and so on. The reads go to the bank given
by proc_bank at the last proc_start.

read_slot is a register. A slot phase alternates in every cycle, and read_slot
is high in cycle c when the path that read_path showed in cycle c - 1 has the
parity of the phase of cycle c. With LANES = 1 the single lane alternates the
parity of its paths from one request to the next and could miss both cycles
of a window, so its read_slot is high in every cycle, since no other lane
shares the SRAMs.

The stages of a read are listed below, for a request in cycle c.

=========  ========================================================================
Edge       Action
=========  ========================================================================
c + 1      request register beside the banks, presence bit looked up
c + 2      SRAM read, presence bit registered
c + 3      read data register at the SRAM pins, presence bit registered again
=========  ========================================================================

read_word and read_present are valid in cycle c + 3 (BANK_READ_LATENCY = 3).
read_present comes from a register, and read_word from the read data registers
through a multiplexer of two (LANES = 4) or four inputs that selects the bank
and SRAM of the request.

9.4 Lane Stream
---------------

Each lane l drives ``stream_valid`` and ``stream_word`` (32) and takes
``stream_ready`` from the engine, in the order of the lane chapter. A word
moves in a cycle where valid and ready are both high.

9.5 Result Slots
----------------

The engine drives ``emit_valid``, ``emit_slot`` (2) and ``emit_word`` (16)
to the egress. The egress registers them at the east edge, keeps slots 0 to 2
and queues the packet when slot 3 arrives. It drives ``result_taken`` (pulse)
to the ingress in the cycle after each packet transfer on the result port, and
the ingress registers it again at the west edge.

In release 1.1 the tone bank also takes ``proc_present`` (4) from the ingress
at proc_start, and drives ``missing_count`` (8) from a register to the
egress. The egress takes it at ``engine_start``, which it receives beside the
engine, and puts it into bits 7:0 of the packet in place of slot 3's bits 7:0.

9.6 Records and Products
------------------------

The ingress drives ``tone_accept`` and ``record`` (64) from its input register
to the phasor unit. tone_accept is high in the cycle after the edge that
accepts a tone record. The phasor unit drives ``product_valid`` and
``product_data`` (41, in the format of fwd_data) to the forward path at t + 3,
and the forward path adds three register stages, the last at the east edge.

9.7 Reset Tree
--------------

The reset tree has two levels of registers, listed below.

=========  ===================================  =====================================
Level      Register                             Drives
=========  ===================================  =====================================
1          rst_n input register (south edge)    tone_ready and result_valid registers
2          one register for each unit region    every other control register
=========  ===================================  =====================================

tone_ready and result_valid take the first level, so neither port accepts a
transfer while the units behind it are in reset. With rst_n sampled low at
edge r, tone_ready and result_valid are low from edge r + 1, and the units,
fwd_valid among them, reset from edge r + 2. A record or packet can still move
at edge r + 1. Such a record is lost with the procedure, and a product due at
edge r + 1 is still forwarded. With rst_n sampled high again at edge s,
tone_ready is high from edge s + 1, and a record accepted at s + 2 is
processed normally.

10 RTL Freeze and Outline
=========================

The RTL is frozen at LANES = 4. From here on a change to the function is made
as an ECO, with its RTL change as a patch beside the frozen design. The
first column below comes from the first whole sign-off run on the routed
full-size layout (flow run 010), and set the outline for the sign-off limits.
The second comes from run 030, after the changes of section 10.1, on the
outline that the flow now builds.

=========================================  ======================  ======================
Figure                                     At freeze               Run 030
=========================================  ======================  ======================
Synthesized cells                          109,918                 111,553
Placed cells (no fill)                     130,039                 133,208
Placed standard-cell area                  1.894 mm2               1.979 mm2
SRAM area (12 x 416.64 x 118.78 um)        0.594 mm2               0.594 mm2
Cells and SRAMs as placed                  2.488 mm2               2.573 mm2
Core at 62% of the placed area             4.013 mm2               4.149 mm2
Core of the layout                         2,439.36 x 1,515.78 um  2,568.48 x 1,595.16 um
Die of the layout                          2,459.52 x 1,538.46 um  2,588.64 x 1,617.84 um
Utilization as placed                      67.7%                   62.8%
=========================================  ======================  ======================

The first core was sized from the synthesized area at 62%, and placement,
the clock tree and repair then filled it to 67.7%. The outline joined the
sign-off limits as a die of 3.98 to 4.24 mm2, 60% to 64% of the area as
placed at freeze. The retimed engine added 3.4% of placed area, so a core at
62% would give a die of about 4.24 mm2, at the goal's upper bound, and the
flow plans the core at 63% (Floorplan, section 2). The layout of run 030 has
a die of 4.188 mm2 at 62.8%.

10.1 Changes after Freeze
-------------------------

The changes below were made to the frozen RTL for timing alone, each because
a report of run 023 showed the path class that it shortens. None changes a
result, a cycle count or an issue rule, so the model, the microcode and the
bench vectors stand as they were.

==========================  ==================================================  ==========================================
Change                      Report line that called for it                      Effect
==========================  ==================================================  ==========================================
Partial products in stage   ``digit_two[10]`` to ``half_sum[33]``, -1.959 ns    stage 2 holds the carry-save tree alone;
1 of the arithmetic unit    at sign-off on the layout of run 023a               +264 registers in each unit
Result masks in the         ``quotient_dst[3]`` to ``hazard``, -0.99 ns on      the hazard is a mask AND and one OR, and
sequencer                   the routed layout of run 023g (27 cells deep)       the bypass compares read local copies;
                                                                                +111 registers
==========================  ==================================================  ==========================================

10.2 Lane Sequencing after Freeze
---------------------------------

This change alters cycle counts, and only with two lanes or one. The frozen
RTL built with LANES = 1 returns its result 12,175 cycles after the end
record, against the limit of 11,100 (lanes1_result_latency in the sign-off
pending list), because a lane starts its next path only once the engine has
taken the last phase word of the path before. With the change a lane
transforms its next path while the engine takes the search words and phases of
the path before. The Path Lanes chapter (section 8) gives the sequencing, the
RTL changes by module and the hazards, and the Arithmetic Engine chapter
(section 9) the figures of the engine model, 9,946 cycles with one lane and
5,486 with two.

With LANES = 4 every part of the change is left out at elaboration, so the
microcode images, the cycle counts and the results stand, the synthesized
netlist is identical byte for byte to that of the frozen RTL, and no ECO of
the layout follows. Built and measured by the block testbench, the result
comes 9,948 cycles after the end record with one lane and 5,488 with two,
2 cycles after the model's figures, with a spread of 0 (section 6).

10.3 Release 1.1 as an ECO
--------------------------

Release 1.1 added the missing-tone count of section 3.5 to the routed layout
of release 1.0 as a functional ECO. The frozen RTL, model, vectors and bench
stayed as they were, and the change was a set of patches that the build
applied to a copy. From release 1.2 the change is part of the sources, and
releases 1.0 and 1.1 are built from a checkout of commit ef2b801 (the README
gives the commands).

The candidate designs were compared by what each changes in the synthesized
netlist against that of release 1.0, with the project's functional
difference of the two netlists (registers whose inputs change, new
registers, and new gates that no net of the layout already computes). The
figures below come from synthesis of each candidate with the release's
script.

=============================  =========  =========  =======  ===========
Candidate                      New        Changed    New      Layout nets
                               registers  registers  gates    tapped
=============================  =========  =========  =======  ===========
A, through the engine          52         252        1,895    1,468
B1, one-step lookup            38         16         1,538    651
B, two-step lookup (taken)     52         16         730      638
C, popcount of the map         68         16         2,278    609
=============================  =========  =========  =======  ===========

Candidate A carries the count in engine_params[1] and the microcode's slot 3.
B1 and B count in the tone bank and the egress takes the count, B1 with a
one-cycle lookup of the head's presence bit and B with the lookup in two
registered steps. C counts the read bank's map in eight registered groups.

Candidate A changes the 250 register-file bits that the constant write port
reaches and the microcode fetch register, whose paths are among the slowest
of the layout. B1 and C leave the engine alone but build a wide select or
adder tree in one place, and B1's lookup shares a cycle with the count (the
Design Review, finding 21). B changes the fewest cells and keeps each new
path to one step of a short pipeline, and was taken. A further candidate, a
second 288-flop presence map in the ingress, was not built, since it needs
the same lookup as B and 288 more flops.

11 Clock Gating
===============

Release 1.2 does what release 1.1 does, bit for bit and cycle for cycle at
every port, at a lower power. Most of the saving comes from clock gates on
register groups that hold their value in most cycles. The gates are written
in the RTL as pde_clock_gate instances, and synthesis infers none of its own.

11.1 Rules
----------

Every gate takes the block clock clk and has scan_en as its test enable, so
that shift clocks every scan flop. Gates are not nested, so that no gated
branch of the clock tree hangs below another. A group's enable is high in every cycle in
which one of its registers can take a new value. It comes from registers
through a few levels of logic and never from the issue hazard check, the
register-file read path, result_ready or a threshold compare, because the
gate's clock arrives ahead of its registers' and its latch must be set up
before that edge. An arithmetic unit's stage is gated on the registered valid
that travels with its operation. The operand capture stage opens from the
fetched word, ahead of the hazard check, as the register file's write groups
do. A group that holds a register with a synchronous reset has rst in its
enable. SRAM input registers (address, data, enable and write) stay on the
ungated tree, against which the SRAMs' early clock is planned. The SRAM
wrapper's read-data register may be gated, through a second clock input.

Every port carries the same value as in release 1.1 in every cycle after
reset, valid or not. Internal registers that loaded in every cycle may hold
instead, where every use is qualified by a valid or phase bit.

A register at 155 MHz takes about 6 uW on its clock pin whatever its data
does (79.7 mW over 13,356 registers in the workload of release 1.1), and its
share of a leaf buffer and leaf net about 2.4 uW more. A gate and the leaf
buffer beside it take about 12 uW in every cycle. A group of n registers
that is closed for a share c of the cycles therefore saves about
8.4 n c - 12 uW, and pays from n c = 1.5. Groups are gated from n c of about
8, since each gate also brings an enable net and a branch of the tree.

11.2 Ingress, Phasor, Tone Banks, Forward Path and Egress
---------------------------------------------------------

The front and back units have 34 gates over 1,886 registers. The table below
gives each group with its enable and the cycles in which it is open in a
procedure of the sustained workload (LANES = 4, 3,919 cycles).

==============  ===========  =====  =========================================  =========
Group           Module       Bits   Enable                                     Open
==============  ===========  =====  =========================================  =========
config          ingress      146    rst or a configuration record accepted     0
snapshot        ingress      159    snapshot load or end record accepted       2
frame           ingress      14     rst, tone or end record accepted           289
slots 0, 1      ingress      120    procedure start armed on that slot         0.5
timers 0, 1     ingress      30     slot loaded, or slot armed and not due     498
engine          ingress      60     slot due                                   1
stage1          phasor       262    record_changed                             782
stage2          phasor       70     stage1_changed                             782
stage3          phasor       82     stage2_changed                             782
forward 0 to 2  forward      123    product or stage change flags              782
maps, 8 rows    tone bank    576    rst, bank switch to the other bank, or a   36.5
                                    write to that row at the queue head
lookup          tone bank    12     queue head valid or lookup pop             289
count           tone bank    30     rst, bank switch, start or a count change  289
slot            egress       18     rst or emit_valid                          4
packet          egress       120    slot valid or engine_start                 5
result          egress       64     source_changed or result valid last cycle  7
==============  ===========  =====  =========================================  =========

The phasor and forward stages load only at the edge after one at which the
record in front of them may have changed, so fwd_data follows release 1.1 in
every cycle, valid or not. record_changed is set when tone_data differs from
the input register, which it does in 19.8% of the workload's cycles. Their
saving therefore depends on what the modem drives while tone_valid is low:
with new data in every idle cycle these gates would stay open. The egress's
result register follows the same rule from its sources. The tone bank's
write queue, which drives every bank SRAM's data, address, enable and write
pins, stays on the ungated tree (section 11.1), as does the bank SRAMs' read
data.

11.3 Arithmetic Engine
----------------------

The engine has 27 new gates over 3,311 registers, and the register file keeps
its eight write-group gates. Each arithmetic unit has five, one for each
stage. The sequencer's fetch, word and select gates open on a superset of the
issue condition built from registers alone, and their registers keep their
own load condition behind the gate, so that no gate enable rests on the
hazard check (Design Review, finding 25).

======================  =====  ===============================================  ================
Group                   Bits   Enable                                           Open
======================  =====  ===============================================  ================
unit u operand          107    unit_capture (fetched word, ahead of hazard)      2,238/1,724/1,043
unit u row              359    operand_valid                                    1,595/1,164/824
unit u half             131    row_valid                                        1,595/1,164/824
unit u quotient         78     half_valid                                       1,595/1,164/824
unit u result           29     quotient_valid                                   1,595/1,164/824
select u (u = 0 to 3)   136    rst, word enable, a result in flight             2,483
                        or 34
fetch                   253    engine_start, word enable, or running with no    2,237
                               fetched word
word                    183    running and (no valid word or no hazard)         2,236
scoreboard              111    rst or an early or next result valid             1,804
slot                    18     word valid with its emit field                   8
stream queue l          48     push, or available and requested                 370
======================  =====  ===============================================  ================

Open counts of the units are given for units 0, 1 and 2. The later stages
of a unit hold their values while their valid is low, and every use of a
stage (the next stage, the register-file write, the bypass) is qualified by
that valid.

11.4 Path Lanes
---------------

Each lane has eleven new gates, one for each phase, and its old gate keeps
the 113 lane registers that no phase gate takes. Every phase enable is ANDed
with the lane enable (busy, proc_start or rst), so a phase gate never opens
while the lane gate of release 1.1 was closed. The table gives one lane's
gates at LANES = 4, with the open cycles of lanes 0 and 1 and, where they
differ, lanes 2 and 3.

==========  =====  ===========================================================  ============
Group       Bits   Enable                                                       Open
==========  =====  ===========================================================  ============
snapshot    98     proc_start                                                   1
port        81     read request or a bank read in its return window             846
fill        127    fill active, path start or rst                               304
sweep       238    fill within reach of the transform start                     175
transform   285    transform active, its wake window or rst                     2,011
tap         72     tap valid or path start                                      257
search      334    search active, its wake window, a held start or rst          275
phase       190    phase active, its wake, a return, CORDIC busy or rst         602
stream      163    stream part, credit, a held word or rst                      2,037/2,633
read A      32     a read in the cycle before                                   1,096
read B      32     a read in the cycle before                                   1,170
==========  =====  ===========================================================  ============

The search's ready flag stays on the lane clock, because at LANES 1 and 2
the stream clears it after the search gate has closed. The SRAM wrapper's
read-data register has a gate of its own on the block clock, and the SRAM and
its input registers stay on the lane gate. The clock tree gives each lane
SRAM a copy of the lane gate beside it, on the same enable and test enable,
so that the SRAM keeps its early clock (the Floorplan chapter, section 7).

12 Speed Grade
==============

Release 1.3 does what release 1.2 does, bit for bit and cycle for cycle at
every port, with the functional clock at 170 MHz (5.882 ns at the slow
corner), in release 1.2's die, core and pins and at release 1.1's clock
balance point. The RTL is release 1.2's, so the cycle counts of sections 5
and 6 are unchanged: the forward latency is 6 with a spread of 0, the result
latency is 3,885 cycles at four lanes, and the register file's read, the
bypass from the three unit results and the operand capture take one cycle
with no timing exception.

12.1 Targets
------------

The targets that change from release 1.2 are listed below. Every other
target of release 1.2 still holds.

=============================  ==================  ===============================
Figure                         Release 1.3         Release 1.2
=============================  ==================  ===============================
Functional clock               5.882 ns            6.451 ns
Setup slack, slow, with OCV    0.031 ns or more    0 or more
Workload power, typical        100 mW or less      125 mW or less
Mean register arrival, slow    1.638 to 1.718 ns   same
Mean register arrival, fast    0.682 to 0.762 ns   same
=============================  ==================  ===============================

The port budgets stay in nanoseconds (west 2.6, east 3.2, forwarded products
2.9), since the modem and the fabric bridge are unchanged. The setup margin
covers the metal fill, which is added after extraction. Its cost is
estimated on each filled GDS from the wire beside, under and over fill (run
026's method: 0.028 ns on release 1.2's GDS, 0.031 ns on release 1.3's),
and make signoff fails where sign-off's setup slack does not cover that
estimate.

12.2 Limits at 170 MHz
----------------------

Release 1.2's layout flow with the 170 MHz constraints was run to the routed
database and judged by sign-off's timing checks (run 038). The misses fall
into the classes below.

=========  ==================================================  ===============
Class      Cause                                               Worst at
                                                               sign-off
=========  ==================================================  ===============
Ports      The last forward stage lay outside the egress       -1.405 ns, and
           strip, so fwd_data crossed the die and the slew     port skew
           repair strung buffers on it                         0.57 ns
Logic and  Sequencer fetch, decode and select paths, launched  -0.121 ns,
skew       0.16 to 0.29 ns after their capture clock           65 endpoints
Gating     Word register to a register-file write gate         -0.035 ns
SRAM       Lane 0 SRAM b clocked 0.35 ns later than the other  -0.02 ns at
           lane SRAMs                                          global route
=========  ==================================================  ===============

Hold at the fast corner and every other port passed.

12.3 Floorplan
--------------

Synthesis flattens the forward stages into one register vector, so the last
stage is the top 41 bits of stage_data. The egress strip at the east edge
takes those bits by name, with the last stage's valid and gate. Release 1.2's
plan matched the stage index instead, which put one bit of the first stage in
the strip and left the last stage to the placer. The placer put it in the
south-west, about 2.5 mm from the east pins, and the routed-layout repair then
strung a chain of buffers on one output. With the strip restored, fwd_data
has 1.86 ns of setup slack, and the last stage's registers sit near the mean
arrival, which brought the port registers' spread from 0.57 to 0.24 ns and
the register skew from 0.90 to 0.71 ns (run 038a).

12.4 Clock Tree
---------------

The tree is release 1.2's (Floorplan, section 7). It balances stages, not
delay, so after placement the groups' mean arrivals spread from 0.24 ns
before to 0.45 ns after the mean. A balance step that timed the first tree and
moved each group by whole levels was tried (run 038b) and is not used: one
level was worth 0.47 to 0.63 ns rather than 0.25 ns, the rebuilt upper levels
moved the groups that were not moved, and the mean went 68 ps later. The
placement estimate is also a poor guide to the routed arrivals: the sequencer's
ungated fetch_pc group read 0.12 ns early on placement and 0.28 ns late
after routing. With the floorplan of section 12.3 the routed tree meets the
balance point within 4 ps at both corners.

The SRAMs are clocked ahead of their read registers. Their read takes 5.1 to
5.5 ns from clock to output at the slow corner, and with the register's setup
and the uncertainty the clock must lead by about 0.17 ns. The tree gives the
lane and bank SRAMs about 0.6 ns. A larger lead gives the SRAM inputs more
hold margin, not less, since the input registers launch at the later edge.
The bank SRAMs' write-queue data is the design's least hold slack at the fast
corner (0.031 ns, run 038c).

12.5 Routed-Layout Repair and Logic
-----------------------------------

The sequencer's decode (section 9) already computes both candidates for the
next word against the scoreboard as it will stand, and the late advance only
steers the select and hazard registers. Its paths at 170 MHz close in the
repair on the routed layout: ten rounds at a setup margin of 0.15 ns gave
+0.107 ns at sign-off, against +0.033 ns from six rounds at 0.10 ns on the
same routed database (run 038c). No RTL change was needed.

13 Build Stability
==================

Release 1.4 does what release 1.3 does, bit for bit and cycle for cycle at
every port, in the same die, core and pins, at the same balance point and at
170 MHz. Its RTL, synthesis and layout flow are release 1.3's, with two
changes: no report in a stage can change that stage's database, and the fill
step fills Activ and GatPoly as well as metal. Release 1.4's release build,
at placement seed 1, has release 1.3's layout.

13.1 Targets
------------

Every target of release 1.3 holds. Release 1.4 adds the targets below.

==================================  =====================================================
Target                              Measure
==================================  =====================================================
Closure across builds               builds at placement seeds 1, 2 and 3 each pass
                                    sign-off's slack, clocks and electrical checks, with
                                    setup at slow at least the fill estimate, hold at
                                    fast at least 0 and the clock-arrival goals met
Routed-layout repair                a trim of what global route left, not the step
                                    that closes the layout
Reports                             a stage's database is the same with and without
                                    its reports
Activ density                       at least 35.5% on the filled GDS (least 35%)
==================================  =====================================================

13.2 Spread Between Builds
--------------------------

Builds of release 1.3's sources at seeds 1 and 2 (run 040) part by 0.7 ns at
global route (-0.152 against -0.862 ns) and by 0.38 ns after the routed repair
(+0.037 against -0.344 ns). Seed 2 then misses on every path class of the
engine at once, by 0.25 to 0.34 ns: the sequencer's fetch, decode, select and
hazard paths, the register file's read and write, the issue paths and the
units. Four causes were measured.

- The placement and global-route estimates take the platform's layer values,
  while extraction takes the kit's rules; global routes read seed 1 0.73 ns
  better than its extraction, and weak cells on long wires, which the
  estimates hide, stay until the routed repair.
- The sequencer is flattened into the engine, and its registers and logic
  stand in different places in each build, up to 1,600 um from the select
  registers at the register file's west edge.
- The clock root is put at the clk pin under a lane SRAM's keep-out, and legal
  placement moves it to the nearest free site, which was 480 um away in seed
  2. Seed 2's mean arrival came out 0.156 ns later than seed 1's.
- The tree stage's port budgets hang on the wires estimated when its SDC is
  read, which release 1.3's clock-group report set by the way (section 13.4).

13.3 Levers Tried
-----------------

Six attempts, each at seeds 1 to 3, changed the flow at those causes (run
041). None held at all three seeds, and each gave seed 1 another layout than
release 1.3's, which then did not close.

========================================  ===========  ===========  ===========
Attempt                                   Seed 1       Seed 2       Seed 3
========================================  ===========  ===========  ===========
Estimates from the extraction rules       -0.215 (1)   -0.806       -1.098 (1)
Sequencer strip, estimates, fixed root    -2.324 (2)   -0.235 (2)   -1.849 (2)
Fixed root, report fix, repair passes     -0.422       +0.155       -0.062
The same, 0.3 ns held at synthesis        -0.226       -0.877       -1.466 (1)
Root beside the pin, outside regions      -0.243       -0.089       -0.145
========================================  ===========  ===========  ===========

The figures are the flow's setup slack at slow in ns after the last routed
repair round, or (1) at the round where the run was stopped as not
converging, or (2) at global route, where the strip's runs were stopped. The
strip was also built without the fixed root, at seed 2 alone (-3.123 ns at
global route), which makes the sixth attempt.

With the root fixed, the tree's mean arrival no longer moved with the seed
(1.945, 1.944 and 1.922 ns on tree-stage estimates), but the fixed buffer
joined an SRAM wrapper's region. Fixed beside the pin outside every region,
where legal placement had put release 1.3's, it gave seeds 2 and 3 the
balance point and -0.043 and -0.098 ns of setup at sign-off, while seed 1
ended at -0.195 ns, 77 ps late. The RTL options of the plan (the microcode
ROM emitting each word's register and write masks, predecoded source fields)
were not taken: they do not reach the register-file, issue and unit classes
that limit seed 2, and the review found no area left for them in the flows
that were tried (design review, findings 47 and 52).

13.4 Reports
------------

The tree stage reads the SDC once the tree is built, and the SDC takes its
port budgets from the register nearest the mean clock arrival, as found on
the wires estimated at that moment. The stage now estimates the wires as a
stated step just before the read, and every stage saves its database before
its reports. Built again with these scripts, seed 1's place, tree, route and
ECO DEFs are byte-identical to release 1.3's, and the tree stage gives the
same DEF without its clock-group report (run 040, section 4).

13.5 Weaknesses
---------------

The route, ECO and finish stages read the SDC before their wires are loaded,
so their port budgets' reference register is chosen on unwired arrivals;
sign-off chooses its own on its extraction. Each SRAM's clock leaf buffer is
moved 221 to 342 um from the SRAM's clock pin by legal placement; the SRAMs'
read setup and input hold pass at sign-off. The mean clock arrival of a
build depends on where legal placement puts the root buffer.

14 Production Flow
==================

Release 1.5 is release 1.4's RTL, bit for bit, at the specification's 155
MHz (6.451 ns), in release 1.1's footprint and at its clock balance point,
built by a flow meant to close at any placement seed. The flow differs from
release 1.4's in its wire estimates, its clock tree and its repair steps.

14.1 Targets
------------

The targets of release 1.4 hold at 6.451 ns, with the power goals of release
1.3 scaled by 155/170. Release 1.5 adds the targets below.

==================================  =====================================================
Target                              Measure
==================================  =====================================================
Closure across builds               builds at placement seeds 1, 2 and 3, and once at 4
                                    and 5, each pass sign-off's slack, clocks and
                                    electrical checks and the clock-arrival goals
Estimates                           global route within 0.3 ns of the routed layout's
                                    setup before the routed repair, at every seed
Routed repair                       the routed layout reads at least -0.3 ns before it
Balance point                       the mean flop arrival within 40 ps of 1.678 ns slow
                                    and 0.722 ns fast, reached by a stated step
Constraints                         every stage reads the SDC after its wires are loaded
Power                               at most 91 mW (clock 17.3, registers 34.6,
                                    combinational 24.6, SRAMs 18.2)
==================================  =====================================================

14.2 Estimates
--------------

The placement and global-route estimates take layer values fitted to the
flow's own extraction of a routed layout (flow/layer_rc.tcl, written by
``make layer-rc`` from run 043's build at seed 1). Every 40th signal net by
name, 3,200 of them, gives its routed length on each layer and its cuts from
the routed DEF and its extracted resistance and capacitance from the flow's
SPEF. A least-squares fit takes the cuts at the LEF's resistance and gives
each routing layer its resistance per micron and the thin metals one
capacitance per micron; each corner's capacitance is scaled as its extraction
is (1.12 at slow, 0.88 at fast). The placement estimate's single wire value
is the platform's, scaled by what it missed of the extraction on the sampled
nets of 200 um and more. The fitted values are these.

=============  ==============  ================
Layer          Ohm per um      fF per um, nominal
=============  ==============  ================
Metal2         0.434           0.187
Metal3         0.438           0.187
Metal4         0.438           0.187
Metal5         0.439           0.187
TopMetal1      0.008           0.205
Placement      1.523           0.243
=============  ==============  ================

``make wire-check`` gives, for any build, the ratio of estimated to
extracted wire capacitance and resistance of the sampled nets by routed
length. Nets under 50 um come out at 1.5 to 1.6 times their extracted
capacitance on global routes, since global routing gives every pin its
gcell; the long nets that carry the wire delay come out within a few
percent.

14.3 Clock Tree
---------------

The tree is built as in release 1.2 (section 11.4), with these changes.

- The floorplan designs the root's site: the free row position nearest the
  clk pin that no keep-out or region covers, with CLOCK_ROOT_ROOM of row for
  the root and its chain, held free in global placement by a soft blockage.
  The root is fixed there.
- Buffers whose loads are mostly clock gates take at most CTS_GATE_CLUSTER
  (four) of them, for shorter wires to the gates.
- Clock nets that drive no register or SRAM are routed on Metal5 and
  TopMetal1.
- Each SRAM's leaf buffer, and the copy of its clock gate, starts just outside
  the keep-out in front of the SRAM's clock pin.
- Register groups (the registers behind one clock gate, or behind one
  ungated level-2 buffer) are balanced by delay on the tree stage's
  estimates: a group later than the mean by more than 50 ps takes a size up
  on its own tree's buffers above the leaves (twice at most) and then, if
  still 100 ps late,
  moves a level up the tree where the buffer there has a load to spare; a
  group earlier than 50 ps takes a buffer in front of it, of the size that
  brings it nearest the mean. SRAMs and the gate copies that clock them keep
  their lead.
- The mean is brought to the balance point by a chain of at most two cells
  between the port and the roots, chosen at the tree stage by timing at the
  roots' loads among those that fit the site, aimed at the balance point plus the tree stage's
  measured offset from sign-off (CLOCK_TREE_OFFSET). On the routed layout the
  mean is measured on the flow's extraction plus its offset from sign-off's
  (CLOCK_SIGNOFF_OFFSET), and where either corner stands more than 15 ps
  off it is trimmed by level-2 sizes, in the number that leaves the larger
  of the two corners' offsets least.
- CLOCK_ROOTS (two) root buffers share the tree's top level, side by side on
  the root site. Each takes a run of the top level's buffers from west to
  east, cut where the runs' widths and their heights from the site add up
  least, so that no root's net runs to both sides of the site.
- Leaves start at sg13g2_buf_2 and take sg13g2_buf_4 or sg13g2_buf_8 where
  a clock pin would see more than 130 ps at the slow corner.

14.4 Placement and Repair
-------------------------

Timing-driven placement and the repair of the placement stage are timed at
5.882 ns (PLACEMENT_PERIOD, the functional SDC's period where the placement
stage sets one), since at 6.451 ns the lanes' registers stood further apart
and release 1.4's tree came out 80 ps later on them (run 043). Against
attempt 6, this took seed 1's mean 23 ps earlier at slow and 12 ps at fast
and its setup from -0.127 to +0.092 ns, left seed 2 within 10 ps, and seed
3 came out 0.2 ns later (run 044, attempt 8). Every later stage, the views
and sign-off time the design at 6.451 ns.

Global route is a stage of its own. Its passes repair setup with a margin of
ROUTE_SETUP_MARGIN and then hold in both modes on the global-route
estimates, route the changed nets again, and stop at the first pass that
gains less than 10 ps; the best pass's database is kept. The routed stage's
rounds mend hold below ECO_HOLD_MARGIN in both modes, size up leaves whose
routed slew exceeds CLOCK_LEAF_SLEW, repair slew and setup, lock every cell
that they did not change around legal placement, and route what changed;
they end after ECO_PATIENCE rounds without gain, and the stage keeps the
best round: one with no router violation or antenna left, its mean within
30 ps of the balance point and no slew or capacitance violation (scan_en
free) comes first, then the least setup and hold misses, then the most
setup. The router report of the kept round's layout is kept with it.

Every stage loads its wires (estimated or extracted), reads the SDC, which
picks the port budgets' reference register on those wires, and loads the
wires again, which times the SDC's port loads; each stage's log names its
reference register.

14.5 Results
------------

Eight attempts, each built at placement seeds 1, 2 and 3 (run 044), measured
the flow against these targets. The flow kept is attempt 8's, with the
routed stage's choice of round corrected, and with the roots split west and
east, sg13g2_buf_2 leaves, no leaf size-ups and the routed trim on both
corners (run 047). Seeds 2 and 3 were not built with run 047's flow.

==================================  =====================================================
Target                              Attempt 8, seeds 1 / 2 / 3; run 047 at seed 1
==================================  =====================================================
Estimates                           global route +0.015 / -0.309 / -1.224 ns against
                                    +0.092 / -0.211 / -0.770 ns routed: met at seeds 1
                                    and 2; run 047 +0.132 against +0.115 ns
Routed repair                       +0.092 / -0.211 / -0.770 ns before it: met at seeds
                                    1 and 2
Balance point                       +11 / +67 / +236 ps at slow, +49 / +83 / +182 ps at
                                    fast: not met; run 047 at sign-off 1.655 ns slow and
                                    0.744 ns fast (-23 and +22 ps): met
Closure across builds               not met; run 047 at seed 1 gives SIGNOFF PASS
                                    (setup +0.199 ns, hold +0.032 ns), seeds 2 and 3 not
                                    built with its flow
Constraints                         met; each stage's log names its reference
Power                               run 047: 86.78 mW, clock network 15.80 mW against
                                    17.3: met
Utilization as placed               run 047: 64.4% against at most 64%: not met
==================================  =====================================================

The balance point's fast figure is 0.430 of its slow one, and a buffer
stage's fast delay is 0.39 to 0.43 of its slow one, while the tree's top
wires keep 0.74 to 0.87 of theirs. The trims by cell sizes move the fast
mean much less than the slow one (every level-2 buffer a size up: -13 ps
slow, -1 ps fast), so the fast mean is set by the top wires. Split west and
east, the roots' nets no longer run to both sides of the root site, and the
root stage's wire fell from 154 to 117 ps at slow and from 114 to 90 ps at
fast; the routed trim then centres the two corners. A wide rule on the top
two levels' nets lowered their resistance by only 20 to 30% in the flow and
was not kept. The routed means of one flow part by up to 0.23 ns between
seeds (attempt 8), so the balance point is met at seed 1 alone.

14.6 Weaknesses
---------------

The routed repair's rounds can make the layout worse after the first, even
with the unchanged cells locked, so the stage keeps its best round, which must
be free of slew and capacitance violations. Global routes read the nets under
50 um at 1.5 to 1.6 times their extracted capacitance. The tree stage's offset
from sign-off moved by up to 0.1 ns between attempts, so its aim holds only
for the tree that it was measured on. The clock estimate takes the fitted
Metal4 values and is not fitted to clock nets of its own. An SRAM's read
register can still end away from its pin after repair (attempt 6, seed 3: 95
fF on A_DOUT). Without leaf size-ups the late groups stay later, and the
register skew at seed 1 is 0.82 ns (0.72 ns in run 046). The routed stages
of run 047 hold 25,320 repair cells, which take the utilization as placed
to 64.4%.