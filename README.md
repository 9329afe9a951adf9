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

Release 1.2 is the current release. It recovers power from release 1.1 and
keeps everything else: the function, bit for bit and cycle for cycle at
every port, the footprint and the clock. About 117 clock gates hold the
register groups that keep their value, and the clock tree is built again
for them (specification, section 11).

![Layout](doc/layout.png)

The picture shows the final layout of release 1.2 (`make image`): the
ingress (violet) at the west edge between the turned bank SRAMs, the engine
(blue) with its register file (red), the four lanes (yellow, green) along
their SRAM rows, the egress (grey) at the east edge and the clock tree
(cyan). The metal fill is in the GDS alone and is not drawn.

## Targets and results

The table compares the targets with the figures of release
1.2 from run PENDING and those of release 1.1 from run 033 (`make signoff`
from a clean checkout of commit ef2b801).

| Target | Required | Release 1.2 | Release 1.1 | Check |
|---|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 6.451 ns, slack >= 0 | PENDING | +0.111 ns | slack |
| Hold at every corner | slack >= 0 | PENDING | +0.037 ns (fast) | slack |
| Scan shift, 25 MHz, every port 16 ns | slack >= 0 | PENDING | setup +17.29 ns, hold +0.037 ns, scan_en timed | slack |
| Clock tree | port-register skew within 500 ps | PENDING | latency 1.68 ns, skew 0.63 ns, port skew 0.24 ns, slew 75 ps | clocks |
| Balance point of the SoC tree | release 1.1's mean register arrival, within 40 ps | PENDING | 1.678 ns (slow), 0.722 ns (fast) | own clock report |
| Power, sustained workload at typical | at most 125 mW | PENDING | 163.57 mW | power goal |
| Ports against release 1.1 | equal in every cycle | no difference in 6 lockstep runs of 2.1 million cycles | the reference | own lockstep check |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | PENDING | 3,885 cycles, spread 0 | bench, workload run |
| Result latency, 2 and 1 lanes | <= 6,700 and 11,100 cycles | 5,488 and 9,948, spread 0 | the same | smoke and workload runs at LANES 2 and 1 in CI |
| Forwarded products | fixed, <= 6 cycles | PENDING | 6 cycles, spread 0 | bench, workload run |
| Standard cells | about 115,000 | PENDING | 112,383 synthesized, 134,240 placed | size, placement |
| SRAMs | twelve 256x32 | PENDING | twelve, BIST tied inactive | macros |
| Outline | 1.6:1, west to east | release 1.1's die, core and pins, frozen check PENDING | die 2,588.64 x 1,617.84 um (1.600) | placement, frozen |
| Utilization | 62% (die goal 3.98 to 4.24 mm2) | PENDING | 63.1% as placed, die 4.188 mm2 | own floorplan check, goals |
| Layers | Metal1 to TopMetal1 | PENDING | no wire or fill on TopMetal2 | routing, own floorplan check |
| Router, DRC, LVS | clean | PENDING | 0, 0 and clean on the filled GDS, the kit's extra rules clean (run 033e) | routing, drc, lvs |
| Electrical | slew, capacitance, fanout | PENDING | clean | electrical |
| Static IR drop | 3% per rail | PENDING | 0.10% (1.25 mV) at 164 mW | power, ir |
| Scan | 8 chains | PENDING | 8 chains of 1,663 to 1,696 flops, shifted clean | own scan shift simulation |
| Equivalence | netlist equals RTL | PENDING | equivalent to the patched RTL | equiv, rtl, equivalence tool |
| Coverage, mutants | 90% lines and branches | PENDING | 99.3% lines, 99.2% branches, 30 of 30 and 18 of 20 in control logic | coverage, mutants |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist | PENDING | and shift-mode Liberty at slow and fast | own view check |

## Power

Sign-off's power check takes the activity of the bench's workload run, in
which eight 4-path procedures follow one another at the full record rate,
and computes the power at the typical corner (1.20 V, 25 C). The two
releases compare as below. The figures are estimates, because the activity
has no cell delays and the SRAMs rest on the kit's model.

| Group | Release 1.2 (run PENDING) | Release 1.1 (run 033) |
|---|---|---|
| Total | PENDING | 163.57 mW |
| Clock network | PENDING | 42.96 mW |
| Registers | PENDING | 79.66 mW |
| Combinational cells | PENDING | 24.79 mW |
| SRAMs | PENDING | 16.15 mW |

The gates are listed below by unit. The share of cycles open is the mean of
the open cycles that the specification, section 11, gives for each group,
weighted by the group's registers, over a procedure of 3,919 cycles of the
workload with four lanes.

