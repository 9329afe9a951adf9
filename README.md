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

The picture shows the final layout of runs 028 and 030 (the same layout),
made by `make image`: the ingress (violet) at the west edge between the
turned bank SRAMs, the engine (blue) as one block with its register file
(red) in the middle, the four lanes (yellow, green) along their SRAM rows,
and the egress at the east edge. The metal fill is in the GDS alone and is
not drawn.

## Targets and results

The table compares the specification's targets with the figures of run 030
(run records are in runs/): `make signoff` from a clean checkout of commit
0317483 in an empty HOME, which rebuilt the layout, its metal fill and the
views, ran the sign-off command whole in both modes at all three corners,
and then the own checks.

| Target | Required | Measured | Check |
|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 6.451 ns, slack >= 0 | +0.130 ns | slack |
| Hold at every corner | slack >= 0 | +0.042 ns (fast) | slack |
| Clock tree | port-register skew within 500 ps | latency 1.67 ns, skew 0.64 ns, port skew 0.24 ns, slew 68 ps | clocks |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | 3,885 cycles, spread 0 | bench, workload run |
| Result latency, 2 and 1 lanes | <= 6,700 and 11,100 cycles | 5,488 and 9,948 cycles, spread 0 | bench-lanes on the RTL, in the CI run of commit ce3ab02 |
| Forwarded products | fixed, <= 6 cycles | 6 cycles, spread 0 | bench, workload run |
| Standard cells | about 115,000 | 111,553 synthesized, 133,208 placed | size, placement |
| SRAMs | twelve 256x32 | twelve, BIST tied inactive | macros |
| Outline | 1.6:1, west to east | die 2,588.64 x 1,617.84 um (1.600) | placement |
| Utilization | 62% (die goal 3.98 to 4.24 mm2) | 62.8% as placed, die 4.188 mm2 | own floorplan check, goals |
| Area as placed, cells and SRAMs | about 2.7 mm2 | 2.57 mm2 | placement |
| Die | within 7 mm2 | 4.19 mm2 | placement |
| Layers | Metal1 to TopMetal1 | no wire or fill on TopMetal2 | routing, own floorplan check |
| Router, DRC, LVS | clean | 0, 0 (main rules, filled GDS), clean; the kit's extra rules clean on the filled GDS (run 029) | routing, drc, lvs; extra rules apart |
| Density | the kit's rules | Metal1 to TopMetal1 at 36.4% to 46.7% with fill, every rule passes; TopMetal2 (TM2.c) is the SoC's | kit density deck, apart (run 030) |
| Electrical | slew, capacitance, fanout | clean | electrical |
| Static IR drop | 3% per rail | 0.10% (1.25 mV) at 163 mW, fed over the TopMetal1 pin shapes of each rail | power, ir |
| Scan | 8 chains | 8 chains of 1,663 flops, shifted clean | own scan shift simulation |
| Equivalence | netlist equals RTL | equivalent | equiv, rtl |
| Coverage, mutants | 90% lines and branches | 99.3% lines, 99.2% branches, 30 of 30 mutants and 18 of 20 in control logic | coverage, mutants |

## Status

`make signoff` from a clean checkout of commit 0317483 gives **SIGNOFF
PASS** (run 030, 28 checks passed), and every own check passes: the final
floorplan with 62.8% utilization as placed, the scan shift through all 8
chains, the four-state reset simulation, the reset structure and the
hand-off views. The block is signed off at that commit. The commits after it
change only documents, run records and the wording of the density row in
signoff/pending.

Release 1.0 is commit 0317483. The sign-off command's release run on the
layout of run 030 gave **SIGNOFF PASS** with 30 checks, the lock and record
checks included (run 031). Its release notes list what stays outside the
release bars: TopMetal2's density, the two surviving mutants and the
estimated timing effect of the fill; the kit's extra DRC rules, which the
release leaves out, passed apart (run 029).

Closed: the specification, the bit-exact model and its vectors, the full RTL
at LANES = 4 with the engine retimed for the outline (the specification,
section 10.1), the lanes' overlapped paths with fewer lanes (section 10.2),
the testbench with coverage, mutants and the reset runs, constraints for
both modes, the flow from synthesis to the filled GDS and the hand-off views,
timing at every corner and mode on the outline at 62.8%, routing with no
router or DRC violation, LVS, equivalence, scan, the four-state reset check,
the kit's extra DRC rules (run 029), the integration chapter and the own
check of the hand-off views.

Open: the kit's density rule for TopMetal2 (TM2.c), which the block leaves
empty for the SoC, stays listed in signoff/pending; the sign-off
configuration keeps density off. The procedure period is 3,919 cycles
against the plan's 3,000, which no limit sets. Not checked: the SRAMs'
insides in DRC and LVS, and the timing effect of the fill, which extraction
does not see and which was estimated at 0.03 ns at most (run 026). The kit's
extra DRC rules, which the sign-off command leaves out at this size, passed
on the release GDS with its fill, run apart through the command (run 029). The
static drop is measured from the block's own TopMetal1 pins, and the SoC grid
above them is not modelled. The netlist check rests 426 of 41,872 compare
points on random simulation, all in the lanes' multipliers; the equivalence
tool proves the routed netlist equal to the RTL at every output and SRAM
pin. Two mutants survive (102 in the ingress and 106 in the tone bank), for
which the equivalence tool gave no proof, and which the Verification
chapter, section 8, argues no port can see.

## Use

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off and is required. The synthesis, layout, simulation and
equivalence tools and their versions are listed in the README of tools/.
The open tools used are Verilator (block testbench), KLayout (GDS merge,
metal fill, pictures, layout measurements) and OpenROAD (netlists from a DEF
for the scan check).

| Command | Does |
|---|---|
| `make ci` | the test command: model and ROM checks, unit tests (lanes also at LANES 2 and 1), the bench with coverage and mutants, short bench runs at LANES 2 and 1, the four-state reset check, the flow at full size to the final layout, the flow gate, the floorplan, scan, reset-structure and equivalence checks, and the early sign-off run |
| `make views` | GDS with metal fill, LEF, Liberty at slow and fast, netlist, SPEF and SDC in build/flow/views |
| `make signoff` | builds the layout and views, runs the sign-off command whole, then the own floorplan, scan, four-state, reset and view checks; passes only on SIGNOFF PASS with every own check passed |
| `make model` | regenerates the microcode ROM and the vectors |
| `make mutant-equivalence` | outside CI: asks the equivalence tool to prove each surviving mutant in tests/mutants equal to the RTL |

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
| scripts/ | floorplan, reset, flow, netlist and view checks, integration tables |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and a record of each deciding run |
