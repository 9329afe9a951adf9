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

The shift k (0 to 47) is a field of the microword. Because an operand is the
low 24 bits, any value that is read as an operand must lie in
[-2**23, 2**23 - 1], or it wraps. Phases use that wrap on purpose: a phase is
held in turns scaled by 2**24, so a sum of phases wraps modulo one turn.

3 Pipeline
==========

A microword issues in cycle t. The register file read, the bypass from the
three unit results and the operand capture take that one cycle. The result of
a unit operation is available by bypass to a microword that issues in cycle
t + L and is in the register file from cycle t + L + 1. The unit latency L is
5.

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

The coarse slope comes from the parabolic interpolation of the three search
values, with the denominator raised to 2**20 where it is smaller:

::

    delta = (m[n-1] - m[n+1]) / (2 max(2 m[n] - m[n-1] - m[n+1], 2**20))
    s0    = -(n + delta) / 256                      turns per channel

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

The program does not form u. With tau[k] = w[k] (k - kbar), the head sum
H[k] = tau[0] + ... + tau[k] and the gain g[k] = w[k] / 8, the sum by parts

::

    sum (tau[k] - g[k] H[k]) e[k] = sum tau[k] (u[k] - ref[72])

gives the slope numerator from the wrapped residuals alone. The tau sum to
zero but for the rounding of the ramp's centre, so ref[72] hardly enters, and
a common phase offset drops out. Every term is bounded for any input, because
e[k] stays within half a turn, whereas u can drift by many turns on a path
that was not found.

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
Weight sums         1,005 - 1,447   W, S1 = sum w k and S2 = sum w k**2 of all paths
Division setup      1,449 - 2,339   ramp, exact denominator and its reciprocal, by pair
Search heads        2,413 - 2,475   gate words: quality, path_used, path weights,
                                    first-path selectors
Search tail 0, 1    2,476 - 2,609   bin and peak words, coarse slope, R = 2**22 / S
Phase loop 0, 1     2,610 - 3,129   unwrapping and regression, 7 cycles per channel
Search tail 2, 3    3,133 - 3,256   bin and peak words, coarse slope
Phase loop 2, 3     3,257 - 3,776   unwrapping and regression
Distances           3,780 - 3,803   NS and the windowed turn fraction of each path
Combination         3,804 - 3,870   weighted mean, scale, offset, clamp, four slots
==================  ==============  ==================================================

Of the 245 words, the weight sums take 15, the division setup 64, the heads
23, the two tails 55, the two loops 40, the distances 8 and the combination
27. The other 13 set constants, clear registers and end the program.

7.3 Division Setup
------------------

Every division by a weight-dependent quantity is prepared from the weight
sums before the search words arrive. The program first rounds kbar to the
nearest channel q, using a Newton reciprocal 2**21 / W (13 steps, W = 0 taken
as 1), and forms in exact integers

::

    r  = S1 - q W                          offset of the weighted mean from q
    M2 = S2 - 2 q S1 + q**2 W              second moment about q

The coefficient scale G approximates min(2**20 / M2, 2**13) by 11 Newton
steps from 4. Any integer G serves, because the denominator below is
computed with the same G. The coefficient of channel k is w[k] Gd[k] with
the integer ramp Gd[k] = G (k - q) - round(G r / W), and the loop carries
8 Gd[k] so that the gain w / 8 applies without a remainder. The denominator

::

    den = sum w[k] Gd[k] (k - q) = G M2 - round(G r / W) r

is exact. A single valid channel gives den = 0, which is raised to 2**12,
and rden = 2**34 / den follows from 13 Newton steps. For a path with more
than one channel den lies between 2**12 and 1.3 x 2**20.

Each Newton reciprocal uses the unit form twice per step,
p = 2**22 - d x / 2**s and x = x p / 2**21. It starts below 1 / d, so x rises
to 1 / d and never passes it. A fixed step count therefore keeps x bounded
for every denominator, even one of 0.

7.4 Search Words
----------------

The gate word of each path adds to two packed registers.

======  ==============================================================
R1      fpb x 2**15 + path_used x 2**11 + quality
R2      path weight om[p] in bits 5p to 5p+4, waiting values in 20, 21
======  ==============================================================

The quality is the sum of g W over the paths, and om = g ceil(W / 16) is the
weight of the path in the combination. The selector h[p] = g[p] (1 - g[0])
... (1 - g[p-1]) is 1 for the lowest path that passes, and the bin word adds
h n x 2**15 to R1. The selectors of paths 2 and 3 wait in R2 bits 20 and 21
through the first phase loop. S, the sum of om, gives R = 2**22 / S from 7
Newton steps, started at 2**22 / 9 or, for S of 9 or more, 2**22 / 72.

