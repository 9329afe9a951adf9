.. ============================================================================
.. engine.rst  Arithmetic engine and microcode
.. ============================================================================

=================
Arithmetic Engine
=================

1 Organization
==============

The engine holds three identical arithmetic units, a register file of 32
entries of 32 bits in flops, and a sequencer that issues one microword per
cycle from a ROM. The units compute one operation form. The register file has
13 read ports (four operands for each unit and one for the egress) and 5 write
ports (three unit results, the lane load port and the constant port).

2 Operation
===========

Each enabled unit operation reads four registers a, b, c and d. An operand is
the low 24 bits of its register, taken as two's complement. Register 0 reads
as zero, and writes to it are dropped.

::

    A = sx24(R[a])   B = sx24(R[b])   C = sx24(R[c])   D = sx24(R[d])
    S = sx24(B + D)                           sum wraps to 24 bits
    P = A * S                                 48-bit signed, exact
    Q = (P + 2**(k-1)) >>> k   for k > 0      rounded arithmetic shift, ties up
    Q = P                      for k = 0
    R[dst] = sat32(Q + C)                     saturated to [-2**31, 2**31 - 1]

The shift k (0 to 47) is a field of the microword. round() in this chapter is
the unit's rounded shift above, to nearest with ties toward plus infinity.
Because an operand is the low 24 bits, any value that is read as an operand
must lie in [-2**23, 2**23 - 1], or it wraps. Phases use that wrap on
purpose: a phase is held in turns scaled by 2**24, so a sum of phases wraps
modulo one turn.

3 Pipeline
==========

A microword issues in cycle t. The register file read, the bypass from the
three unit results and the operand capture take that one cycle. The result of
a unit operation is available by bypass to a microword that issues in cycle
t + L and is in the register file from cycle t + L + 1. The unit latency L is
5.

The registers of a unit stand as listed below, with the edges counted from
the start of the issue cycle t.

=======  =====  ==============================================================
Stage    Edge   Work ahead of the register
=======  =====  ==============================================================
capture  t + 1  operands from the register file or the bypass, shift,
                destination
1        t + 2  B + D, its radix-4 Booth digits, and the twelve partial-product
                rows selected from A
2        t + 3  carry-save reduction of the rows and the bias row to two words
3        t + 4  carry-propagate sum and rounded shift
4        t + 5  C and the rounding bit added, saturation; the result register
=======  =====  ==============================================================

The partial products are selected in stage 1 rather than 2. Each digit
drives 26 row bits and each bit of A drives 24, and that fan-out together
with the reduction tree missed the clock by 1.96 ns at sign-off on the
larger core of run 023a, while stage 1 had room. The destination of an
operation leaves stage 2 one cycle ahead of its result, which the scoreboard
uses (section 5).

4 Microword
===========

A microword has the fields below. A field with its enable clear does nothing.

==========  =====  =============================================================
Field       Bits   Content
==========  =====  =============================================================
unit[u]     32     en, dst(5), a(5), b(5), c(5), d(5), k(6), for u = 0, 1, 2
load        8      en, lane(2), dst(5)
const       32     en, dst(5), sel(2), imm(24)
emit        8      en, slot(2), src(5)
control     15     op(3), count(12)
==========  =====  =============================================================

The load field writes the next word of the named lane's stream into
R[dst] at the end of the issue cycle and takes it from the stream.

The const field writes a value into R[dst] at the end of the issue cycle:

=====  =============================================================
sel    Value
=====  =============================================================
0      imm, sign-extended from 24 bits
1      index of the innermost running loop, from 0
2      procedure parameter imm[1:0]: 0 sequence, 1 path_present,
       2 distance_scale, 3 distance_offset (sign-extended)
3      index of the enclosing loop, from 0
=====  =============================================================

The emit field sends R[src][15:0] to the egress as packet slot ``slot``
(0 holds bits 63:48). The four slots of a packet are emitted in order 0 to 3,
and the packet is queued when slot 3 is emitted.

The control field steers the sequencer:

====  =========  =================================================================
op    Name       Action
====  =========  =================================================================
0     next       continue with the next microword
1     loop       the following microwords up to the matching endloop run count
                 times; loops nest two deep
2     endloop    end of the loop body
3     wait       after the other fields issue, hold for count cycles
4     end        the program is finished and the sequencer waits for the next
                 start
====  =========  =================================================================

5 Issue Rules
=============

