.. ============================================================================
.. lane.rst  Path lane algorithms
.. ============================================================================

==========
Path Lanes
==========

1 Operation
===========

Each lane owns two SRAMs (A and B) and processes one antenna path of one
procedure at a time. With fewer than four lanes, lane l takes paths l,
l + LANES and so on in turn. The lane takes the gating map, the threshold
factors and min_weight from the procedure snapshot at its start.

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
bank, one every second cycle. The phases are computed by the CORDIC into
SRAM A once the last pass has read it, one every eight cycles with four lanes
and one every four cycles with fewer, and each phase pair is offered when its
phase is written.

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
Last word offered                       2,709           2,561
======================================  ==============  ==============

With fewer than four lanes, a lane starts its next path in the second cycle
after the last word of the path before has been taken, because that path's
phases hold SRAM A until then. With the engine taking every word at once,
path n of a lane is therefore shifted by n x 2,563 cycles. The last search
words of a lane are offered at cycle 4,977 with two lanes and at cycle 10,103
with one. A word that the engine takes late delays only the words behind it
and, with fewer than four lanes, the next path, but never the transform or
the search of the path in progress.
