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

Two writes to one register in one cycle can only come from one microword,
because the scoreboard holds a microword whose destination is pending. The
assembler rejects such a microword. If one reaches the register file, the
write of the lowest-numbered unit wins, then the load, then the constant.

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

(The microcode program, its fixed-point plan and its schedule are given here.)
