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

Release 1.4 is the current release: the 170 MHz speed grade (5.882 ns),
signed off on one build at commit 879b025, which a 155 MHz SoC also takes,
since its sign-off covers the longer period with the same port budgets
(integration chapter, section 16). Release 1.5, the production build at the
specification's 155 MHz, is **not released**. The build of its flow at
commit 25e3e68, placement seed 1, gives **SIGNOFF PASS** from the sign-off
command with every goal met (+0.199 ns of setup, +0.032 ns of hold, the
clock network at 15.80 mW, the balance point met at both corners), and
`make signoff` still fails on one own check: its utilization as placed,
64.4%, is 0.4 point over the final floorplan check's ceiling (run 047). The
closure across builds is **not met**: seeds 2 and 3 were not built with this
flow, and with the flow of the eight attempts they missed (section Release
1.5 below; specification, section 14).

![Layout](doc/layout.png)

The picture shows the final layout of run 047 (`make image`, commit
25e3e68): the ingress (violet) at the west edge between the turned bank
SRAMs, the engine (blue) with its register file (red), the four lanes
(yellow, green) along their SRAM rows, the egress and the last forward stage
(grey) at the middle of the east edge and the clock tree (cyan). The fill is
in the GDS alone and is not drawn.

## Targets and results

The table compares the targets with the figures of run 047 (`make signoff`
from a clean checkout of commit 25e3e68, the production flow at 155 MHz,
placement seed 1) and with those of release 1.4 from run 042 (the same from
a clean checkout of commit 879b025, at 170 MHz). The Required column's bounds
are the specification's and the sign-off goals of the 155 MHz build; release
1.4 was held to its own, at 5.882 ns.

