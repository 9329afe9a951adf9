# Tandil-PDE

Tandil-PDE is the phase-based distance estimator of a Bluetooth LE
channel-sounding SoC for an automotive access anchor. It multiplies the
initiator and reflector phasors of each tone record, transforms each antenna
path's 72-channel grid into the delay domain in four path lanes, finds the
first path, and refines its delay from the slope of the channel phases in a
microcoded engine of three identical A x (B + D) + C units around one
13-read, 5-write register file. It returns one 64-bit result packet for each
ranging procedure and forwards every phasor product east at a fixed latency.
The block is one flat hard macro in IHP SG13G2 with twelve 256x32 SRAMs.

Release 1.3 is the current release. It is the 170 MHz speed grade of release
1.2: the same RTL, bit for bit and cycle for cycle at every port, in the same
footprint and at the same clock balance point, with the clock at 5.882 ns
(specification, section 12). It also serves as a 155 MHz part with 0.67 ns
more setup margin than release 1.2.

![Layout](doc/layout.png)

The picture shows the final layout of release 1.3 (`make image`): the
ingress (violet) at the west edge between the turned bank SRAMs, the engine
(blue) with its register file (red), the four lanes (yellow, green) along
their SRAM rows, the egress and the last forward stage (grey) at the middle
of the east edge and the clock tree (cyan). The metal fill is in the GDS
alone and is not drawn.

## Targets and results

The table compares the targets with the figures of release 1.3 from run 039
(`make signoff` from a clean checkout of commit 1895d15) and those of
release 1.2 from run 037 (the same from a clean checkout of commit ad96611).

| Target | Required | Release 1.3 | Release 1.2 | Check |
|---|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 5.882 ns (1.3), 6.451 ns (1.2); slack >= 0.031 ns in 1.3, the fill estimate | +0.107 ns at 5.882 ns | +0.009 ns at 6.451 ns | slack, goals |
| Metal fill's setup cost, which extraction does not see | covered by the setup slack | estimated at up to 0.031 ns on the filled GDS | estimated at 0.03 ns at most (run 026) | own fill check |
| Hold at every corner | slack >= 0 | +0.031 ns (fast) | +0.046 ns (fast) | slack |
| Scan shift, 25 MHz, every port 16 ns | slack >= 0 | setup +17.31 ns, hold +0.031 ns, scan_en timed | setup +16.78 ns, hold +0.046 ns | slack |
| Clock tree | port-register skew within 500 ps | latency 1.68 ns, skew 0.71 ns, port skew 0.24 ns, slew 86 ps | latency 1.71 ns, skew 0.96 ns, port skew 0.33 ns, slew 105 ps | clocks |
| Balance point of the SoC tree | release 1.1's mean register arrival, within 40 ps | 1.681 ns (+3 ps) at slow, 0.724 ns (+2 ps) at fast | 1.706 ns (+28 ps), 0.736 ns (+14 ps) | goals, own clock report |
| Power, sustained workload at typical | at most 100 mW at 170 MHz (1.3), 125 mW (1.2) | 90.88 mW at 170 MHz | 85.64 mW at 155 MHz | power, goals |
| Ports against release 1.1 | equal in every cycle | no difference in 6 lockstep runs of 2.1 million cycles | the same | own lockstep check |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | 3,885 cycles, spread 0 | 3,885 cycles, spread 0 | bench, workload run |
| Result latency, 2 and 1 lanes | <= 6,700 and 11,100 cycles | 5,488 and 9,948, spread 0 | the same | smoke and workload runs at LANES 2 and 1 in CI |
| Forwarded products | fixed, <= 6 cycles | 6 cycles, spread 0 | 6 cycles, spread 0 | bench, workload run |
| Standard cells | about 115,000 | 112,751 synthesized, 132,560 placed | 111,979 synthesized, 134,877 placed | size, placement |
| SRAMs | twelve 256x32 | twelve, BIST tied inactive | twelve, BIST tied inactive | macros |
| Outline | 1.6:1, west to east | release 1.1's die, core and pins, held by the frozen check | the same | placement, frozen |
| Utilization | 62% (die goal 3.98 to 4.24 mm2) | 62.7% as placed, die 4.188 mm2 | 63.1% as placed, die 4.188 mm2 | own floorplan check, goals |
| Layers | Metal1 to TopMetal1 | no wire or fill on TopMetal2 | no wire or fill on TopMetal2 | routing, own floorplan check |
| Router, DRC, LVS | clean | 0, 0 and clean on the filled GDS; the kit's extra rules clean; density clean but for TopMetal2 (run 039) | 0, 0 and clean on the filled GDS | routing, drc, lvs |
| Electrical | slew, capacitance, fanout | clean | clean | electrical |
| Static IR drop | 3% per rail | 0.09% (1.07 mV) at 91 mW | 0.11% (1.31 mV) at 86 mW | power, ir |
| Scan | 8 chains | 8 chains of 1,671 to 1,672 flops, shifted clean | the same | own scan shift simulation |
| Equivalence | netlist equals RTL | equivalent | equivalent | equiv, rtl, equivalence tool |
| Coverage, mutants | 90% lines and branches | 99.2% lines, 98.0% branches, 28 of 30 and 15 of 20 in control logic | the same | coverage, mutants |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist | and shift-mode Liberty at slow and fast | the same | own view check |

