.. ============================================================================
.. interface.rst  Ports, transfers and ordering rules
.. ============================================================================

=========
Interface
=========

1 Ports
=======

The block has the ports below. The port list is fixed.

============  ===  =====  =====  ===================================================
Port          Dir  Width  Edge   Use
============  ===  =====  =====  ===================================================
clk           in   1      south  functional and scan clock
rst_n         in   1      south  reset, active low, synchronous to clk
scan_en       in   1      south  scan shift enable
scan_in       in   8      south  scan chain inputs
scan_out      out  8      south  scan chain outputs
tone_valid    in   1      west   record valid
tone_ready    out  1      west   record ready
tone_data     in   64     west   tone, end or configuration record
fwd_valid     out  1      east   forwarded product valid
fwd_data      out  41     east   product I and Q, quality, channel and path
result_valid  out  1      east   result packet valid
result_ready  in   1      east   result packet ready
result_data   out  64     east   distance, quality, first-path bin, flags
============  ===  =====  =====  ===================================================

Every output comes from a register. tone_valid, tone_data and rst_n go straight
into registers. The formats of tone_data, fwd_data and result_data are given in
the specification, section 3.

2 Transfers
===========

A record or packet moves on a rising edge of clk at which valid and ready are
both high. valid may rise without waiting for ready. tone_valid and tone_data
need not hold while tone_ready is low. Once raised, result_valid and
result_data hold until the packet moves.

2.1 Records
-----------

tone_ready is low during reset and in the cycle after any end record is
accepted. After an end record accepted at edge t it stays low for GAP cycles,
then rises at edge t + GAP, or at edge p + 3 after a packet moves at edge p and
leaves at most one procedure holding a place, whichever is later (see 2.3).
While tone_ready is high every record is accepted, whatever its type. A record
of type 3 is accepted and ignored.

2.2 Forwarded Products
----------------------

Every tone record is forwarded. A tone accepted at edge t appears on fwd_data
with fwd_valid high in the cycle between edges t + 6 and t + 7. fwd_valid is
high for exactly one cycle for each tone and low otherwise. End, configuration
and reserved records are not forwarded. The forward interface has no ready.

2.3 Result Packets
------------------

Each procedure gives exactly one packet, in the order of the end records. The
packet of a procedure whose end record is accepted at edge t is first presented
(result_valid rises) at edge t + LATENCY, with LATENCY the same for every
procedure, provided that the previous packet has moved by then. The value of
LATENCY for each LANES value is given in the specification, section 6. It is
at most 4,500 + (4 / LANES - 1) x 2,200 cycles, which is 4,500 with four
lanes, 6,700 with two and 11,100 with one.

The packet's fields are given in the specification, section 3.5. In release
1.1 bits 7:0 carry missing_count, the tone positions of the present paths
that the procedure left empty, saturating at 255; in release 1.0 they are 0.

result_ready takes effect in the cycle in which it is high: a packet is popped
at the edge where result_valid and result_ready are both high, and the next
packet, if any, is presented from that edge. A packet is never presented
twice.

The egress queue holds two packets. If result_ready stays low, the queue fills,
and tone_ready stays low after the next end record's gap until edge p + 3 after
a packet moves at edge p (see 2.1), so no packet is ever dropped and the
latency of packets that were held grows by the time they waited.

3 Reset
=======

rst_n must be held low for at least 16 cycles. With rst_n sampled low at edge
r, tone_ready and result_valid are low from edge r + 1 and fwd_valid from edge
r + 2. A record or packet can still move at edge r + 1. Such a record is lost
with the procedure, and a product due at edge r + 1 is still forwarded.
Products in the forward path and procedures in progress are lost. With rst_n
sampled high again at edge s, tone_ready is high from edge s + 1, and a record
accepted at s + 2 is processed normally.

After reset the configuration fields hold their reset values, bank 0 is
filling and the next packet has sequence number 0.

4 Ordering Rules
================

The cases in which two requests meet on one address or resource are listed
below with their outcome.

================================  ===============================================================
Case                              Outcome
================================  ===============================================================
Bank write against bank read      never on one bank: the lanes read only the closed bank, and the
                                  gap keeps a bank closed until its reads are done
Repeated tone (same channel and   the later tone's product is used; both are forwarded; the
path in one procedure)            position counts once in missing_count (release 1.1)
Tone with channel above 71        forwarded, not stored; the channel counts as missing, and its
                                  path counts in path_present and so in missing_count
Tone on a gated channel           stored, and fills its position in missing_count
Configuration record during a     takes effect from the next procedure; the open procedure keeps
procedure                         the snapshot taken at its first tone
Configuration record between      takes effect from the next procedure's first tone
procedures
Two configuration records to one  the later one wins
field before a procedure
End record with no tones          gives a packet with path_present 0 and path_used 0
Two write ports on one register   a load or constant meets an older unit result in normal
                                  operation, and the load or constant wins (Arithmetic Engine,
                                  section 5); two unit results, or a load and a constant, never
                                  meet, because the assembler rejects a microword with two writes
                                  to one register
Full result queue                 tone_ready is held low after the gap (see 2.3); no packet is
                                  dropped
================================  ===============================================================