| Target | Required | Run 047, commit 25e3e68 (155 MHz) | Release 1.4, run 042 (170 MHz) | Check |
|---|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C with 5% OCV | 6.451 ns; slack at least the fill estimate (0.031 ns) | +0.199 ns at 6.451 ns | +0.107 ns at 5.882 ns | slack, goals |
| Hold at every corner | slack >= 0 | +0.032 ns (fast) | +0.031 ns (fast) | slack |
| Scan shift, 25 MHz, every port 16 ns | slack >= 0 | setup +17.29 ns, hold +0.032 ns, scan_en timed | setup +17.31 ns, hold +0.031 ns | slack |
| Flow gate in CI | no router violation or negative slack in either mode on the final layout that signoff/pending does not list | 0 violations; setup and hold +0.171 / +0.032 ns functional, +17.222 / +0.032 ns shift (CI of c325bb9) | the route stage's report and the functional mode alone | own flow gate |
| Closure across builds | seeds 1, 2 and 3 pass slack, clocks and electrical, with the goals | **not met**: seed 1 passes, seeds 2 and 3 not built with this flow; attempt 8's missed (Release 1.5 below) | **not met**: seed 1 passes, seeds 2 and 3 miss | sign-off on each seed, own clock check |
| Routed layout before its repair | setup at least -0.3 ns at every seed | +0.115 ns at seed 1; **-0.770 ns at seed 3 with attempt 8 (run 044), not met** | its flow at 6.451 ns: -1.3 to -1.9 ns (run 043) | flow log |
| Reports | leave the stage's database unchanged | the stages save before their reports | the same (run 040) | run 040 |
| Metal fill's setup cost, which extraction does not see | covered by the setup slack | estimated at up to 0.031 ns on the filled GDS | up to 0.031 ns | own fill check |
| Clock tree | port-register skew within 500 ps | latency 1.66 ns, skew 0.82 ns, port skew 0.30 ns (0.55 ns in shift, at most 1.2), slew 80 ps | latency 1.68 ns, skew 0.71 ns, port skew 0.24 ns, slew 86 ps | clocks |
| Balance point of the SoC tree | release 1.1's mean register arrival, within 40 ps | 1.655 ns (-23 ps) at slow, 0.744 ns (+22 ps) at fast | 1.681 ns (+3 ps), 0.724 ns (+2 ps) | goals, own clock report |
| Power, sustained workload at typical | at most 91 mW at 155 MHz, clock network at most 17.3 mW | 86.78 mW; clock network 15.80 mW | 90.88 mW at 170 MHz (its goal 100 mW) | power, goals |
| Ports against release 1.1 | equal in every cycle | no difference in 6 lockstep runs of 2.1 million cycles | the same | own lockstep check |
| Result latency, 4 lanes, 4 paths, 72 channels | <= 4,500 cycles, spread 0 | 3,885 cycles, spread 0 | 3,885 cycles, spread 0 | bench, workload run |
| Result latency, 2 and 1 lanes | <= 6,700 and 11,100 cycles | 5,488 and 9,948, spread 0 (CI of c325bb9) | the same | smoke and workload runs at LANES 2 and 1 in CI |
| Forwarded products | fixed, <= 6 cycles | 6 cycles, spread 0 | 6 cycles, spread 0 | bench, workload run |
| Standard cells | about 115,000 | 111,979 synthesized, 139,798 placed | 112,751 synthesized, 132,560 placed | size, placement |
| SRAMs | twelve 256x32 | twelve, BIST tied inactive | the same | macros |
| Outline | 1.6:1, west to east | release 1.1's die, core and pins, held by the frozen check | the same | placement, frozen |
| Utilization | 62% (die goal 3.98 to 4.24 mm2; 60% to 64% as placed) | **64.4% as placed, not met**; die 4.188 mm2 | 62.7% as placed, die 4.188 mm2 | own floorplan check, goals |
| Layers | Metal1 to TopMetal1 | no wire or fill on TopMetal2 | the same | routing, own floorplan check |
| Router, DRC, LVS | clean | 0, 0 and clean on the filled GDS; the kit's extra rules not run | 0, 0 and clean; extra rules clean, fill rules included | routing, drc, lvs |
| Density | the kit's deck; Activ at least 35.5% | Activ 37.44%, GatPoly 22.65%; clean but for TopMetal2 | Activ 37.11%, GatPoly 22.98%; the same | make density |
| Electrical | slew, capacitance, fanout | clean | clean | electrical |
| Static IR drop | 3% per rail | 0.14% (1.64 mV) at 86.8 mW | 0.09% (1.07 mV) at 91 mW | power, ir |
| Scan | 8 chains | 8 chains of 1,671 to 1,672 flops, shifted clean | the same | own scan shift simulation |
| Equivalence | netlist equals RTL | equivalent | equivalent | equiv, rtl, equivalence tool |
| Coverage, mutants | 90% lines and branches | 99.2% lines, 98.0% branches, 28 of 30 and 15 of 20 in control logic | the same | coverage, mutants |
| Hand-off views | GDS, LEF, Liberty slow and fast, netlist | and shift-mode Liberty at slow and fast | the same | own view check |

## Release 1.5

Release 1.4's RTL was built at 6.451 ns by its own flow (run 043, the
baseline) and by eight attempts of a new one (run 044), each at placement
seeds 1, 2 and 3. The figures are the flow's setup at slow on its estimates
(global route) and its extraction (the routed layout before and after its
repair), and the mean flop arrival on the flow's extraction less its measured
offset from sign-off's, against the balance point (1.678 ns slow, 0.722 ns
fast, within 40 ps).

