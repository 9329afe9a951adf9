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

Release 1.1 is the current release. It adds the missing-tone count to result
bits 7:0 (specification, section 3.5), built as a functional ECO on the
routed layout of release 1.0, and times scan_en in shift mode with
shift-mode timing models. Release 1.0 is its base and is still built by
`make`.

![Layout](doc/layout_eco.png)

The picture shows the final layout of release 1.1 (`make eco-image`): the
ingress (violet) at the west edge between the turned bank SRAMs, the engine
(blue) with its register file (red), the four lanes (yellow, green) along
their SRAM rows and the egress at the east edge, with the cells that the ECO
added on top in magenta: the presence-bit lookup and the counts beside the
tone bank, and the count's way east to the egress. The metal fill is in the
GDS alone and is not drawn.

## Targets and results

The table compares the specification's targets with the figures of release
1.1 from run 033: `make signoff` from a clean checkout of commit ef2b801 in an
empty HOME, which rebuilt release 1.0 and the ECO on it, ran the sign-off
command whole on both in both modes at all three corners, and then the own
checks on both layouts. The figures of release 1.0 are those of run 030.

| Target | Required | Release 1.1 | Release 1.0 | Check |
|---|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 6.451 ns, slack >= 0 | +0.111 ns | +0.130 ns | slack |
| Hold at every corner | slack >= 0 | +0.037 ns (fast) | +0.042 ns | slack |
| Scan shift, 25 MHz, every port 16 ns | slack >= 0 | setup +17.29 ns, hold +0.037 ns, scan_en timed | +20.77 ns, +0.042 ns, scan_en held | slack |
| Clock tree | port-register skew within 500 ps | latency 1.68 ns, skew 0.63 ns, port skew 0.24 ns, slew 75 ps | 1.67, 0.64, 0.24 ns, 68 ps | clocks |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | 3,885 cycles, spread 0 | 3,885, 0 | bench, workload run |
| Result latency, 2 and 1 lanes | <= 6,700 and 11,100 cycles | 5,488 and 9,948, spread 0 | the same | smoke and workload runs at LANES 2 and 1 in CI (eco-bench-lanes, bench-lanes) |
| Forwarded products | fixed, <= 6 cycles | 6 cycles, spread 0 | 6, 0 | bench, workload run |
| Result bits 7:0 | missing-tone count, saturating at 255 | bit-exact against the model in all twelve runs | 0 | bench |
| Standard cells | about 115,000 | 112,383 synthesized, 134,240 placed | 111,553, 133,208 | size, placement |
| SRAMs | twelve 256x32 | twelve, BIST tied inactive | the same | macros |
| Outline | 1.6:1, west to east | die 2,588.64 x 1,617.84 um (1.600), unchanged | the same | placement, frozen |
| Utilization | 62% (die goal 3.98 to 4.24 mm2) | 63.1% as placed, die 4.188 mm2 | 62.8% | own floorplan check, goals |
| Layers | Metal1 to TopMetal1 | no wire or fill on TopMetal2 | the same | routing, own floorplan check |
| Router, DRC, LVS | clean | 0, 0 (main rules, filled GDS), clean; the kit's extra rules clean on the filled GDS (run 033e) | the same (run 029c) | routing, drc, lvs; extra rules apart |
| Electrical | slew, capacitance, fanout | clean | clean | electrical |
| Static IR drop | 3% per rail | 0.10% (1.25 mV) at 164 mW | 0.10% at 163 mW | power, ir |
| Scan | 8 chains | 8 chains of 1,663 to 1,696 flops, shifted clean | 8 of 1,663 | own scan shift simulation |
| Equivalence | netlist equals RTL | equivalent to the patched RTL | equivalent | equiv, rtl, equivalence tool |
| Coverage, mutants | 90% lines and branches | 99.3% lines, 99.2% branches, 30 of 30 and 18 of 20 in control logic | 99.3%, 99.2%, the same | coverage, mutants |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist | and shift-mode Liberty at slow and fast | functional Liberty only | own view check |

## ECO

