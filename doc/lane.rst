.. ============================================================================
.. lane.rst  Path lane algorithms
.. ============================================================================

==========
Path Lanes
==========

1 Operation
===========

Each lane owns two SRAMs (A and B). With four lanes each lane processes one
antenna path of a procedure. With fewer, lane l takes paths l, l + LANES and
so on in turn, and works on two of them at once (section 8). The lane takes
the gating map, the threshold factors and min_weight from the procedure
snapshot at its start.

Every procedure runs all four paths through the lanes, whatever its
path_present mask, so that the stream lengths and the schedule are fixed. A
path without tones has every presence bit clear, and its stream follows from
the rules below (all weights 0, gate 0). So has a path whose tones all lie
above channel 71, although its path_present bit is set.

2 Fill
======

The lane reads the path's 72 bank words, channel 0 to 71. A channel k is valid
when its presence bit is set and its gate bit is clear. Its weight is

::

    w[k] = quality[k] + 1   if valid
    w[k] = 0                otherwise

The grid X[k] (I and Q, 15 bits) is the bank product where the channel is
valid. Elsewhere, with L the nearest valid channel below k and R the nearest
valid channel above k:

* both exist: for each of I and Q,
  ``X[k] = X[L] + ((X[R] - X[L]) * ((k - L) * RECIP[R - L]) + 2**15) >>> 16``,
  where ``RECIP[d] = floor(2**16 / d + 1/2)``;
* only L exists: X[k] = X[L];
* only R exists: X[k] = X[R];
* no valid channel: X[k] = 0.

The lane keeps w[k] for the whole procedure, and sums W = sum of w[k]. Bins 0 to
71 of the transform input are X[k], sign-extended to 16 bits, and bins 72 to 255
are zero.

3 Transform
===========

The transform is a 256-point radix-2 decimation-in-frequency inverse FFT in 8
passes, natural order in and bit-reversed order out. A word holds I in bits
31:16 and Q in bits 15:0. Pass s (0 to 7) has span h = 128 >> s. For each pair
(i, i + h) in a block of 2h words, with m = i mod h and twiddle index
t = m << s:

::

    sum  = a + b                                  17 bits
    x[i]     = sat16((sum + 1) >>> 1)
    diff = a - b                                  17 bits
    pr = diff_re * W_re[t] - diff_im * W_im[t]
    pi = diff_re * W_im[t] + diff_im * W_re[t]
    x[i + h] = sat16((pr + 2**15) >>> 16),  sat16((pi + 2**15) >>> 16)

    W_re[t] = round(32767 * cos(2 pi t / 256))
    W_im[t] = round(32767 * sin(2 pi t / 256))    t = 0 .. 127

round() is to nearest with ties away from zero. sat16 saturates to
[-32768, 32767]. In pass 0 the inputs at 128 and above are zero and are not
read. After pass 7, bin n lies at address bitrev8(n).

4 Search
========

For each output bin n, ``m[n] = y_re[n]**2 + y_im[n]**2`` (unsigned, 31 bits).
The peak is the largest m[n] and the noise floor is
``noise = (sum of m[n] over the 256 bins) >> 8``. The threshold is

::

    T = max((peak * peak_factor) >> 8, (noise * noise_factor) >> 4)

The first path is the lowest n with m[n] > T, m[n] >= m[n-1] and
m[n] >= m[n+1], where n - 1 and n + 1 wrap modulo 256. If there is none the
path is not found, its bin n is 0, and the three values below are taken at
n = 0 (m[255], m[0], m[1]) in the same way.

The lane hands the bin n and the three values m[n-1], m[n], m[n+1] to the
engine, each shifted right by the same s, the least s >= 0 for which
``(max of the three) >> s`` is below 2**23. The path passes gating when it
is found and W >= min_weight.

5 Phase
=======

For each channel k (0 to 71) the lane reads the bank word again and computes
its phase by CORDIC in vectoring mode. A word whose presence bit is clear has
phase 0. Otherwise, with I and Q the 15-bit product:

::

    if I >= 0:  x = I << 2,    y = Q << 2,    z = 0
    else:       x = -I << 2,   y = -Q << 2,   z = 2**23
    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    phase = z modulo 2**24, as 24-bit two's complement

    ATAN[i] = round(2**24 * atan(2**-i) / (2 pi))

x and y are 20-bit two's complement, which holds every value reached.

6 Stream to the Engine
======================

Each lane sends 221 words to the engine's load port for each path that it
processes, in the order below, and sends its paths in turn (l, l + LANES and so
on). The engine takes them as its program requires. A phase word is
sign-extended to 32 bits, and every other word is unsigned and zero-extended.

=========  =====  ================================================================
Part       Words  Content
=========  =====  ================================================================
weights    72     w[k] for k = 0 to 71, available once the fill is done
search     5      gate (1 if the path passes gating, else 0), bin n, m[n-1] >> s,
                  m[n] >> s, m[n+1] >> s
phases     144    phase[k], then w[k], for k = 0 to 71
=========  =====  ================================================================

7 Schedule
==========

Every step of the lane takes a fixed number of cycles. The time at which a
stream word is first offered therefore depends only on when the engine took
the words before it, never on the data. The weights are read again from the
bank, one every second cycle. With four lanes the phases are computed by the
CORDIC into SRAM A once the last pass has read it, one every eight cycles,
and each phase pair is offered when its phase is written. With fewer lanes
the phases go from the CORDIC straight into the stream FIFO once the search
words are in it, at most one channel every four cycles (section 8.6).

The table below counts cycles from the cycle in which proc_start is high
(cycle 0) for the first path of a lane, with the engine taking every word in
the cycle in which it is offered.

======================================  ==============  ==============
Event                                   LANES = 4       LANES = 2 or 1
======================================  ==============  ==============
Last bank word of the fill returned     149             149
First weight offered                    153             153
Last weight offered                     295             295
Last grid value into the first pass     301             301
Last write of the transform             2,139           2,139
Search words ready                      2,408           2,408
Search words offered                    2,410 to 2,414  2,410 to 2,414
First phase offered                                     2,438
Last word offered                       2,709           2,745
======================================  ==============  ==============

With fewer than four lanes, path j of a lane (path l + j LANES) starts at
cycle 2,242 j, and each event of the table but the weights comes 2,242 j
cycles later than for path 0. The weights of path j follow the phases of
path j - 1 in the stream, and with the engine taking every word at once they
are offered from cycle 2,242 j + 511 to 2,242 j + 653. The last search words
of a lane are offered at cycle 4,656 with two lanes and at cycle 9,140 with
one. A word that the engine takes late delays only the words behind it in
the stream. It delays a later path only if the search words of a path are
still outside the FIFO when the transform of the next path ends (section
8.3), which the engine program never causes (Arithmetic Engine chapter,
section 9).

8 Sequencing with Fewer Lanes
=============================

8.1 Overlap
-----------

With fewer than four lanes a lane transforms path j + 1 while the engine
takes the search words and phases of path j. Path j + 1 starts 102 or 103
cycles after the search of path j, so its fill runs beside that search, and
its first pass writes the SRAM that the search has just finished scanning.
The phases of path j are read from the bank through the CORDIC into the
stream FIFO as the engine takes them, and no phase is kept in an SRAM. The
algorithms of sections 2 to 6 and the stream order are unchanged.

This section applies with LANES of 2 and 1. With four lanes each lane has one
path, and it is built as in sections 2 to 7.

8.2 SRAM Roles
--------------

The roles of SRAM A and B alternate from path to path. The table below gives
them for path j of the lane, with j counted from 0 in each procedure. The
passes between pass 0 and pass 7 alternate between the two SRAMs as in
section 3.

=========================================  ==========  ==========
Use                                        j even      j odd
=========================================  ==========  ==========
Fill scratch (first and second sweep)      B           A
Pass 0 output, pass 7 input                A           B
Pass 7 output (m[n]), search scan          B           A
=========================================  ==========  ==========