| Build | Seed | Global route | Routed, before repair | Kept round | Sign-off setup | Mean, slow / fast | Placed cells |
|---|---|---|---|---|---|---|---|
| release 1.4's flow (run 043) | 1 | -1.159 ns | -1.686 ns | -0.477 ns | -0.426 ns | 1.760 / 0.765 ns (sign-off) | 132,112 |
| release 1.4's flow | 2 | -0.424 ns | -1.324 ns | -0.627 ns | -0.939 ns | 1.994 / 0.905 ns (sign-off) | 136,551 |
| release 1.4's flow | 3 | -1.499 ns | -1.852 ns | -2.706 ns | -2.652 ns | 1.832 / 0.789 ns (sign-off) | 139,386 |
| attempt 8 (runs 044, 045) | 1 | +0.015 ns | +0.092 ns | round 1: +0.092 ns | +0.104 ns, hold +0.045 ns | 1.688 / 0.770 ns (sign-off; fast 8 ps over) | 137,477 |
| attempt 8 | 2 | -0.309 ns | -0.211 ns | round 6: -0.058 ns | not run | +67 / +83 ps | 140,894 |
| attempt 8 | 3 | -1.224 ns | -0.770 ns | round 1: -0.770 ns | not run | +236 / +182 ps | 140,530 |
| commit 8ac609c (run 046) | 1 | +0.015 ns | +0.092 ns | round 3: +0.172 ns | +0.192 ns, hold +0.035 ns | 1.689 / 0.771 ns (sign-off; fast 9.5 ps over) | 138,207 |
| commit 25e3e68 (run 047) | 1 | +0.132 ns | +0.115 ns | round 7: +0.171 ns | +0.199 ns, hold +0.032 ns | 1.655 / 0.744 ns (sign-off) | 139,798 |

The new flow takes layer values fitted to its own extraction for the
estimates, a root site that the floorplan designs beside the clk pin, two
root buffers, register groups balanced by delay, SRAM leaves started outside
their keep-outs, placement timed at 5.882 ns, repair passes on global routes
that keep the best pass, routed rounds that keep the best round, and every
stage's SDC read after its wires (specification, sections 14.2 to 14.4).
At seeds 1 and 2 its estimates agree with extraction within 0.1 ns and its
routed layouts read +0.092 and -0.211 ns before any repair, against -1.3 to
-1.9 ns with release 1.4's flow; seed 3 reads -1.224 and -0.770 ns. At seed
1, `make signoff` of commit 8ac609c (run 046) failed the goals on the fast
mean (0.771 ns against at most 0.762) and on the clock network's power,
19.14 mW against 17.3. Commit 25e3e68 splits the two roots' loads west and
east of the root site, which shortens the top wires that hold the fast
corner, starts the leaves at sg13g2_buf_2, no longer sizes up leaves to
balance late groups, and trims the routed mean on both corners. Its `make
signoff` at seed 1 (run 047) gives SIGNOFF PASS with every goal met: mean
1.655 ns slow and 0.744 ns fast, clock network 15.80 mW of 86.78 mW
(specification, section 14.5). Seeds 2 and 3 were not built with that flow,
and builds at seeds 4 and 5 of attempt 8 were stopped before sign-off.

## Path classes

The table gives each class's worst setup slack by the flow at slow: release
1.3's sources at seed 1 before the routed repair, and at seeds 2 and 3 after
it (runs 040 and 042). Release 1.4 changed none of them; on the release build
the routed repair closes every one.

| Class | Seed 1, round 1 | Seed 2, final | Seed 3, final | What closed it |
|---|---|---|---|---|
| next_dst and word to select | -0.784, -0.680 | -0.283, -0.279 | above +0.05, +0.037 | routed repair (seed 1 only) |
| fetched to select | -0.556 | -0.255 | -0.400 | the same |
| advance to select | -0.118 | -0.283 | -0.055 | the same |
| fetched or word to hazard | -0.904 | -0.311 | -0.442 | the same |
| fetch_pc to fetched (ROM) | -0.592 | -0.315 | -0.169 | the same |
| read_select to operand | -0.778 | -0.249 | -0.214 | the same |
| word to write decode | -0.510 | -0.302 | +0.007 | the same |
| issue to register file | -0.487 | -0.286 | -0.215 | the same |
| result to register file | -0.561 | -0.298 | -0.137 | the same |
| units (internal and bypass) | -0.392 | -0.344 | -0.498 | the same |
| gate enables | -0.912 | +0.033 | -0.367 | the same |

