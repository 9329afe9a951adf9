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
1.2 from run 037 (`make signoff` from a clean checkout of commit ad96611)
and those of release 1.1 from run 033 (the same from a clean checkout of
commit ef2b801).

| Target | Required | Release 1.2 | Release 1.1 | Check |
|---|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 6.451 ns, slack >= 0 | +0.009 ns | +0.111 ns | slack |
| Hold at every corner | slack >= 0 | +0.046 ns (fast) | +0.037 ns (fast) | slack |
| Scan shift, 25 MHz, every port 16 ns | slack >= 0 | setup +16.78 ns, hold +0.046 ns, scan_en timed | setup +17.29 ns, hold +0.037 ns, scan_en timed | slack |
| Clock tree | port-register skew within 500 ps | latency 1.71 ns, skew 0.96 ns, port skew 0.33 ns, slew 105 ps | latency 1.68 ns, skew 0.63 ns, port skew 0.24 ns, slew 75 ps | clocks |
| Balance point of the SoC tree | release 1.1's mean register arrival, within 40 ps | 1.706 ns (+28 ps) at slow, 0.736 ns (+14 ps) at fast | 1.678 ns (slow), 0.722 ns (fast) | clocks, own clock report |
| Power, sustained workload at typical | at most 125 mW | 85.64 mW | 163.57 mW | power, goals |
| Ports against release 1.1 | equal in every cycle | no difference in 6 lockstep runs of 2.1 million cycles | the reference | own lockstep check |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | 3,885 cycles, spread 0 | 3,885 cycles, spread 0 | bench, workload run |
| Result latency, 2 and 1 lanes | <= 6,700 and 11,100 cycles | 5,488 and 9,948, spread 0 | the same | smoke and workload runs at LANES 2 and 1 in CI |
| Forwarded products | fixed, <= 6 cycles | 6 cycles, spread 0 | 6 cycles, spread 0 | bench, workload run |
| Standard cells | about 115,000 | 111,979 synthesized, 134,877 placed | 112,383 synthesized, 134,240 placed | size, placement |
| SRAMs | twelve 256x32 | twelve, BIST tied inactive | twelve, BIST tied inactive | macros |
| Outline | 1.6:1, west to east | release 1.1's die, core and pins, held by the frozen check | die 2,588.64 x 1,617.84 um (1.600) | placement, frozen |
| Utilization | 62% (die goal 3.98 to 4.24 mm2) | 63.1% as placed, die 4.188 mm2 | 63.1% as placed, die 4.188 mm2 | own floorplan check, goals |
| Layers | Metal1 to TopMetal1 | no wire or fill on TopMetal2 | no wire or fill on TopMetal2 | routing, own floorplan check |
| Router, DRC, LVS | clean | 0, 0 and clean on the filled GDS | 0, 0 and clean on the filled GDS, the kit's extra rules clean (run 033e) | routing, drc, lvs |
| Electrical | slew, capacitance, fanout | clean | clean | electrical |
| Static IR drop | 3% per rail | 0.11% (1.31 mV) at 86 mW | 0.10% (1.25 mV) at 164 mW | power, ir |
| Scan | 8 chains | 8 chains of 1,671 to 1,672 flops, shifted clean | 8 chains of 1,663 to 1,696 flops, shifted clean | own scan shift simulation |
| Equivalence | netlist equals RTL | equivalent | equivalent to the patched RTL | equiv, rtl, equivalence tool |
| Coverage, mutants | 90% lines and branches | 99.2% lines, 98.0% branches, 28 of 30 and 15 of 20 in control logic | 99.3% lines, 99.2% branches, 30 of 30 and 18 of 20 in control logic | coverage, mutants |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist | and shift-mode Liberty at slow and fast | and shift-mode Liberty at slow and fast | own view check |

## Power

Sign-off's power check takes the activity of the bench's workload run, in
which eight 4-path procedures follow one another at the full record rate,
and computes the power at the typical corner (1.20 V, 25 C). The two
releases compare as below. The figures are estimates, because the activity
has no cell delays and the SRAMs rest on the kit's model.