The scratch of path j + 1 is therefore the SRAM that pass 7 of path j has
read, and its pass 0 writes the SRAM that the search of path j scans. The
role bit is j modulo 2 (path_q[0] of the lane). The fill reads it from
path_q, which holds through the fill, and the transform and the search
register it at their start. Each exchanges its own A and B requests and read
data by it.

The accesses that set the start of path j + 1 are listed below. Q is the
cycle in which the search of path j starts, so that its count 0 falls in
cycle Q + 1, and P is the cycle in which path_start of path j + 1 is high. An
SRAM cycle is the cycle in which a request sits in the SRAM input register.

=========================================  ====================
Access                                     SRAM cycles
=========================================  ====================
Last pass-7 read of path j                 Q - 6 at the latest
Search scan of path j                      Q + 6 to Q + 263
First-sweep writes of path j + 1           from P + 8
Pass-0 writes of path j + 1                P + 162 to P + 305
=========================================  ====================

P must therefore be at least Q + 102. pde_search gives a one-cycle release
at count 99 of the search (cycle Q + 100), and the lane raises path_start in
the first cycle from Q + 102 on in which beat_q is low, so that the fill's
requests fall on decision cycles. P is Q + 102 or Q + 103. In the schedule
a search starts 2,139 cycles after its path, and P follows the start of path
j by 2,242.

8.3 Search
----------

A search starts when its transform is done and the search words of the path
before have gone into the FIFO. Until then the transform's done is kept as a
pending start. The ready flag is set as before and cleared by the stream's
push of the fifth search word, no longer at the next path_start. The gate
takes weight_sum >= min_weight at the start of the search, because the next
fill clears weight_sum from cycle Q + 102 on. The peak and the total are
still cleared at path_start, which comes after the threshold has been formed
at counts 1 to 9. The pending start never waits in the engine's schedule, but
it keeps the search words of a path whole while the engine holds the stream.

8.4 Zero Bins
-------------

The fill writes no zeros into bins 72 to 127 and 200 to 255, because with
exchanged roles the SRAM of pass 0 is still being scanned during the fill.
Pass 1 reads those bins as zero instead. A flag set for each pass-1 read
whose address has bits 6:0 at 72 or above travels with the read for three
cycles and forces the read data to zero where pass 1 takes it. Pass 0 would
have written zero to those bins, so the transform is unchanged, and the
stale words left there are never used.

8.5 Bank Reads
--------------

The read port of a lane has three owners, in this order of priority: the
fill, the phase step and the stream's weight reads. The fill takes the
decision cycles of its 72 requests at their fixed counts, and the others take
the decision cycles that it leaves. The phase step and the weight reads never
ask together, because the stream works on one part of one path at a time.
read_path is a register, loaded at each granted decision with the path of its
owner: the fill's path, or the stream's path for the phase step and the
weight reads.

With two lanes both paths of a lane have the parity of its index, so
read_slot keeps its meaning. With one lane the paths alternate in parity from
one request to the next, and a request whose parity differs from the last
could miss both cycles of its window. The tone bank therefore holds
read_slot high in every cycle with one lane, where no other lane can meet the
lane on an SRAM.

8.6 Stream
----------

The stream runs through the paths of the lane on its own path counter, from
proc_start to the last word of the last path, independently of the path
that the fill and the transform work on. Its parts follow section 6, in turn
for each path, as listed below.

=========  ====================================================================
Part       Source and next part
=========  ====================================================================
WEIGHTS    one bank read per granted decision while the FIFO has room for one
           more word; SEARCH after the 72nd return
SEARCH     one search word per cycle while the search is ready and the FIFO
           has room; the fifth push clears ready, starts the phase step and
           moves to PHASES
PHASES     the phase step's words; after the 144th push, WEIGHTS of the next
           path, or DONE after the last path
DONE       finished once the FIFO and the output register are empty
=========  ====================================================================

