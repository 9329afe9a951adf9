# Tandil-PDE

Tandil-PDE is the phase-based distance estimator of a Bluetooth LE
channel-sounding SoC for an automotive access anchor. It multiplies the
initiator and reflector phasors of each tone record, transforms each antenna
path's 72-channel grid into the delay domain in four path lanes, finds the
first path, and refines its delay from the slope of the channel phases in a
microcoded engine of three identical A x (B + D) + C units around one
13-read, 5-write register file. It returns one 64-bit result packet for each
ranging procedure and forwards every phasor product east at a fixed latency.
The block is one flat hard macro in IHP SG13G2 at 155 MHz with twelve
256x32 SRAMs.

![Layout](doc/layout.png)

The picture shows the final layout of run 028, made by `make image`: the
ingress (violet) at the west edge between the turned bank SRAMs, the engine
(blue) as one block with its register file (red) in the middle, the four
lanes (yellow, green) along their SRAM rows, and the egress at the east edge.

## Targets and results

The table compares the specification's targets with the figures of run 028
(run records are in runs/): `make signoff` from a clean checkout of commit
c251597, which rebuilt the layout and views and ran the sign-off command
whole in both modes at all three corners, then the own checks.

| Target | Required | Measured | Check |
|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 6.451 ns, slack >= 0 | +0.130 ns | slack |
| Hold at every corner | slack >= 0 | +0.042 ns (fast) | slack |
| Clock tree | port-register skew within 500 ps | latency 1.67 ns, skew 0.64 ns, port skew 0.24 ns, slew 68 ps | clocks |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | 3,885 cycles, spread 0 | bench, workload run |
| Forwarded products | fixed, <= 6 cycles | 6 cycles, spread 0 | bench, workload run |
| Standard cells | about 115,000 | 111,553 synthesized, 133,208 placed | size, placement |
| SRAMs | twelve 256x32 | twelve, BIST tied inactive | macros |
| Outline | 1.6:1, west to east | die 2,588.64 x 1,617.84 um (1.600) | placement |
| Utilization | 62% (die 3.98 to 4.24 mm2) | 62.8% as placed, die 4.188 mm2 | own floorplan check, goals |
| Area as placed, cells and SRAMs | about 2.7 mm2 | 2.57 mm2 | placement |
| Die | within 7 mm2 | 4.19 mm2 | placement |
| Layers | Metal1 to TopMetal1 | no wire on TopMetal2 | routing |
| Router, DRC, LVS | clean | 0, 0 (main rules), clean | routing, drc, lvs |
| Electrical | slew, capacitance, fanout | clean | electrical |
| Static IR drop | 3% per rail | 0.10% (1.25 mV) at 163 mW, fed over the TopMetal1 pin shapes of each rail | power, ir |
| Scan | 8 chains | 8 chains of 1,663 flops, shifted clean | own scan shift simulation |
| Equivalence | netlist equals RTL | equivalent | equiv, rtl |
| Coverage, mutants | 90% lines and branches | 99.3% lines, 99.2% branches, mutants passed with two survivors | coverage, mutants |

## Status

`make signoff` from a clean checkout of commit c251597 (run 028) passed
every check of the sign-off command but one, and every own check. The one
failure was a pending row for the die-area goal, which the layout meets; the
rows for the die area, utilization and the flow's setup slack were removed
afterwards (commit a30f729), since nothing fails under them. The design is
therefore **not yet signed off**: a clean run of the current commit has to
give SIGNOFF PASS.

Closed: the specification, the bit-exact model and its vectors, the full RTL
at LANES = 4 with the engine retimed for the larger outline (the
specification, section 10.1), the testbench with coverage and mutants,
constraints for both modes, the flow from synthesis to GDS and hand-off
views, timing at every corner and mode on the outline at 62.8% as placed,
routing with no router or DRC violation, LVS, equivalence, scan, the
four-state reset check, the integration chapter and the own check of the
hand-off views.

Open, and listed in signoff/pending: the latency limit with LANES = 1 (the
specification, section 6), and the kit's density rules, which fail without
metal fill (run 025). The procedure period is 3,919 cycles against the
plan's 3,000, which no limit sets. Not checked: the SRAMs' insides in DRC and
LVS. The kit's extra DRC rules passed on the GDS of run 024 and are being run
on that of run 028. The static drop is measured from the block's own
TopMetal1 pins, and the SoC grid above them is not modelled. The netlist
check rests 425 of 41,872 compare points on random simulation rather than a
proof. Two mutants survive (101 and 105), argued equivalent by reading.

## Use

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off and is required. The synthesis, layout, simulation and
equivalence tools and their versions are listed in the README of tools/.
The open tools used are Verilator (block testbench), KLayout (GDS merge,
pictures, layout measurements) and OpenROAD (netlists from a DEF for the
scan check).

| Command | Does |
|---|---|
| `make ci` | the test command: model and ROM checks, unit tests, the bench with coverage and mutants, the four-state reset check, the flow at full size to the final layout, the flow gate, the floorplan, scan, reset-structure and equivalence checks, and the early sign-off run |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF and SDC in build/flow/views |
| `make signoff` | builds the layout and views, runs the sign-off command whole, then the own floorplan, scan, four-state, reset and view checks; passes only on SIGNOFF PASS with every own check passed |
| `make model` | regenerates the microcode ROM and the vectors |

The design is flat, so flat timing across a hierarchy has nothing to join.

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, lane and engine chapters, floorplan, verification, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/, microcode/ | reference model, vector generator, microcode assembler and program |
| tb/, tests/ | block testbench, unit tests, own checks, vectors in tests/cases |
| constraints/ | SDC by mode |
| flow/, tools/ | layout stages, tool layer |
| scripts/ | floorplan, reset, flow and netlist checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and a record of each deciding run |