| Group | Release 1.2 (run 037) | Release 1.1 (run 033) |
|---|---|---|
| Total | 85.64 mW | 163.57 mW |
| Clock network | 15.64 mW | 42.96 mW |
| Registers | 31.72 mW | 79.66 mW |
| Combinational cells | 22.12 mW | 24.79 mW |
| SRAMs | 16.15 mW | 16.15 mW |

The gates are listed below by unit, with the share of the cycles in which a
register's clock pin sees an edge, as the workload run of the power check
measured it, averaged over the unit's registers (run 035 for release 1.1 on
its gates, run 037 for release 1.2).

| Unit | Gates of release 1.2 | Registers | Clocked, release 1.1 | Clocked, release 1.2 |
|---|---|---|---|---|
| Ingress, phasor unit, tone banks, forward path, egress | 34 | 2,269 | 100% | 22.2% |
| Arithmetic units, sequencer, stream queues, register file | 27, and the register file's 8 | 4,142 | 84.6% | 35.3% |
| Path lanes | 11 a lane and the lane gate, 48 in all | 6,952 | 83.8% | 25.4% |

The clock tree adds a copy of the lane gate beside each of the eight lane
SRAMs, so that the SRAMs keep their early clock, for 125 gate cells in all.
The power by unit is in runs 035 and 037.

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

`make signoff` from a clean checkout of commit ad96611 gives **SIGNOFF
PASS** for release 1.2, with the frozen check holding release 1.1's
footprint and the power goal met at 85.64 mW (run 037). Every own check
passed there but the balance point's, which in that commit read the flow's
extraction (+57 ps at slow). The balance point is a sign-off figure, so the
check now reads the sign-off command's extraction, and on the same layout it
passes at +29 ps at slow and +14 ps at fast (commit 8340af7, run 037). The
sign-off command's release run on the same layout gave **SIGNOFF PASS**
with 31 checks, the lock and record included (run 037). Releases 1.0
and 1.1 gave **SIGNOFF PASS** with every own check passed (run 033), and
the release run on the layout of release 1.1 gave **SIGNOFF PASS** with 31
checks (run 034). The figures of this README come from run 037 of commit
ad96611; the commits after it change documents, run records, the balance
check's extraction, the equivalence job's handling of the clock gate copies,
and the lockstep check's build folder, and no source, constraint or stage
of the layout flow.

The RTL of release 1.2 is frozen at commit ad96611. A later change of the
RTL needs a reason from a report, a review or a failing test.

Closed: the missing-tone count in the sources with its model, vectors and
bench, release 1.1's footprint as the floorplan's start and the frozen check
against it, the timed shift mode with its models in `make views`, the clock
gates and their design review (findings 25 to 30), the clock tree for the
gates with the balance point held, the power goal, the lockstep check
against release 1.1, the engine hold check, the twelve bench runs and the
runs at LANES 2 and 1, the four-state reset check, scan, equivalence and the
hand-off views.

Open: the final stage's own report, on the flow's extraction scaled for the
slow corner, reads setup -0.030 ns on four sequencer endpoints, where the
flow gate's nominal extraction reads +0.124 ns and sign-off +0.009 ns, so
the margin on those paths is thin. The kit's density rule for TopMetal2 (TM2.c), which the block
leaves empty for the SoC, stays listed in signoff/pending, and the sign-off
configuration keeps density off. Seven mutants survive, which the
Verification chapter, section 8, argues no port can see, and the equivalence
tool proves none of them. The power of the phasor and forward stages rests
on the modem holding tone_data while tone_valid is low, as the workload
does. A lane was compared alone with release 1.1's lane outside the
repository only. Not checked: the kit's extra DRC rules and the density deck
on release 1.2's GDS, the SRAMs' insides in DRC and LVS, and the timing
effect of the fill, which extraction does not see and which was estimated at
0.03 ns at most (run 026). The static drop is measured from the block's own
TopMetal1 pins, and the SoC grid above them is not modelled.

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

`make ci` passed on a clean clone of commit 8340af7 with an empty HOME in
33 minutes, while the release run of the sign-off command and a DRC run
shared the machine.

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