The phase step reads channel k of the stream's path from the bank in a
decision cycle in which the FIFO has room for two more words, and never in
the decision cycle after its last read, because the CORDIC takes a word
every fourth cycle. The phase is pushed into the FIFO 23 cycles after the
decision, and the channel's weight in the next cycle. The phase step holds
the weight in a register for that push, because with inputs four cycles
apart the CORDIC's tag output already belongs to the next channel then. A
word without presence has phase 0, as in section 5. The credit counts each word from its
read decision or push until it leaves the FIFO, so no source overfills the
FIFO however the engine takes the words.

The FIFO holds 12 words with fewer lanes. The phase words of a channel are
offered 25 cycles after its read decision at the earliest, and the engine's
phase loop takes two words of a lane every 6 cycles. With 10 entries the
credit just covers that loop, and 12 keep it fed with a phase return up to
10 cycles later than planned. With 8 entries the result would come about 30
cycles later, and with 6 entries about 180, by the engine model.

8.7 RTL Changes
---------------

The changes below apply with LANES of 2 and 1. Every one of them is left out
at elaboration with LANES = 4 (OVERLAP = LANES < 4 in pde_lane, passed to the
units), so the LANES = 4 design is the frozen one. The ports that the units
gain are tied off with four lanes, and the synthesized LANES = 4 netlist is
identical to that of the frozen RTL.

==================  ===========================================================
Module              Change
==================  ===========================================================
pde_lane            read_path becomes a register, loaded at each granted
                    decision with the owner's path, and reset to INDEX
pde_lane            read priority fill, phase step, stream
pde_lane            release_q is set by the search's release and cleared at
                    path_start
pde_lane            next_path_q is set in a cycle with release_q and beat_q
                    high while paths are left, and busy_q falls when the
                    stream has finished its last path
pde_lane            the role bit path_q[0] goes to the fill and the transform,
                    and to the search
pde_lane            tap_valid_q is set by a pass-7 write to A or B, and
                    tap_value comes from the input register of that SRAM
pde_lane            the phase step is started by the stream and feeds it
pde_lane            stream DEPTH is 12
pde_lane            assertions check that at most one of the fill, the
                    transform and the search requests each SRAM in a cycle
pde_lane            a cover property (fill_over_waiting) marks a fill decision
                    taken while a phase or weight read waits
pde_lane_fill       a swap input sends the scratch requests to A and takes
                    their read data from A (a_read_data input added)
pde_lane_fill       no zero writes
pde_fft             a swap input, registered at start, sets from_a_q at start,
                    and each pass end sets from_a_q to !pass_q[0] ^ swap
pde_fft             a zero flag of three stages for pass-1 reads of bins 72 to
                    127 and 200 to 255 forces source_data to zero
pde_search          a swap input, registered at the search start, sends the
                    scan to an A port (a_enable, a_address, a_read_data)
pde_search          start_pending_q holds a start while ready is high
pde_search          a taken input clears ready, and path_start no longer does
pde_search          weight_ok_q is registered at the search start
pde_search          a path_release output pulses at count 99
pde_search          a cover property (pending_start_taken) marks a start that
                    was kept pending
pde_lane_phase      it is started by the stream
pde_lane_phase      a request needs the stream's room, a decision cycle that the
                    fill leaves free and no request at the decision before
pde_lane_phase      the CORDIC result (24-bit phase, 3-bit weight) goes to the
                    stream instead of SRAM A, the weight from a register
pde_lane_stream     only proc_start starts it
pde_lane_stream     a stream path counter of 2 bits is an output for read_path
pde_lane_stream     the credit adds 2 for each phase read, and a room output is
                    high while the credit is below DEPTH - 1
pde_lane_stream     PHASES pushes the phase step's words and counts 72 pairs,
                    then moves to WEIGHTS of the next path, or to DONE
pde_lane_stream     a search_taken pulse marks the fifth search push
pde_tone_bank       read_slot is held high with LANES = 1
pde_pkg             gap_cycles of LANES 2 and 1 are 5,256 and 9,723, 10 cycles
                    after the every-lane-idle edge
