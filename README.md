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

The picture shows the final layout of run 024, which is the layout of run
016 (run record 013) built again, made by `make image`: the ingress (violet)
at the west edge between the turned bank SRAMs, the engine (blue) with its
register file (red) in the middle, the four lanes (yellow, green) along
their SRAM rows, and the egress at the east edge.

## Targets and results

The table compares the specification's targets with the figures of run 024
(run records are in runs/): `make signoff` from a clean checkout of commit
d6257cb, repeated at commit 929c45a with the same figures, which rebuilt the
layout and views and ran the sign-off command whole in both modes at all
three corners, then the own checks. Its layout and figures equal those of
run 022 to the last digit.

| Target | Required | Measured | Check |
|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 6.451 ns, slack >= 0 | +0.120 ns | slack |
| Hold at every corner | slack >= 0 | +0.058 ns | slack |
| Clock tree | port-register skew within 500 ps | latency 1.65 ns, skew 0.79 ns, port skew 0.29 ns, slew 61 ps | clocks |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | 3,885 cycles, spread 0 | bench, workload run |
| Forwarded products | fixed, <= 6 cycles | 6 cycles, spread 0 | bench, workload run |
| Standard cells | about 115,000 | 109,918 synthesized, 130,609 placed | size, placement |
| SRAMs | twelve 256x32 | twelve, BIST tied inactive | macros |
| Outline | 1.6:1, west to east | die 2,459.52 x 1,538.46 um (1.599) | placement |
| Utilization | 62% | **67.7% as placed (missed)**; ten runs on a core for 62% missed setup (run 023) | own floorplan check |
| Area as placed, cells and SRAMs | about 2.7 mm2 | 2.50 mm2 | placement |
| Die | within 7 mm2 | 3.78 mm2 | placement |
| Layers | Metal1 to TopMetal1 | no wire on TopMetal2 | routing |
| Router, DRC, LVS | clean | 0, 0 (main rules), clean; density fails without metal fill (run 025) | routing, drc, lvs; kit density deck |
| Electrical | slew, capacitance, fanout | clean | electrical |
| Static IR drop | 3% per rail | 0.09% (1.07 mV) at 154 mW, fed over the 49 TopMetal1 pin shapes of each rail | power, ir |
| Scan | 8 chains | 8 chains of 1,550 and 1,551 flops, shifted clean | own scan shift simulation |
| Equivalence | netlist equals RTL | equivalent | equiv, rtl |
| Coverage, mutants | 90% lines and branches | 99.2% lines, 98.9% branches, 29 of 30 and 18 of 20 mutants (the three survivors are equivalent, the Verification chapter, section 8) | coverage, mutants |

## Status

`make signoff` from a clean checkout gives **SIGNOFF PASS** (run 024), and
the scan shift simulation, the four-state reset simulation and the
reset-structure check pass. The design is **not signed off**, because the
own check of the final floorplan fails on utilization: the final layout
fills 67.7% of its core against the specification's 62%. A core sized for
62% as placed was built in ten runs (run 023), and none met setup, the
best by 0.99 ns on routed wires. The kit's density rules, which the sign-off
command leaves out at this size, also fail, because no metal fill is built
(run 025). Both misses stand in signoff/pending. The RTL is frozen (the
specification, section 10).

Closed: the specification, the bit-exact model and its vectors, the full RTL
at LANES = 4, the testbench with coverage and mutants, constraints for both
modes, the flow from synthesis to GDS and hand-off views, timing at every
corner and mode, routing with no router or DRC violation, LVS, equivalence,
scan, the four-state reset check and a whole sign-off from a clean checkout.

Open, and listed in signoff/pending: the utilization target, the latency
limit with LANES = 1 (the specification, section 6), and the kit's density
rules, which fail without metal fill (run 025). The procedure period is
3,919 cycles against the plan's 3,000, which no limit sets. Not checked: the
kit's extra DRC rules, which the sign-off command leaves out above 10,000
cells, and the SRAMs' insides in DRC and LVS. The static drop is measured
from the block's own TopMetal1 pins, and the SoC grid above them is not
modelled. The netlist check rests 425 of 39,163 compare points on random
simulation rather than a proof. The three surviving mutants are equivalent
by reading, not by proof. Run 024 repeated the layout of run 016 to the last
digit, but earlier flow runs were seen to differ by about 0.1 ns of slack,
so signoff/pending keeps the flow gate's setup slack listed.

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
| `make signoff` | builds the layout and views, runs the sign-off command whole, then the own floorplan, scan, four-state and reset checks; passes only on SIGNOFF PASS with every own check passed |
| `make model` | regenerates the microcode ROM and the vectors |

The design is flat, so flat timing across a hierarchy has nothing to join.

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, lane and engine chapters, floorplan, verification, design review |
| rtl/ | SystemVerilog, one module per file |
| model/, microcode/ | reference model, vector generator, microcode assembler and program |
| tb/, tests/ | block testbench, unit tests, own checks, vectors in tests/cases |
| constraints/ | SDC by mode |
| flow/, tools/ | layout stages, tool layer |
| scripts/ | floorplan, reset, flow and netlist checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and a record of each deciding run |