The sequencer holds a scoreboard with one pending bit for each register. The
bit is set when a unit operation that writes the register issues, and cleared
when its result can be bypassed. A microword holds, whole, while any of its
source or destination registers is pending, or while its load field names a
lane whose stream is empty. Loads and constants have no pending state, because
they are written at the end of the issue cycle.

Because every stall depends only on the program and on lane streams whose
timing is fixed, the cycle count of a program does not depend on the data.

The assembler rejects a microword with two writes to one register. A load or
constant can still meet a unit result on one register in one cycle, because
the pending bit clears in the cycle in which the result lands. The load or
constant then wins, being the younger write, so the register file always
holds the value of program order.

The scoreboard works one cycle ahead of the results. Each unit hands the
sequencer the valid bit and destination of the operation in its stage 2. The
sequencer registers them as a local copy of the unit's stage 3 and as a
one-hot mask over registers 1 to 31. In the next cycle, in which stage 4
forms that result, the masks clear the pending bits and the copies steer the
bypass compares, so neither starts from a wire out of the units. The hazard
of a microword is formed as the AND of the pending bits with the word's
register mask, the one-hot set over registers 1 to 31 of every source and
destination that its enabled fields name, followed by one OR. The stalls and
issue cycles are those of the rules above.

6 Microword Packing
===================

The microword is 159 bits wide and the ROM has a 10-bit address. Fields are
packed from bit 0 upward in the order of section 4. The positions below are
also given as localparams in the package ``pde_microword_pkg``.

============  =======  =======================================================
Field         Bits     Content, from high bit to low bit
============  =======  =======================================================
unit[0]       31:0     en 31, dst 30:26, a 25:21, b 20:16, c 15:11, d 10:6,
                       k 5:0
unit[1]       63:32    as unit[0], offset by 32
unit[2]       95:64    as unit[0], offset by 64
load          103:96   en 103, lane 102:101, dst 100:96
const         135:104  en 135, dst 134:130, sel 129:128, imm 127:104
emit          143:136  en 143, slot 142:141, src 140:136
control       158:144  op 158:156, count 155:144
============  =======  =======================================================

A loop microword issues its other fields once, before the body. The body runs
from the next microword up to and including the endloop microword, so the
fields of the endloop microword issue in every iteration. A loop count of 0 is
not used. The loop index that a microword reads through the const field is the
one with which the microword was fetched.

7 Program
=========

7.1 Estimator
-------------

For each path the program refines the first-path bin of the lane to a phase
slope across the 72 channels, and turns the slope into a distance. A phase
is held in turns scaled by 2**24, and channel k has phase f[k] and weight
w[k] in the stream.

Bin n of the transform corresponds to a slope of -n / 256 turns per channel,
so the coarse slope is the vertex of the parabola through the three search
values, with its offset delta measured towards bin n + 1:

::

    rise  = max(round(m[n] / 4) + round(-m[n-1] / 4), 1)
    fall  = max(round(m[n] / 4) + round(-m[n+1] / 4), 1)
    delta = (rise - fall) / (2 (rise + fall))
    s0    = -(n + delta) / 256                      turns per channel

For a found peak rise and fall are not negative, and delta is the parabolic
offset (m[n+1] - m[n-1]) / (2 (2 m[n] - m[n-1] - m[n+1])). The floors act
only where a side is flat, and they hold delta within half a bin for any
three values, including those of a path that was not found.

The phases are unwrapped against s0 by a tracked offset, which starts at 0
and moves towards each channel's residual by the gain w[k] / 8:

::

    e[k]     = wrap(f[k] - s0 k - ref[k])           within half a turn
    u[k]     = ref[k] + e[k]                         unwrapped residual
    ref[k+1] = ref[k] + w[k] e[k] / 8

The fine slope b is the weighted least-squares slope of u, with kbar the
weighted mean channel, and the path's slope is s0 + b:

::

    b = sum w[k] (k - kbar) u[k] / sum w[k] (k - kbar)**2

A channel with weight 0 neither moves the offset nor counts in the slope, so
missing and gated channels need no special step. The offset is tracked
rather than fixed because the phase of the first valid channel may lie
anywhere in the turn.

The program does not form u. The coefficient of channel k is
tau[k] = w[k] c[k] with the integer ramp c[k] = g (W k - S1), where
W = sum w[k], S1 = sum w[k] k and g is a power of two. These coefficients
sum to exactly zero, and their denominator is

::

    den = sum tau[k] k = g D,      D = W S2 - S1**2,      S2 = sum w[k] k**2

With the head sum H[k] = tau[0] + ... + tau[k] and the offset step
step[k] = w[k] e[k] / 8, the sum by parts