## Timing at 170 MHz

Release 1.2's sources with the 170 MHz constraints (run 038) missed in the
classes below. The slacks are sign-off's, at the slow corner with OCV.

| Class | Release 1.2 at 170 MHz (run 038) | Release 1.3 (run 039) | What closed it |
|---|---|---|---|
| Forwarded products (fwd_data, 2.9 ns budget) | -1.405 ns, port registers 0.57 ns from the mean | +1.862 ns, 0.24 ns | the last forward stage back in the egress strip at the east edge; the floorplan had matched one bit of the first stage |
| Sequencer fetch, decode and select paths | -0.121 ns on 65 endpoints | +0.107 ns (fetched to hazard) | the floorplan fix (+0.033 ns) and ten repair rounds on the routed layout at 0.15 ns |
| Register-file read (read_select to operand) | -0.107 ns | +0.156 ns | the same |
| Gate enable (word to a register-file gate) | -0.035 ns | +0.162 ns | the same |
| SRAM read into the lanes | +0.017 ns | +0.188 ns | the same |
| Hold at fast | +0.051 ns | +0.031 ns (bank SRAM write data) | hold repair |

A balance step in the tree stage, which moved clock groups by whole levels,
made the spread worse and was dropped (run 038b).

## Power

Sign-off's power check takes the activity of the bench's workload run, in
which eight 4-path procedures follow one another at the full record rate,
and computes the power at the typical corner (1.20 V, 25 C) at the
constraints' period. The figures are estimates, because the activity has no
cell delays and the SRAMs rest on the kit's model.

| Group | Release 1.3 at 170 MHz (run 039) | Release 1.2 at 155 MHz (run 037) | Release 1.1 at 155 MHz (run 033) |
|---|---|---|---|
| Total | 90.88 mW | 85.64 mW | 163.57 mW |
| Clock network | 16.03 mW | 15.64 mW | 42.96 mW |
| Registers | 34.81 mW | 31.72 mW | 79.66 mW |
| Combinational cells | 22.35 mW | 22.12 mW | 24.79 mW |
| SRAMs | 17.70 mW | 16.15 mW | 16.15 mW |

Release 1.2's power scaled by the clock ratio alone gives 93.9 mW. The clock gates of release 1.2
(specification, section 11) are unchanged.

## Earlier releases