## Power

Sign-off's power check takes the activity of the bench's workload run, in
which eight 4-path procedures follow one another at the full record rate,
and computes the power at the typical corner (1.20 V, 25 C) at the
constraints' period. The figures are estimates, because the activity has no
cell delays and the SRAMs rest on the kit's model.

| Group | Run 047 at 155 MHz (commit 25e3e68) | Release 1.4 at 170 MHz (run 042) | Release 1.3 at 170 MHz (run 039) | Release 1.2 at 155 MHz (run 037) |
|---|---|---|---|---|
| Total | 86.78 mW | 90.88 mW | 90.88 mW | 85.64 mW |
| Clock network | 15.80 mW | 16.03 mW | 16.03 mW | 15.64 mW |
| Registers | 31.36 mW | 34.81 mW | 34.81 mW | 31.72 mW |
| Combinational cells | 23.48 mW | 22.35 mW | 22.35 mW | 22.12 mW |
| SRAMs | 16.15 mW | 17.70 mW | 17.70 mW | 16.15 mW |

## Earlier releases

Release 1.4 is rebuilt and signed off by `make signoff` from a checkout of
commit 879b025 (run 042), release 1.3 from a checkout of commit 1895d15
(run 039), and release 1.2 from a checkout of commit ad96611 (run 037).
Releases 1.0 and 1.1 are rebuilt from a checkout of commit ef2b801 on its
own. There `make views` builds release 1.0 and `make eco-views` builds
release 1.1, and `make signoff` builds and signs off both. Run it without
the lock of the limits beside the checkout. Runs 033 and 034 are the
sign-off of those two releases.

## Status

`make signoff` from a clean checkout of commit 879b025 gives **SIGNOFF
PASS** for release 1.4, with every goal met, and every own check passes in
that same run, the density deck among them (run 042). The sign-off command's
release run on the same layout gave **SIGNOFF PASS** with 31 checks, the lock
and record included (run 042, section 6).

This branch holds release 1.5's flow at 155 MHz, and it is **not
released**. `make signoff` from a clean checkout of commit 25e3e68 (run 047),
the last commit that changes the flow, gives **SIGNOFF PASS** from the
sign-off command with all 17 goals met, and fails two own checks: the final
utilization (final_utilization in signoff/pending) and the clock balance
check's twin, whose reference commit 2912902 moves from 60 to 100 ps early
so that it fails on this layout as it must; every other own check passes in
that run. `make signoff` from a clean checkout of commit b75c20b built the
same final DEF and gave SIGNOFF PASS with the same figures, and there only
the final utilization check fails; CI passed on another clean clone of that
commit in 32 minutes beside it. The targets table's run 047 column, the Release 1.5
table's last row and the power table's first column come from that run; the
rest of the Release 1.5 table comes from runs 043 (commit ea631ef), 044 (the
commits it names) and 046 (commit 8ac609c), and the path classes from run
042. CI (.ci/run) passed on a clean clone of commit c325bb9 with an empty
HOME in 36 minutes, beside that run, and its flow built the same final DEF;
commit c325bb9 mends the flow gate's bad twin, commit 2912902 the clock
balance check's, and the commits after it change documents and run records
only.

The RTL is that of release 1.2, frozen at commit ad96611. A later change of
the RTL needs a reason from a report, a review or a failing test.

Closed: the 155 MHz baseline of release 1.4's flow at seeds 1 to 3 with its
causes (run 043), the plan's review (design review findings 58 to 68),
estimates fitted to the flow's own extraction, every stage reading its SDC
after its wires and naming its port budgets' reference register, a root site
designed by the floorplan, the tree's groups balanced by delay, repair
passes and routed rounds that keep their best (run 044; specification,
section 14), and a flow gate that judges the final layout in the functional
and the shift mode, with the router's own rule check of that layout, and
fails on each of its faults in flow-check-bad (run 046), and at seed 1 the
clock network's power and the balance point at both corners (run 047).