::

    sum step[k] (8 c[k] - H[k]) = sum tau[k] (u[k] - ref[72]) = sum tau[k] u[k]

gives the slope numerator from the wrapped residuals alone. Because the
coefficients sum to zero, ref[72] and any common phase offset drop out
exactly, and the result depends on s0 only through the whole turns that the
unwrapping assigns. s0 only has to keep the residuals of the unwrapping small. Every term
is bounded for any input, because e[k] stays within half a turn, whereas u
can drift by many turns on a path that was not found.

The path's distance is the turn fraction NS = -(s0 + b), taken in the window
from -1/16 to 15/16 of a turn, that is from -9.37 m to 140.53 m. One turn per
channel at 1 MHz channel spacing is c / 2 MHz = 149.896229 m.

7.2 Sections
------------

The program processes the paths in pairs, paths 0 and 1 then 2 and 3, with
one phase loop for each pair. Section 7.6 explains the pairing. The table
below lists the sections in program order for LANES = 4, with the edges,
counted from the end record, at which they run when ENGINE_START is 1,000.

==================  ==============  ==================================================
Section             Edges           Work
==================  ==============  ==================================================
Weight sums         1,005 - 1,447   W, S1 and S2 of all paths
Division setup      1,448 - 1,850   ramp, denominator code, by pair
Search heads        2,413 - 2,461   gate words: quality, path_used, path weights,
                                    first-path selectors
Search tail 0, 1    2,462 - 2,591   bin and peak words, coarse slope
Phase loop 0, 1     2,592 - 3,039   unwrapping and regression, 6 cycles per channel
Search tail 2, 3    3,040 - 3,183   bin and peak words, coarse slope
Phase loop 2, 3     3,184 - 3,631   unwrapping and regression
Distances           3,632 - 3,806   reciprocal of each denominator, NS, the windowed
                                    turn fraction, and R = 2**22 / S beside them
Combination         3,807 - 3,882   weighted mean, scale, offset, clamp, four slots
==================  ==============  ==================================================

Of the 387 words, the weight sums take 15, the division setup 106, the heads
21, the two tails 98, the two loops 44, the distances 64 and the combination
28. The other 11 set constants, clear the packed fields and end the program.

7.3 Division Setup
------------------

Every quantity that depends only on the weights is prepared before the search
words arrive. D cannot be formed from S2 and S1**2 within 24-bit operands,
so the program first takes a channel q near the weighted mean from three
Newton steps towards 2**21 / W, started at 7,281 (W = 0 taken as 1), and
forms in exact integers

::

    r  = S1 - q W                          |r| <= 899
    M2 = S2 - 2 q S1 + q**2 W              second moment about q
    D  = W M2 - r**2

D reaches 35,824,896 (2**25.1) with every weight at 4. Where D / 16 is at
least 2**18 the path is large: g is 1 and the code dc holds -D / 16, taken as
round(W M2 / 16) + round(-r**2 / 16). Otherwise D is below 2**22 + 16 and
is formed exactly, with M2 multiplied by the large flag first, so that no
operand leaves 24 bits.

g is the power of two, at most 2**15, that brings g max(D, 146 W) into
2**19 .. 2**20, found by four scale stages (x256, x16, x4, x2). The term
146 W keeps the ramp 8 c[k] within 2**22 at every channel from -1 to 72,
including channels of weight 0. For a path that is not large,
dc = max(g D, 2**11). A single valid channel gives D = 0, whose coefficients
are all zero, and the floor keeps the later reciprocal bounded. Every path
with two or more valid channels has g D of at least 2,048.

The loop takes the ramp start Gd8 = 8 c[-1] = -8 g (S1 + W) and the step
nG8 = -8 g W.

Each Newton reciprocal uses the unit form twice per step,
p = 2**22 - d x / 2**s and x = x p / 2**21. Started below 1 / d, x rises to
1 / d and never passes it, so a fixed step count keeps x bounded.

7.4 Search Words
----------------

The gate word of each path adds to two packed registers and to S.

======  ==============================================================
R1      fpb x 2**15 + path_used x 2**11 + quality
R2      path weight om[p] in bits 5p to 5p+4, waiting values in 20, 21
S       sum of om[p]
======  ==============================================================

The quality is the sum of g W over the paths, and om = g ceil(W / 16) is the
weight of the path in the combination. The selector h[p] = g[p] (1 - g[0])
... (1 - g[p-1]) is 1 for the lowest path that passes, and the bin word adds
h n x 2**15 to R1. The selectors of paths 2 and 3 wait in R2 bits 20 and 21
through the first phase loop.