Release 1.2 is rebuilt and signed off by `make signoff` from a checkout of
commit ad96611 (run 037). Releases 1.0 and 1.1 are rebuilt from a checkout of
commit ef2b801 on its own. There `make views` builds release 1.0 and `make
eco-views` builds release 1.1, and `make signoff` builds and signs off both.
Run it without the lock of the limits beside the checkout. Runs 033 and 034
are the sign-off of those two releases.

## Status

`make signoff` from a clean checkout of commit 1895d15 gives **SIGNOFF
PASS** for release 1.3, with every goal met (period, setup margin, power and
its split, and the balance point at both corners), and every own check
passes in that same run (run 039). The sign-off command's release run on the same layout, with the
configuration of commit 4f2cedb (the setup goal raised to the fill's
0.031 ns), gave **SIGNOFF PASS** with 31 checks, the lock and record
included (run 039r). The figures of this README come from run 039 of commit
1895d15; the commits after it change documents, run records and that goal,
and no source, constraint or stage of the layout flow.

The RTL is that of release 1.2, frozen at commit ad96611. A later change of
the RTL needs a reason from a report, a review or a failing test.

Closed: the 170 MHz constraints and goals, the baseline at 170 MHz by class
(run 038), the speed plan and its review (design review findings 31 to 37),
the floorplan fault of the last forward stage, the repair rounds on the
routed layout, the fill's timing cost as an own check on each filled GDS,
the port slacks of release 1.3 in the integration chapter, the kit's extra
DRC rules on release 1.3's filled GDS (clean) and its density deck
(TopMetal2 only, the SoC's), the balance point.

Open: the margin rests on this one layout. Two other builds of the same
sources, each an ordinary outcome of the same flow (the tree stage without
its group report, and another placement seed), ended 0.25 and 0.34 ns short
by the flow's final report, on the sequencer's decode paths, and neither a
higher repair effort nor lower routing adjustments recovered them (run 038,
section 6). The flow is deterministic, so this layout is rebuilt from the sources, but any change to
the netlist, the floorplan or the tree must be expected to lose the margin
until those paths are shortened. The kit's density rule for TopMetal2
(TM2.c), which the block leaves empty for the SoC, stays listed in
signoff/pending, and the sign-off configuration keeps density off. Seven
mutants survive, the same as in release 1.2, which the Verification chapter,
section 8, argues no port can see; the equivalence tool proves none of them.
The power of the phasor and forward stages rests on the modem holding
tone_data while tone_valid is low, as the workload does. Not checked: the
SRAMs' insides in DRC and LVS. The fill's timing cost is an estimate from
pattern tables. The static drop is measured from the block's own TopMetal1
pins, and the SoC grid above them is not modelled.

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
| `make signoff` | builds the layout and its views, runs the sign-off command in both modes at every corner, then the own floorplan, scan, four-state, reset, view, lockstep, clock-balance and fill checks and the port table, and passes only on SIGNOFF PASS with every own check passed |
| `make model` | regenerates the microcode ROM and the vectors |
| `make lockstep` | outside CI: compares the RTL with release 1.1's at every port in every cycle, and `make lockstep-bad` must fail on a known fault |
| `make mutant-equivalence` | outside CI: asks the equivalence tool to prove each surviving mutant in tests/mutants equal to the RTL |
| `make clock-report-final` | the final layout's mean register arrival at slow and fast against release 1.1's balance point, within 40 ps, and `make clock-report-final-bad` must fail on a reference 60 ps early |
| `make fill-check` | the metal fill's estimated setup cost on the filled GDS against sign-off's setup slack, and `make fill-check-bad` must fail on a report with 10 ps |
| `make port-slack` | the setup and hold slack of each port group from sign-off's timing lists (integration chapter, section 7) |

`make ci` passed on a clean clone of commit 9a62acb with an empty HOME in
33 minutes, while a DRC run with the kit's extra rules shared the machine.
Its flow built the same layout as run 039.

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
| scripts/ | floorplan, reset, flow, netlist, view and fill checks, footprint writer, integration, port slack and power tables |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs and a record of each deciding run |