| Unit | Gates | Registers behind them | Share of cycles open |
|---|---|---|---|
| Ingress, phasor unit, tone banks, forward path, egress | 34 | 1,886 | 6.4% |
| Arithmetic engine and lane stream queues | 27 | 3,311 | 38.7% |
| Path lanes, one gate for each phase | 44 (11 a lane) | 6,608 (1,652 a lane) | 21.6% |
| Path lanes, lane gates of release 1.1 | 4 | 452 (113 a lane) | PENDING |
| Register file write groups of release 1.1 | 8 | PENDING | PENDING |

Every gate takes scan_en as its test enable, and synthesis adds no gating of
its own.

## Earlier releases

Release 1.1 added the missing-tone count to result bits 7:0 (specification,
section 3.5) as a functional ECO on the routed layout of release 1.0, with
patches to the RTL, the model and the bench applied to a copy. From release
1.2 that change is part of the sources, and the ECO's patches, scripts and
sign-off configuration are no longer in the repository.

Both earlier releases are rebuilt from a checkout of commit ef2b801 on its
own. There `make views` builds release 1.0 and `make eco-views` builds
release 1.1, and `make signoff` builds and signs off both. Run it without
the lock of the limits beside the checkout. The lock now holds the bench of
the current sources, so its check does not apply to that commit. Runs 033
and 034 are the sign-off of the two releases.

## Status

The sign-off of release 1.2 is PENDING. Releases 1.0 and 1.1 gave
**SIGNOFF PASS** with every own check passed (run 033), and the release run
on the layout of release 1.1 gave **SIGNOFF PASS** with 31 checks (run 034).

Closed: the missing-tone count in the sources with its model, vectors and
bench, release 1.1's footprint as the floorplan's start, the timed shift mode
with its models in `make views`, the clock gates and their design review
(findings 25 to 30), the clock tree for the gates, the lockstep check
against release 1.1, the engine hold check, the twelve bench runs and the
runs at LANES 2 and 1, and the four-state reset check.

Open: the power goal of 125 mW and timing on the final layout of release 1.2
are PENDING. Release 1.1's function in the sources, laid out on its footprint
with its clock tree, took 164.95 mW, with a final setup slack of -0.392 ns on
a sequencer hazard path (run 035). A trial with the gates and the new clock
tree took 113.5 mW (run 036). The kit's density rule for TopMetal2 (TM2.c),
which the block leaves empty for the SoC, stays listed in signoff/pending,
and the sign-off configuration keeps density off. Seven mutants survive,
which the Verification chapter, section 8, argues no port can see, and the
equivalence tool proves none of them. A lane was compared alone with release
1.1's lane outside the repository only. Not checked: the SRAMs' insides in
DRC and LVS, and the timing effect of the fill, which extraction does not see
and which was estimated at 0.03 ns at most (run 026). The static drop is
measured from the block's own TopMetal1 pins, and the SoC grid above them is
not modelled.

## Use

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off and is required. The synthesis, layout, simulation and
equivalence tools and their versions are listed in the README of tools/.
The open tools used are Verilator (block testbench), KLayout (GDS merge,
metal fill, pictures, layout measurements) and OpenROAD (netlists from a DEF
for the scan check).

| Command | Does |
|---|---|
| `make ci` | the test command: model and ROM checks, unit tests, the sign-off command's lock, design, bench, coverage and mutant checks, short bench runs at LANES 2 and 1, the four-state reset check, the flow at full size to the final layout, the flow gate, the floorplan, scan, reset-structure and equivalence checks, and the early sign-off run |
| `make views` | GDS with metal fill, LEF, Liberty at slow and fast with the shift-mode models beside them, netlist, SPEF and SDC in build/flow/views |
| `make signoff` | builds the layout and its views, runs the sign-off command in both modes at every corner, then the own floorplan, scan, four-state, reset, view and clock-balance checks, and passes only on SIGNOFF PASS with every own check passed |
| `make model` | regenerates the microcode ROM and the vectors |
| `make lockstep` | outside CI: compares the RTL with release 1.1's at every port in every cycle, and `make lockstep-bad` must fail on a known fault |
| `make mutant-equivalence` | outside CI: asks the equivalence tool to prove each surviving mutant in tests/mutants equal to the RTL |
| `make clock-report-final` | the final layout's mean register arrival at slow and fast against release 1.1's balance point, within 40 ps, and `make clock-report-final-bad` must fail on a reference 60 ps early |

The run time of `make ci` on a clean clone is PENDING.

The design is flat, so flat timing across a hierarchy has nothing to join.

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, lane and engine chapters, floorplan, verification, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/, microcode/ | reference model, vector generator, microcode assembler and program |
| tb/, tests/ | block testbench, unit tests, lockstep check against release 1.1 (tests/lockstep), own checks, mutant patches, vectors in tests/cases |
| constraints/ | SDC by mode |
| flow/, tools/ | layout stages with release 1.1's footprint, tool layer |
| scripts/ | floorplan, reset, flow, netlist and view checks, footprint writer, integration and power tables |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and a record of each deciding run |