The tail forms rise and fall, num = rise - fall and X = rise + fall
(2 .. 2**22). Two
three-way scale stages bring X to 2**19 .. 2**22 with a factor P, and the
reciprocal x = 2**41 / X starts on the tangent of 2**41 / X at the middle of
that range, which lies below it (relative error at most 0.61), and takes
five Newton steps. Then

::

    ns0 = n 2**16 + round(num P x / 2**26)          -(s0) x 2**24, modulo one turn

The offset is exact to one unit of 2**-16 bin over the whole range of X.

7.5 Phase Loop
--------------

The loop body handles one channel of both paths of a pair in 6 words, and the
loop runs 72 times, followed by two drain passes. The operations of one path
and channel are listed below.

=====  =================================================  =========================
Cycle  Operation                                          Purpose
=====  =================================================  =========================
0      load f into L                                      phase word
1      load w into nwe                                    weight word
2      nw = -w                                            negated weight
3      x = f + k ns0                                      phase less the coarse slope
7      NHm = NHm + round(nw Gd8 / 8)                      head sum, negated
7      Gd8 = Gd8 - nG8                                    ramp
8      nwe = round(nw wrap(x + nref) / 8)                 -step, the offset step
8      nref = nref + round(nw wrap(x + nref) / 8)         offset tracking
13     acc = acc + round(nwe (Gd8 + NHm) / 2**25)         coefficient times residual
=====  =================================================  =========================

The second path of the pair runs the same operations three cycles later. The
register T holds -1 for the negation and the ramp step and the loop index for
x, written by the const field in the cycle before each use. The -1 writes
belong to the second stage, so the drain passes keep them. The weight is
loaded into nwe in the cycle in which the accumulation of channel k - 2
reads nwe's old value, and the load, being the younger write, wins over that
channel's result landing in the same cycle.

Operations of later stages run on zero weights in the first passes, so Gd8
starts at 8 c[-1], one step early. NHm starts at nG8 and carries the negated
head sum less the step 8 g W, so that Gd8 + NHm after the ramp step equals
8 c[k] - H[k].

After the loop, acc = -sum step[k] (8 c[k] - H[k]) / 2**25 and
NS = ns0 + acc 2**25 / den.

7.6 Pairs and Registers
-----------------------

A dependent operation must issue exactly 5 or 6 cycles after its source at a
period of 6. The offset step and the tracking read x and nw in consecutive
cycles, so x and nw are written in one cycle and need the phase and the
weight in different registers, and T cannot hold -1 and the index at once
for them. The loading of the weight into nwe removes the second load
register.

A pair in its loop holds 18 registers (ns0, nG8, Gd8, NHm, nref, acc, x, nw
and nwe of each path), and T and L make 20. During the first loop the codes
of paths 0 and 1 and the code, step and ramp start of paths 2 and 3 take 8,
and R1, R2 and S take 3. During the second loop, acc, ns0 and dc of paths 0
and 1 and the codes of paths 2 and 3 take 8. Both loops fill the file, and
four paths in one loop would need about 40, so the paths are taken in pairs.
The reciprocals of the denominators are therefore formed after the last loop.

7.7 Distances
-------------

For each path, X = abs(dc) is brought to 2**20 .. 2**22 by two three-way scale
stages with a factor 2**e, and x = 2**42 / X takes four Newton steps from the
tangent start (relative error at most 0.36). With P = 2**e 16**(1 - large):

::

    t  = round(acc P / 8)
    NS = ns0 + round(t x / 2**18)
    v  = wrap(NS - WINDOW)            WINDOW = 2**23 - 2**20

R = 2**22 / S, started at 2**22 / 9 or, for S of 9 or more, 2**22 / 72,
takes seven Newton steps beside the reciprocals of the four paths.

7.8 Combination and Packet
--------------------------

The distance is the mean of the paths that pass, weighted by om:

::

    f        = sum om[p] (v[p] + WINDOW) / sum om[p]          turns x 2**24
    distance = f distance_scale 149.896229 / 150 / 2**24 + distance_offset

distance_scale is the number of distance units in 150 m, so the reset value
15,000 gives centimetres. The engine takes half of f, multiplies it by the
factor 8,382,801 / 2**23, 0.44 ppm below 149.896229 / 150, and only then by
distance_scale, so that the factor keeps its full precision. The distance is
clamped to 0 .. 65,535, and is 0 with quality 0 when no path passes. The
clamp compares within 24 bits, which holds while distance_scale plus the
magnitude of distance_offset is below 2**22 (4,194,304). Larger settings are
outside the supported range, and the model rejects them.