The tail divides the three peak values by 8 and raises the denominator of
delta to 2**17 in those units where it is smaller. This covers a flat peak
and the values of a path that was not found, for which m[n] need not be the
largest. delta then stays within 4 bins for every input and within half a bin
for a found peak. The gate is not applied here, because a path that fails
gating has no weight in the result. Seven Newton steps give 2**38 / den, and
the negated coarse slope ns0 = (n + delta) x 2**16 is kept modulo one turn.
The precision of delta does not reach the result, because the regression
measures the slope relative to s0. It only has to keep the residuals of the
unwrapping small.

7.5 Phase Loop
--------------

The loop body handles one channel of both paths of a pair in 7 words, and the
loop runs 72 times, followed by two drain passes. The operations of one path
and channel are listed below.

=====  ==============================================  =============================
Cycle  Operation                                       Purpose
=====  ==============================================  =============================
0      load f into L                                   phase word
1      load w into L; x = f + k ns0                    phase less the coarse slope
2      nw = -w                                         negated weight
7      nwe = round(nw wrap(x + nref) / 8)              -g e, the offset step
7      NHm = NHm + round(nw Gd8 / 8)                   head sum, negated
7      Gd8 = Gd8 + G8                                  ramp
8      nref = nref + round(nw wrap(x + nref) / 8)      offset tracking
12     acc = acc + round(nwe (Gd8 + NHm) / 2**23)      coefficient times residual
=====  ==============================================  =============================

The second path of the pair runs the same operations three cycles later. The
register T holds the loop index, -1 or 1 as each use needs, written by the
const field in the cycle before. Operations of later stages run on zero
weights in the first passes, so Gd8 starts one step early. NHm carries the
head sum less G8, so that Gd8 + NHm after the ramp step equals the value
before it.

After the loop the path's turn fraction is

::

    NS = ns0 + acc rden / 2**11
    v  = wrap(NS - WINDOW)            WINDOW = 2**23 - 2**20

7.6 Pairs and Registers
-----------------------

A pair in its loop holds 14 registers (ns0, G8, Gd8, NHm, nref, acc and rden
of each path), the loop holds 8 more (T, the load register L, and x, nw and
nwe of each path), and the other pair's G8, Gd8 and rden, R1 and R2 take 8.
These 30 registers, and R, fill the file. Four paths in one loop would need
about 38, so the paths are taken in pairs.

With one register for each value, a dependent operation must issue exactly
5 or 6 cycles after its source at a period of 6, and the phase, the offset
step and the accumulation of one path then meet in one cycle of the body.
The period is therefore 7 cycles.

7.7 Combination and Packet
--------------------------

The distance is the mean of the paths that pass, weighted by om:

::

    f        = sum om[p] (v[p] + WINDOW) / sum om[p]          turns x 2**24
    distance = f distance_scale 149.896229 / 150 / 2**24 + distance_offset

distance_scale is the number of distance units in 150 m, so the reset value
15,000 gives centimetres. The engine rounds the factor 149.896229 / 150 to
8,382,801 / 2**23. The distance is clamped to 0 .. 65,535, and is 0 with
quality 0 when no path passes. The clamp compares within 24 bits, which
holds while distance_scale plus the magnitude of distance_offset is below
2**22 (4,194,304). Larger settings are outside the supported range, and the model
rejects them.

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

7.8 Lane Counts
---------------

The generator builds one image for each LANES value, and the ROM module
selects it by the parameter. With four lanes every weight is taken first, so
that both pairs are prepared before the search words arrive. With two lanes
each pair's weights, setup, search words and loop follow in turn, because the
lane sends path 2 after path 0. With one lane each path is a group of its
own. Every path goes through the same operations for each LANES value, so
the packet is the same for every LANES value.

The images hold 245 words (LANES = 4), 249 (2) and 363 (1).

8 Fixed-Point Plan
==================

The table below gives each engine value with its scale and range. A value
marked as a phase is read modulo one turn, and its wrap to 24 bits is
intended. Every other value read as an operand stays within 24 bits for any
lane stream in which the two weight copies agree, as the lane always sends
them.

