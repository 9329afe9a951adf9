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

The picture shows the final layout of run 013, made by `make image`: the
ingress (violet) at the west edge between the turned bank SRAMs, the engine
(blue) with its register file (red) in the middle, the four lanes (yellow,
green) along their SRAM rows, and the egress at the east edge.

## Targets and results

The table compares the specification's targets with the figures of sign-off
run 022 (runs/022-signoff-pass.rst), a whole run in both modes at all three
corners on the final layout of flow run 013, built by the flow of commit
a3a2457. The scan figures come from the scan shift simulation of CI's layout
of commit 9a784f0.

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
| Utilization | 62% | 62.0% as sized, **67.7% as placed (missed)** | floorplan, placement |
| Area as placed, cells and SRAMs | about 2.7 mm2 | 2.50 mm2 | placement |
| Die | within 7 mm2 | 3.78 mm2 | placement |
| Layers | Metal1 to TopMetal1 | no wire on TopMetal2 | routing |
| Router, DRC, LVS | clean | 0, 0, clean | routing, drc, lvs |
| Electrical | slew, capacitance, fanout | clean | electrical |
| Static IR drop | 3% per rail | 0.09% (1.07 mV) at 154 mW, fed over the 49 TopMetal1 pin shapes of each rail | power, ir |
| Scan | 8 chains | 8 chains of 1,550 and 1,551 flops, shifted clean | scan shift simulation |
| Equivalence | netlist equals RTL | equivalent | equiv, rtl |
| Coverage, mutants | 90% lines and branches | 99.2% lines, 98.9% branches, 29 of 30 and 18 of 20 mutants | coverage, mutants |

## Status

The sign-off command gives **SIGNOFF PASS** on the final layout (run 022).
The design is **not yet signed off** as a whole: that run judged a layout
built in the shared build folder rather than by `make signoff` from a clean
checkout, and the utilization target (62% as placed) is missed, which
signoff/pending lists. The RTL is frozen (doc/specification.rst, section 10).

Closed: the specification, the bit-exact model and its vectors, the full RTL
at LANES = 4, the testbench with coverage and mutants, constraints for both
modes, the flow from synthesis to GDS and hand-off views, timing at every
corner and mode, routing with no router or DRC violation, LVS, equivalence,
scan and the four-state reset check.

Open: the placed utilization above 62% (a core sized from the placed area is
derived in section 10 of the specification but not built), a whole sign-off
from a clean `make signoff`, the procedure period of 3,919 cycles against the
plan's 3,000, and the latency limit with LANES = 1 (section 6 of the
specification). The static drop is measured from the block's own TopMetal1
pins; the SoC grid above them is not modelled. Repeated flow runs differ by
about 0.1 ns of slack.

## Use

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off and is required. The synthesis, layout, simulation and
equivalence tools and their versions are listed in tools/README.rst; the
open tools used are Verilator, OpenROAD (pictures) and KLayout.

| Command | Does |
|---|---|
| `make ci` | the test command: model and ROM checks, unit tests, the bench with coverage and mutants, the four-state reset check, the flow at full size to the final layout, the flow gate, the floorplan, scan, reset-structure and equivalence checks, and the early sign-off run |
| `make views` | GDS, LEF, Liberty at slow and fast, netlist, SPEF and SDC in build/flow/views |
| `make signoff` | the whole sign-off run on the layout in build/flow |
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