block testbench     latency and gap references of LANES 2 and 1, given to it
                    as plusargs by the CI target bench-lanes
lane unit test      the dumps of the pass-0 and pass-6 outputs and of m[n] read
                    the SRAM of the path's role, and the pass-0 dump covers
                    addresses 0 to 71 and 128 to 199
lane unit test      cases that hold stream_ready low, with a reset in the
                    pending wait, and at take rates of 2 and 5 %; the covers
                    above must be hit, the steady schedule must equal the
                    engine model's lane timing word by word, and the stream
                    FIFO must have the model's depth
==================  ===========================================================

The engine, its unit latency of 5, its issue rules and the microcode images
are unchanged.

8.8 Hazards
-----------

The hazards below were worked through for the change.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Hazard
     - Case
     - Cover
   * - one SRAM, two paths
     - The fill of path j + 1 meets pass 7 or the search of path j.
     - The roles alternate (section 8.2), and P is at least Q + 102. The
       assertions in pde_lane check every cycle of the lane unit test.
   * - unwritten SRAM words
     - Pass 1 reads bins 72 to 127 and 200 to 255, which the fill no longer
       writes.
     - Pass 1 takes them as zero (section 8.4). The lane unit test compares
       every output of pass 6 and every m[n] with the lane model.
   * - bank read port
     - The fill of path j + 1 asks while the stream still reads path j, with
       the engine held.
     - The fill has priority at its fixed counts, and the other owners wait,
       at times that do not depend on the data. The lane unit cases that hold
       the stream into the next fill or take 2 or 5 % of the words must hit
       fill_over_waiting, and they fail on a copy in which the fill loses the
       port.
   * - slot parity
     - One lane alternates the parity of its paths from request to request.
     - read_slot is held high with one lane. With two lanes the parity of a
       lane is fixed.
   * - stream order
     - A weight read of path j + 1 returns ahead of the last phase of path j.
     - A part starts only after the last push of the part before, and the
       CORDIC pushes at least 4 cycles apart.
   * - FIFO overflow
     - The engine stops taking words.
     - The credit counts every word from its decision to its pop, and each
       source checks room for its 1 or 2 words.
   * - search words
     - The scan of path j + 1 would start before the words of path j are
       pushed.
     - The search start waits while ready is high (section 8.3). The lane
       unit cases that hold the stream across the next transform must hit
       pending_start_taken, and they fail on a copy without the pending
       start.
   * - gate and threshold
     - The fill of path j + 1 clears weight_sum, and its path_start clears
       the peak and the total.
     - weight_ok is taken at the search start, and the clear comes after
       counts 1 to 9.
   * - decision grid
     - A path start that realigned beat_q would cut a read window.
     - Later paths start only in a cycle with beat_q low, so beat_q runs on
       unchanged.
   * - fixed cycle count
     - A wait follows the data.
     - Every condition is a fixed count or the progress of the stream. The
       lane unit test with LANES of 2 and 1 requires the same schedule of
       every path in each case that takes every word at once, equal word by
       word to the engine model's lane timing, and fails on a copy whose phase
       step waits after a channel without presence. The block testbench's
       workload runs with LANES of 2 and 1 (bench-lanes) require the same
       result latency for every procedure.
   * - admission gap
     - The lanes are idle earlier, and a bank is read until the last phase of
       the last path.
     - GAP follows the new every-lane-idle edge by 10 cycles, and no bank
       read comes later than that edge.
   * - reset
     - Reset comes with two paths in work, or with a bank read or a CORDIC
       word in flight.
     - Every new control register is reset (read_path, release_q, the pending
       start, ready, the stream path, part and credit, the FIFO pointers and
       the phase step's state). Returns in flight are dropped with
       window_pipe_q and the CORDIC's valid flags. The lane unit test resets
       in the fill, the transform, the stream and the pending wait, and
       starts a procedure in the first cycle after each reset.
   * - four lanes
     - The frozen design would change.
     - Every change is under generate on OVERLAP, and the synthesized
       LANES = 4 netlist is identical to the frozen one.