=================  ==============================  ===============================
Value              Scale                           Range
=================  ==============================  ===============================
w, W               integer                         0 .. 4, 0 .. 288
S1, S2             sum w k, sum w k**2             0 .. 10,224, 0 .. 487,344
invW               2**21 / max(W, 1)               7,282 .. 2**21
q, r               channels                        0 .. 71, -288 .. 288
M2                 integer                         0 .. 2**18
G, G8              about min(2**20 / M2, 2**13)    4 .. 2**13, G8 = 8 G
Gd8                8 Gd[k]                         -2**22.2 .. 2**22.2
NHm                negated head sum less G8        -2**21 .. 2**21
den, rden          exact integer, 2**34 / den      2**12 .. 1.3 x 2**20, up to 2**22
m / 8              search values                   0 .. 2**20
peak denominator   2 m[n] - m[n-1] - m[n+1], / 8   raised to 2**17 .. 2**21
x (peak)           2**38 / denominator             2**17 .. 2**21
delta              bins x 2**16                    -2**18 .. 2**18, 2**15 if found
ns0, x, nref, NS   phase                           modulo 2**24
nwe                -w e / 8                        -2**22 .. 2**22
acc                slope numerator / 2**23         -2**23 .. 2**23
v                  window turn fraction x 2**24    -2**23 .. 2**23
om, S              integer                         0 .. 18, 0 .. 72
R, om R            2**22 / max(S, 1)               58,254 .. 2**22, om R <= 2**22
half fraction      f / 2                           -2**19 .. 2**23 - 2**19
distance           units, before the clamp         -2**22 .. 2**22
R1, R2             packed                          below 8,387,713 and 2**22
=================  ==============================  ===============================

The bound on acc rests on e staying within half a turn and on the head sums, and the model's
check runs on every operand of every operation. Random streams, with all
weights 4, a single channel, two channels at 0 and 71, and full-scale or
inconsistent peak values, did not trip it in 600 procedures.

The distance resolution is 2**-21 turn per channel, 0.007 units at the reset
scale, for a path whose denominator reaches 2**20. The rounding of the
coefficients and of R adds less than 0.3 units in every case tried, and the
final rounding adds 0.5.

9 Schedule
==========

The program has no data-dependent branch, and its loops have fixed counts,
so its issue cycles depend only on the times at which the lanes offer their
words. The engine model takes those times from the lane chapter's schedule
(weights from 153 after proc_start, search words from 2,410, phase k at
2,141 + 8 k with four lanes and 2,141 + 4 k with fewer, an eight-word
FIFO) and counts from the end record. The table below gives the figures with
ENGINE_START at 1,000.

=====================================  ==========  ==========  ==========
Figure                                 LANES = 4   LANES = 2   LANES = 1
=====================================  ==========  ==========  ==========
ENGINE_START                           1,000       1,000       1,000
Latest ENGINE_START, same result       1,072       1,520       1,529
Search words ready, last path          2,417       5,478       11,547
Last lane word taken                   3,765       6,147       12,192
Slot 3 emitted                         3,870       6,240       12,280
Result on result_data                  3,872       6,242       12,282
Latency limit                          4,500       6,700       11,100
Program length, start to end           2,871       5,241       11,281
GAP at least                           3,764       6,146       12,191
=====================================  ==========  ==========  ==========

ENGINE_START must not be later than the figure in the second row. With four
lanes, the weight sums and the division setup of both pairs, 1,340 cycles,
must end before the search words. With fewer lanes, a lane starts its next
path only when the engine has taken the last word of the path before.

The second pair's loop takes the phase words of lanes 2 and 3 until edge
3,765 with four lanes, so those lanes are not idle before then, and GAP must
be at least 3,764. That is longer than the 3,000 planned. The figures for
LANES = 1 miss the latency limit by 1,182 cycles. Each path's phase words are
taken over about 640 cycles after its search words, because one path's offset tracking is a chain
of one operation per channel (5 cycles), and the lane does not start the
next path until they are taken.

10 Accuracy
===========

The engine's distance was compared with a double-precision evaluation of the
estimator of section 7.1 on the same lane streams. The streams came from the
lane model, for tones at a known distance from 0 to 140 m, with phase noise
of 0, 0.005 and 0.02 turn. The table below gives the largest difference in
packet units (centimetres) over 100 procedures, by weight pattern and number
of paths present.

=========================================  =====  =====  =====  =====
Weight pattern                             1      2      3      4
=========================================  =====  =====  =====  =====
every channel at quality 3                 0.52   0.57   0.75   0.29
random quality 0 .. 3                      0.53   0.58   0.43   0.44
one to three missing blocks of 5 .. 19     0.55   0.44   0.26   0.63
every sixth channel                        0.36   0.43   0.34   0.26
4 to 11 adjacent channels                  0.59   0.45   0.55   0.27
=========================================  =====  =====  =====  =====

The quality, first-path bin and path_used slots match exactly. The bench
tolerance against the double-precision estimator is 1 unit. Against the
engine model the RTL must match bit for bit.