Open: release 1.5 is not released. Its flow of commit 25e3e68 was built at
seed 1 alone, where it signs off but for the utilization as placed, 64.4%
against at most 64% (the routed stages' repair cells outweigh what the
smaller clock leaves give back); seeds 2 and 3 were not built with it. With
the flow of the eight attempts no build at seeds 1 to 3 met the balance
point at both corners (attempt 8: 11 to 236 ps late at slow, 49 to 182 ps at
fast, against 40), none closed setup at every seed, seed 3's estimates and
routed layout stayed more than 0.3 ns short, and seeds 4 and 5 were not
signed off. The register skew at seed 1 rose from 0.72 to 0.82 ns, since
late groups no longer take larger leaves. A 155 MHz SoC
takes release 1.4 (integration chapter, section 16). The routed repair's
rounds can make the layout worse after the first, so the stage keeps its
best round. The kit's density rule for TopMetal2 (TM2.c), which the block
leaves empty for the SoC, stays listed in signoff/pending. Seven mutants
survive, the same as in release 1.2 (Verification, section 8). Not checked:
the SRAMs' insides in DRC and LVS, the kit's extra DRC rules on run 047's
GDS, and the sign-off command's release run on it. The fill's timing cost is
an estimate from pattern tables. The static drop is measured from the
block's own TopMetal1 pins, and the SoC grid above them is not modelled. No
ECO or metal-change script of an earlier layout is kept in the tree.

## Use

The sign-off command `signoff` (installed on the build machine) is the
project's sign-off and is required. The synthesis, layout, simulation and
equivalence tools and their versions are listed in the README of tools/.
The open tools used are Verilator (block testbench), KLayout (GDS merge,
metal fill, pictures, layout measurements) and OpenROAD (netlists from a DEF
for the scan check).

| Command | Does |
|---|---|
| `make ci` | the test command: model and ROM checks, unit tests, the sign-off command's lock, design, bench, coverage and mutant checks, short bench runs at LANES 2 and 1, the four-state reset check, the flow at full size to the final layout, the flow gate on that layout in both modes, the floorplan, scan, reset-structure and equivalence checks, and the early sign-off run |
| `make views` | GDS with metal fill, LEF, Liberty at slow and fast with the shift-mode models beside them, netlist, SPEF and SDC in build/flow/views |
| `make signoff` | builds the layout and its views, runs the sign-off command in both modes at every corner, then the own floorplan, scan, four-state, reset, view, lockstep, clock-balance, fill and density checks and the port table, and passes only on SIGNOFF PASS with every own check passed |
| `make model` | regenerates the microcode ROM and the vectors |
| `make lockstep` | outside CI: compares the RTL with release 1.1's at every port in every cycle, and `make lockstep-bad` must fail on a known fault |
| `make mutant-equivalence` | outside CI: asks the equivalence tool to prove each surviving mutant in tests/mutants equal to the RTL |
| `make clock-report-final` | the final layout's mean register arrival at slow and fast against release 1.1's balance point, within 40 ps, and `make clock-report-final-bad` must fail on a reference 100 ps early |
| `make fill-check` | the metal fill's estimated setup cost on the filled GDS against sign-off's setup slack, and `make fill-check-bad` must fail on a report with 10 ps |
| `make port-slack` | the setup and hold slack of each port group from sign-off's timing lists (integration chapter, section 7) |
| `make density` | the kit's density deck on the filled GDS; fails on any rule but TopMetal2's and on Activ under 35.5%, and `make density-bad` must fail on the GDS before fill |
| `make path-classes` | a stage's late endpoints by path class (CLASS_STAGE=global_route, route or eco) |

`make ci` passed on a clean clone of commit c325bb9 with an empty HOME in
36 minutes, while `make signoff` of commit 25e3e68 shared the machine. Its
flow built the layout of run 047, byte for byte.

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