Release 1.1 was built on release 1.0's final routed database by the ECO
stage (flow/eco_change.tcl), which brings in the cells that the functional
difference of the two synthesized netlists names (scripts/eco_diff.py) and
leaves every cell of 1.0 in its place. The frozen check of the sign-off
command compares the final layout with 1.0's and keeps ports, pins, pin
order, outline and placement. Its figures and the slacks before and after
are below (run 033; the ECO's goals come from the trial of run 032).

| Figure | Goal | Measured |
|---|---|---|
| Cells added | at most 1,090 | 1,065 (the change's 700 gates, 52 flops and 52 ties, 1 scan_en leaf buffer, 260 buffers and remapped gates of repair) |
| Cells removed | at most 33 | 33, the dead cone of the old bits 7:0, listed under except |
| Cells resized | 0 | 0 |
| Start cells moved | 0 | 0 |
| Nets rerouted | at most 4,175 | 4,094 (1,065 new, 742 with changed pins, 2,286 neighbours, clock and scan_en nets laid again) |
| Setup at slow, sign-off | >= 0 | +0.130 ns before, +0.111 ns after |
| Hold at fast, sign-off | >= 0 | +0.042 ns before, +0.037 ns after |
| Time | | 2 min 40 s from the patched copy to the final layout (synthesis 23 s, difference 16 s, ECO stage 1 min 52 s), against 6 min 14 s for 1.0's flow from synthesis to its final layout; the GDS merge, the fill and the views take about 6 minutes in both |

## Status

`make signoff` from a clean checkout of commit ef2b801 gives **SIGNOFF PASS**
for release 1.0 (configuration pde) and for release 1.1 (pde-eco), and every
own check passes on both layouts: the final floorplan, the scan shift
through all 8 chains, the four-state reset simulation, the reset structure
and the hand-off views (run 033). The sign-off command's release run on the
layout of release 1.1 gave **SIGNOFF PASS** with 31 checks, the lock, frozen
and record checks included (run 034). Release 1.1 is commit ef2b801. The commits after ef2b801 change documents,
run records, runs/signoff.csv (the recorded figures of pde-eco), comments of
eco.mk, and add CI's smoke and workload runs of release 1.1 with two lanes
and one; none changes a source, constraint, flow script or configuration of
either release.

Closed: the specification, the bit-exact model and its vectors, the full RTL
at LANES = 4 (release 1.0), the missing-tone count as patches in eco/ with
the patched model, vectors and bench (release 1.1), the design review of the
change (findings 21 to 24), the ECO stage on the routed layout, the timed
shift mode and the shift-mode models, timing at every corner and mode,
routing with no router or DRC violation, LVS, equivalence, scan, the
four-state reset check, the integration chapter and the own check of the
hand-off views.

Open: the kit's density rule for TopMetal2 (TM2.c), which the block leaves
empty for the SoC, stays listed in signoff/pending; the sign-off
configurations keep density off. The ECO stitches its new flops into the
nearest chain, so the chains are 1,663 to 1,696 flops long where release 1.0
had them within one flop (2% more shift cycles); the own floorplan check
allows the ECO's spread. The procedure period is 3,919 cycles against the
plan's 3,000, which no limit sets. Not checked: the SRAMs' insides in DRC
and LVS, and the timing effect of the fill, which extraction does not see and
which was estimated at 0.03 ns at most (run 026); the kit's extra DRC rules,
which the sign-off command leaves out at this size, passed on the filled GDS
of release 1.0 (run 029c) and of release 1.1 (run 033e), each run apart
through the command. The static drop is
measured from the block's own TopMetal1 pins, and the SoC grid above them is
not modelled. Two mutants survive in both releases (102 in the ingress and
106 in the tone bank), which the Verification chapter, section 8, argues no
port can see. Of the 2,286 nets that the router laid again around the ECO's
wires, none was checked apart from the final timing, electrical, DRC and LVS
checks.

## Use

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off and is required. The synthesis, layout, simulation and
equivalence tools and their versions are listed in the README of tools/.
The open tools used are Verilator (block testbench), KLayout (GDS merge,
metal fill, pictures, layout measurements) and OpenROAD (netlists from a DEF
for the scan check).

| Command | Does |
|---|---|
| `make ci` | the test command: model and ROM checks, unit tests, release 1.0's lock, design and bench checks, short bench runs at LANES 2 and 1, the four-state reset check, release 1.1's bench, coverage and mutants on the patched copy, the flow at full size to release 1.0's final layout and the ECO on it, the flow gate, the floorplan, scan, reset-structure and equivalence checks of both, and the early sign-off run |
| `make views` | release 1.0: GDS with metal fill, LEF, Liberty at slow and fast, netlist, SPEF and SDC in build/flow/views |
| `make eco-views` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's layout, and the same views with the shift-mode Liberty models in build/eco/views |
| `make signoff` | builds both releases and their views, runs the sign-off command on both, then the own floorplan, scan, four-state, reset and view checks on both; passes only on SIGNOFF PASS for both with every own check passed |
| `make model` | regenerates release 1.0's microcode ROM and vectors |
| `make mutant-equivalence` | outside CI: asks the equivalence tool to prove each surviving mutant in tests/mutants equal to the RTL |

`make ci` passed on a clean clone of commit 3c422b6 with an empty HOME in 37
minutes, with a DRC run sharing the machine. It runs the ECO stage at full
size with its flow gate, floorplan, scan, reset and equivalence checks, about
8 minutes of the total, which puts CI above the aim of about 30 minutes.

The design is flat, so flat timing across a hierarchy has nothing to join.

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, lane and engine chapters, floorplan, verification, integration notes, design review |
| rtl/ | SystemVerilog of release 1.0, one module per file |
| eco/ | release 1.1: patches to the RTL, the model and the bench, and the design file of the patched copy |
| model/, microcode/ | reference model, vector generator, microcode assembler and program |
| tb/, tests/ | block testbench, unit tests, own checks, vectors in tests/cases |
| constraints/ | SDC by mode, with release 1.1's shift mode apart |
| flow/, tools/ | layout stages and the ECO stage, tool layer |
| scripts/ | floorplan, reset, flow, netlist and view checks, ECO difference, integration tables |
| signoff/ | sign-off configurations of both releases, locked limits, pending list |
| runs/ | table of runs and a record of each deciding run |