The four slots are emitted in order in the last microwords, with the
parameters of engine_params.

====  ======================================================
Slot  Value
====  ======================================================
0     distance
1     quality, the sum of g W
2     first_path_bin x 256 + sequence (0 .. 255)
3     path_used x 4,096 + path_present x 256
====  ======================================================

7.9 Lane Counts
---------------

The generator builds one image for each LANES value, and the ROM module
selects it by the parameter. With four lanes every weight is taken first, so
that both pairs are prepared before the search words arrive. With fewer
lanes a lane sends its paths in turn, each with its weights, search words and
phases, and transforms the next path while the engine works on the one before
(Path Lanes chapter, section 8). With two lanes each pair's weights, setup,
search words, loop and distances follow in turn, because the lane sends path
2 after path 0. With one lane each path is a group of its own. The weights of
a group arrive right behind the phases of the group before, and their sums
and the division setup end long before the group's search words, so the
engine keeps pace with the lanes. Every path goes through the same operations
for each LANES value, so the packet is the same for every LANES value.

The images hold 387 words (LANES = 4), 403 (2) and 624 (1).

8 Fixed-Point Plan
==================

The table below gives each engine value with its scale and range. A value
marked as a phase is read modulo one turn, and its wrap to 24 bits is
intended. Every other value read as an operand stays within 24 bits for any
lane stream within the ranges of the lane chapter.

=================  ==============================  ===============================
Value              Scale                           Range
=================  ==============================  ===============================
w, W               integer                         0 .. 4, 0 .. 288
S1, S2             sum w k, sum w k**2             0 .. 10,224, 0 .. 487,344
invW               2**21 / W, three Newton steps   7,281 .. 2**21
q, r               channels                        0 .. 71, -899 .. 899
M2                 integer                         0 .. 1,451,808
D                  integer, unit result only       0 .. 35,824,896
D / 16             rounded parts                   -1 .. 2,239,056
g                  power of two                    1 .. 2**15
den, dc            g D floored, or -D / 16         2**11 .. 2**22 + 16, -D / 16
Gd8                8 g (W k - S1), k = -1 .. 72    -2**22 .. 2**22
nG8                -8 g W                          -57,456 .. 0
NHm                -H - 8 g W                      -2**20 .. 2**20
Gd8 + NHm          8 c - H                         -2**22 .. 2**22
rise, fall         search values / 4               1 .. 2**21 after the floors
X (peak)           rise + fall, scaled by P        2 .. 2**22, then 2**19 .. 2**22
P (peak)           power of two                    1 .. 2**19
x (peak)           2**41 / X                       2**19 .. 2**22
ns0, x, nref, NS   phase                           modulo 2**24
nwe                -w e / 8                        -2**22 .. 2**22
acc                slope numerator / 2**25         -2**22.1 .. 2**22.1
X (slope)          abs(dc) scaled by 2**e          2**20 .. 2**22 + 16
P (slope)          2**e 16**(1 - large)            1 .. 2**14
x (slope)          2**42 / X                       2**20 .. 2**22
t                  acc P / 8                       -2**22 .. 2**22
v                  window turn fraction x 2**24    -2**23 .. 2**23
om, S              integer                         0 .. 18, 0 .. 72
R, om R            2**22 / max(S, 1)               58,254 .. 2**22, om R <= 2**22
half fraction      f / 2                           -2**19 .. 2**23 - 2**19
distance           units, before the clamp         -2**22 .. 2**22
R1, R2             packed                          below 8,387,713 and 2**22
=================  ==============================  ===============================

The bound on acc holds for every phase pattern: the coefficient 8 c - H does
not depend on the phases, so the largest magnitude of acc is
sum w 2**20 abs(8 c - H) / 2**25, with every residual at half a turn and of
the coefficient's sign. That is 2**22.1, with every weight at 4. The fine slope
acc 2**25 / den, in 2**-24 turn, stays below 2**24 for every weight pattern,
the largest being two adjacent channels with weight 1 on the lower one, and
this bounds t.
The model's check runs on every operand of every operation, and random
streams with all weights 4, a single channel, two channels at 0 and 71, and
full-scale or inconsistent peak values do not trip it.

The slope resolution is 2**25 / den per channel term, one unit of 2**-24 turn
for full weights and 2**6 units at den = 2**19. The reciprocals keep 2**-20
and the final rounding adds 0.5 unit.

9 Schedule
==========

The program has no data-dependent branch, and its loops have fixed counts,
so its issue cycles depend only on the times at which the lanes offer their
words. The engine model takes those times from the lane chapter's schedule
and counts from the end record. With four lanes the weights come from 153
after proc_start, the search words from 2,410 and phase k at 2,141 + 8 k. A
word is then offered no earlier than 4 cycles after the engine took the word
eight places ahead. Eight is the model's effective depth of the lane's
four-word FIFO (DEPTH in pde_lane), its output register and the engine's
two-word load buffer. With fewer lanes the model follows the overlapped
sequencing of the lane chapter (section 8) word by word: path j of a lane
starts 2,242 cycles after path j - 1, each source holds while the lane's
FIFO of 12 words (DEPTH in pde_lane) lacks room, the output register and the
load buffer are modelled behind that FIFO, and the phases are read through
the CORDIC, at most one channel every four cycles, once the search words are
in. The table below gives the figures with ENGINE_START at 1,000.

=====================================  ==========  ==========  ==========
Figure                                 LANES = 4   LANES = 2   LANES = 1
=====================================  ==========  ==========  ==========
ENGINE_START                           1,000       1,000       1,000
Latest ENGINE_START, same result       1,561       2,650       4,004
Search words ready, last path          2,417       4,659       9,143
Last lane word taken                   3,619       5,245       9,712
Slot 3 emitted                         3,881       5,484       9,944
Program end                            3,882       5,485       9,945
Result on result_data                  3,883       5,486       9,946
Latency limit                          4,500       6,700       11,100
Program length, start to end           2,882       4,485       8,945
GAP at least                           3,618       5,244       9,711
=====================================  ==========  ==========  ==========

ENGINE_START must not be later than the figure in the second row, and the
program must end before the next engine_start, so ENGINE_START must also be
at least the program end less GAP (264, 241 and 234 with the GAP values of
the last row). With four lanes, the weight sums and the division setup of
both pairs, 846 cycles, must end before the search words. With fewer lanes
the engine takes the search words and phases of a path while the lane
transforms the next one, and the sums and setup of that next path end before
its search words come.

The second pair's loop takes the phase words of lanes 2 and 3 until edge
3,619 with four lanes, so those lanes are not idle before then, and GAP must
be at least 3,618. With fewer lanes the last path of a lane starts at edge
3 + 2,242 (4 / LANES - 1), its last search word is offered 2,414 cycles
later, and the engine needs 827 (LANES = 2) and 803 (LANES = 1) cycles after
it for the tail, the phase loop, the distances and the combination. The path
period of 2,242 cycles lies 42 above the limit's transform share of 2,200,
because the first pass of a path waits until the search of the path before
has scanned its SRAM. Both results are within their limits, by 1,214 and
1,154 cycles.

10 Accuracy
===========

The engine's distance was compared with a double-precision evaluation of the
estimator of section 7.1 on the same lane streams. The streams came from the
lane model, for tones at a known distance from 0 to 140 m, with phase noise
of 0, 0.005 and 0.02 turn, and, for the echo pattern, a second arrival 3 to
20 m later with 0.5 to 1.6 times the amplitude of the first. The table below
gives the largest difference in packet units (centimetres) over 120
procedures, by weight pattern and number of paths present.

=========================================  =====  =====  =====  =====
Weight pattern                             1      2      3      4
=========================================  =====  =====  =====  =====
every channel at quality 3                 0.485  0.312  0.387  0.318
random quality 0 .. 3                      0.476  0.411  0.409  0.332
one to three missing blocks of 5 .. 19     0.375  0.363  0.244  0.477
every sixth channel                        0.497  0.404  0.487  0.488
4 to 11 adjacent channels                  0.446  0.263  0.471  0.405
echo, random quality                       0.464  0.491  0.482  0.404
=========================================  =====  =====  =====  =====

Every difference in the table is below the 0.5 of the final rounding. The
quality, first-path bin and path_used slots match exactly. Against the float
estimate of the block vectors, which starts from the exact tone products, the
41 procedures differ by at most 0.501 units. Against the double-precision
estimator a packet lies within 0.5 unit plus the om-weighted mean of its
paths' slope error of section 8, taken in packet units of distance_scale x
149.896229 / 150 / 2**24 per 2**-24 turn. On the patterns of the table at the
reset distance_scale that is within 1 unit, the bench tolerance. Against the
engine model the RTL must match bit for bit.
