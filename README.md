# Tatoosh-TSA

Tatoosh-TSA is the time-slice acquisition front end of a DVB-S2X wideband receiver.
It takes two symbols per cycle from the tuner front end on AXI4-Stream, finds every
frame header with a segmented differential correlator over two frequency
hypotheses, decodes the PLS code and the slice identifier with fast Hadamard
transforms, and delivers the frames that a 256-bit mask selects, derotated and
gain-scaled from their first symbol, on an AXI4-Stream port to the demapper. A
replay buffer holds the raw symbols until each frame is decided, and a context SRAM
keeps each slice's carrier state between its frames. It is one flat block on IHP
SG13G2 with five SRAM macros, at 120 MHz, controlled over APB4 at 50 MHz.

![floorplan of run r33 by unit](runs/layout_floorplan_r33.png)

Placed cells of run r33 by unit, with the five SRAMs and the fence of the APB block's
core-side registers. Symbols enter on the west edge and leave on the east edge. The
placed view of r33 is `runs/layout_placed_r33.png`, and its all-layer routed view
`runs/layout_routed_r33.png`.

The design is **signed off and released as 1.0** at run r33, record
`runs/r33_make_signoff.rst`. `make signoff` from a clean checkout built the routed
database, its views and the own checks, and the sign-off command on that build gave
**SIGNOFF PASS** at `tatoosh_tsa`: every check passed, DRC and LVS among them, with
`signoff/pending` empty and the figures recorded in `runs/signoff.csv`. Every own script
passed. The flow of r33 was built from commit `bee166f` with flow fixes up to `46ba97e`,
its later stages ran from a clean checkout of `80224a7`, and the sign-off command ran
at `fca5312`. The commits between them change only documents, own check scripts and the
open items, which no stage reads. The release bars gave **SIGNOFF PASS** in run r37
(`make release` at `10cfcad`), which rebuilt r33's build on a new machine with the same
figures (see Release 1.0).

**Release 1.1** is a timing ECO on release 1.0's routed database (run r40, record
`runs/r40_timing_eco.rst`, ECO commit `58b587b`): six cells of the slice decoder's
maximum search are made stronger, nothing else changes in function, ports, outline or
clock tree, and the block now meets setup with the kit's current cell Liberty as well
(+0.069 ns, against -0.035 ns in release 1.0). Its own sign-off configuration
(`signoff/tatoosh_tsa_eco.toml`, the same locked limits, a frozen table against
release 1.0's database and its own goals) gave **SIGNOFF PASS** with `--record`, and
the release bars passed on it. Every own script passed on the ECO's database in r40 but
the floorplan check, which then stopped on a routed database. The check now judges a
final database as well and passes on release 1.1's (run record r40, section Floorplan
check on the final databases), and `signoff/pending` holds no row of release 1.1.

**Release 1.2** is a power ECO on release 1.1's routed database (run r45, record
`runs/r45_power_eco.rst`, ECO commit `28cfb0c`): 1,303 cells made smaller and 588 hold
delay cells made shorter where timing has room, with function, ports, outline and clock
tree kept. It draws 156.335 mW on the workload, 0.2% below release 1.1, against a goal
of 3%, while run record r41 puts what any ECO within these rules can recover at about
1.1%. The power goal is open in `signoff/pending`, so release 1.2 is **not signed
off**. Every other check passed at its sign-off with `--record`, DRC and LVS among them
(r45 at `28cfb0c`, verdict FAIL on that goal alone), and every own script passed on its
database and views. Its routed layout is `runs/layout_routed_r45.png`.

One `make signoff THREADS=8` from a clean checkout of `8b05e0f` (run r46, record
`runs/r46_make_signoff.rst`) rebuilt all three releases and ran the sign-off command and
every own script on each in 4 h 56 min, and exited 0: **SIGNOFF PASS** on releases 1.0
and 1.1, **SIGNOFF OPEN** on release 1.2 with its power goal the only open item, and
every own script passing. The three final netlists and routed pictures are
byte-identical to those of r37, r40 and r45, and the recorded figures equal theirs.

The CORDIC step of the header collector was redesigned after r32 (commit `bee166f`):
both outcomes of its second micro-rotation are summed from the registers in carry-save
rows, and its outputs are proved equal to the frozen step's (`make check-angle-proof`,
`make check-angle-bench`). Placement now estimates wires at the slow corner's
capacitance, which predicts r32's sign-off slack within 0.17 ns on its 20 worst
endpoints. In r33 the worst path that starts or ends in a CORDIC has +0.010 ns after
placement, +0.032 ns after the clock tree, +0.004 ns after global route and
+0.511 ns at sign-off, against -0.245 ns (clock tree, same estimate) and
-0.262 ns (sign-off) for r32's step. The margin of +0.42 ns that was set for these paths
after global route is not met. Fences that hold each unit whole (trials r35 and r36)
did not raise it, because the paths are 30 to 44 cells deep wherever the cells lie
(record `runs/r33_cordic_step.rst`).

## Targets and results

Figures are from run r33 for release 1.0, run r40 for release 1.1 and run r45 for release
1.2, each from its sign-off command (`runs/signoff.csv` holds the recorded figures of all
three, under `tatoosh_tsa`, `tatoosh_tsa_eco` and `tatoosh_tsa_power`) and its own
scripts, unless the row names another source. Run r46, one `make signoff` from a clean
checkout of `8b05e0f`, gave every figure of the table again for all three releases. The release run r37 on the rebuilt build gave release 1.0's sign-off figures
again (`runs/r37_release.rst`), and so did the non-recording `make signoff-1.0` of run
r38 (SIGNOFF PASS, every recorded figure within its bar, every own script passing).

| target | limit | release 1.0: run r33, commit `fca5312` | release 1.1: run r40, commit `58b587b` | release 1.2: run r45, commit `28cfb0c` | source |
|---|---|---|---|---|---|
| core clock setup, slow corner, 5% OCV, 250 ps uncertainty | no negative slack at 8.333 ns (clk), 20 ns (pclk) | 0.205 ns (clk, func, `u_slice_decoder.level_magnitude[0][17]` to `row_best_negative[0]`); every path from or to a header CORDIC +0.511 ns; mode shift 1.826 ns | 0.298 ns (same path); with the kit's Liberty 0.069 ns; mode shift 1.826 ns | 0.297 ns (same path); with the kit's Liberty 0.067 ns; mode shift 1.718 ns | sign-off `slack`; `make port-report` for the CORDIC |
| recovery and removal of the reset trees | no negative slack | 1.182 ns and 1.130 ns at the slow corner | 1.182 ns and 1.130 ns | 1.096 ns and 1.143 ns | sign-off `slack` |
| hold, every corner, 50 ps | no violation | 0.075 ns at the fast corner, 0.111 ns typical, 0.180 ns slow | 0.075 ns at the fast corner; with the kit's Liberty 0.052 ns (estimate) | 0.071 ns at the fast corner; with the kit's Liberty 0.046 ns (estimate) | sign-off `slack` |
| port budgets (3.3, 4.2 and 9 ns) and skew at port registers | as specified | met; port registers within 0.126 ns (clk) and 0.238 ns (pclk) of the mean at the slow corner | met, as release 1.0 (0.126 ns and 0.238 ns) | met (0.126 ns and 0.237 ns) | sign-off `sdc`, `clocks` |
| clock insertion and skew, every `clk` sink, SRAM clock pins included, slow corner, maximum RC | 2.7 ns and 0.6 ns | 2.206 ns and 0.383 ns over 14,135 sinks; the sign-off command's own skew figure is 0.446 ns, at a mean register arrival of 1.917 ns | 2.206 ns and 0.383 ns (`make check-clock` on the ECO database); sign-off 0.446 ns | 2.210 ns and 0.387 ns (`make check-clock`); sign-off 0.444 ns | `make check-clock`, which reads the final database and its slow SPEF by default (the clock tree stage's database on the platform's clock wire read 2.888 ns and 0.621 ns, run record r38), sign-off `clocks` |
| clock slew at the registers | 150 ps at the typical corner | 76.2 ps | 76.2 ps | 76.2 ps | sign-off `clocks` |
| throughput | 2 symbols a cycle | 2.000 | 2.000 | 2.000 | sign-off `bench`, `test=workload` |
| derotate and scale latency | exactly 16 cycles | 16 in every beat of every run | 16 | 16 | sign-off `bench` |
| last header symbol to decision | at most 64 cycles | 60 | 60 | 60 | sign-off `bench` |
| relock of a restored slice, reset configuration | at most 1,440 symbols | 218 over 47 restored frames, no warm-up | 218 | 218 | sign-off `bench`, `test=relock` |
| header decode at 10 dB Es/N0 | every header right | 50 of 50 across the acquisition range and every quadrant | 50 of 50 | 50 of 50 | sign-off `bench`, `test=header_noise` |
| fanout of derotation and correlator flops after placement | at most 24 | 23 | 23 | 23 | `make check-fanout` |
| slew, capacitance and fanout | Liberty and SDC limits | met, clock tree included; worst 0.320 ns of 0.595 ns and 274 fF of 300 fF | met, worst 0.320 ns and 274 fF | met, worst 2.361 ns of 2.507 ns (slack 0.146 ns, on a net that the ECO rerouted) and 274 fF | sign-off `electrical` |
| outline | 1.6:1, 54% at RTL freeze | core 2455.68 x 1534.68 um (1.600), die 3,855,774 um2; 62.89% at the floorplan | unchanged (frozen) | unchanged (frozen); 62.85% at the floorplan | sign-off `placement`, `make check-floorplan` (also in CI) |
| size | about 32,000 cells | 91,982 logic cells synthesized, 14,806 flops (`N_HYP` = 2), against the size check's 96,000 (1.5 times the limits' 64,000); 119,353 cells after routing, 70.2% of the core. The planned size is corrected to 92,000 logic cells (specification, section Size) | 6 cells resized, 119,354 cells after routing | 1,891 cells resized, 119,369 cells after routing | sign-off `size`, `placement` |
| line and branch coverage | 90% | 99.7% and 98.3% | 99.7% and 98.3% | 99.7% and 98.3% | sign-off `coverage` |
| mutants caught | 85% and 70% | 90% (27 of 30) and 80% (16 of 20), the seven survivors listed in the verification notes | 90% and 80%, the same draw | 90% and 80%, the same draw | sign-off `mutants` |
| gate-level simulation, equivalence, RTL comparison | every run passes, proved equal | pass (the RTL comparison rests 286 of 46,360 points on random cycles) | pass | pass | sign-off `gatesim`, `equiv`, `rtl` |
| static IR drop | 2.5% a rail, 0.5% of it the block's | 0.152% (`VDD`, 1.82 mV) and 0.136% (`VSS`), at 156.7 mW on the workload | 0.152% and 0.136% at 156.7 mW | 0.152% and 0.136% at 156.3 mW | sign-off `ir`, `power` |
| scan shift through every chain | nine chains intact | 15,382 bits through nine chains at 25 MHz | 15,382 bits through nine chains | 15,382 bits through nine chains | `make check-scan` |
| DRC, LVS | clean | 0 violations over 862 rules of the kit's main and extra decks (SRAM macros as black boxes, density not checked); LVS clean | 0 violations over 862 rules; LVS clean | 0 violations over 862 rules; LVS clean | sign-off `drc`, `lvs` |

## Release 1.0

Release 1.0 is **made** from run r33 at commit `fca5312` (its recording sign-off run,
SIGNOFF PASS), with the release bars applied in run r37, record `runs/r37_release.rst`:
`signoff run signoff/tatoosh_tsa.toml --release` (`make release THREADS=8` at commit
`10cfcad`) gave **SIGNOFF PASS** at `tatoosh_tsa`, 30 checks passed and nothing open.
r33's build folder was lost with its machine before the release bars were applied, so
r37 rebuilt it from a clean checkout: no flow input changed between the two, and at the
same thread count every stage figure, the three layout pictures (byte-identical) and
every figure that the release run compares with r33's record came out the same. The
release run leaves the kit's extra DRC rules out, as the command does for a release of
over 10,000 cells; they passed in r33's recording run. The hand-off is r37's database
and the views built from it by the same scripts as r33's.

Closed since r32: setup in the header CORDIC's step (+0.511 ns at sign-off
after the redesign, -0.262 ns before), the estimate that placement makes of the
routed slack, and the release bars. Open, and listed as a miss against the target that
was set for the redesign:

| item | figure | attempts | cause |
|---|---|---|---|
| margin of +0.42 ns on every path from or to a CORDIC after global route | +0.004 ns (r33) | the redesigned step (r33, r34), fences around each unit (r35, r36) | the step's paths are 30 to 44 cells deep at about 0.19 ns a cell |

Release 1.1 does not change this item.

## Release 1.1

Release 1.1 closes setup on the kit's current cell Liberty (revision 0.1.4), which the
flow and the hand-off views read, besides the platform's copy (revision 0.1.3) that the
sign-off command reads. On release 1.0 the worst path with the kit's Liberty had
-0.035 ns, both on the flow's extraction and on the sign-off's parasitics. The change
is an ECO on release 1.0's routed database, `make timing-eco`, apart from the base
flow's own routed repair stage (`make eco`, which stays as it was). It starts from
`build/flow/6_final.odb`, which make rebuilds from the frozen RTL and scripts when it
is absent, makes cells on the worst paths stronger on the release's extraction, lets
their neighbours shift, routes the touched nets again and writes its final database,
GDS and views into `build/eco_1_1` with the flow's own finishing and view scripts.
It adds no logic and touches no clock tree cell, port or pin.

| figure | release 1.0 | release 1.1 | target |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS (r33, `fca5312`); release bars r37 | SIGNOFF PASS, 30 passed, recorded (r40, `58b587b`); release bars SIGNOFF PASS, 31 passed (r40, `make timing-eco-release` at `3d6be6a`) | SIGNOFF PASS on the ECO configuration, DRC and LVS clean |
| worst setup with the kit's Liberty, slow corner, sign-off's parasitics | -0.035 ns (r38 port report) | +0.069 ns (r40 port report) | at least +0.050 ns |
| worst setup at sign-off | +0.205 ns | +0.298 ns | at least +0.205 ns, shift mode met (+1.826 ns) |
| hold at the fast corner, sign-off; with the kit's Liberty (estimate) | +0.075 ns; +0.052 ns | +0.075 ns; +0.052 ns | at least +0.050 ns; no violation |
| clock insertion and skew over every `clk` sink | 2.206 ns and 0.383 ns | 2.206 ns and 0.383 ns | within 10 ps of release 1.0 |
| power on the workload | 156.657 mW | 156.657 mW | within 1% |
| cells changed (sign-off `frozen`) | | 6 resized, 32 moved, 93 nets rerouted, none added | sizes and buffers only |
| own checks on the ECO database | | scan shift, four-state reset check, fanout (23), clock, unit benches and every self-test pass (r40); the floorplan check stopped on the routed database in r40 and passes on it since its fix (62.91%, record r40) | every one passes |

The first ECO run, r39, locked every unchanged cell while the resized ones were
legalized; an upsized buffer was pushed 21 um off its nets, and the result stayed at
+0.015 ns (`runs/r39_timing_eco.rst`). r40 lets the neighbours shift. The views of
release 1.1 are built by `make timing-eco` into `build/eco_1_1/views`, and its port
timing with both Liberty revisions is in the integration notes, section Port timing.

`make views` builds the views into `build/flow/views` from the final database
(integration notes, section Views, with r33's figures):

| view | file | for |
|---|---|---|
| layout | `tatoosh_tsa.gds` | the chip's GDS merge |
| abstract | `tatoosh_tsa.lef` | chip placement and routing; die outline, pins on Metal3 (east, west) and Metal4 (north, south), obstructions up to TopMetal1 |
| timing models | `tatoosh_tsa_slow.lib`, `tatoosh_tsa_fast.lib` (late, for maximum analysis), `tatoosh_tsa_slow_early.lib`, `tatoosh_tsa_fast_early.lib` (early, for minimum analysis) | chip timing at 1.08 V, 125 C with maximum RC and at 1.32 V with minimum RC, each from its own SPEF in its own session, without port drivers or loads; the fast ones are estimates, because the kit's fast SRAM view exists only at -55 C |
| netlist | `tatoosh_tsa.v`, `tatoosh_tsa_pg.v` | chip timing and gate-level simulation, without and with `VDD` and `VSS` |
| parasitics | `tatoosh_tsa_typ.spef`, `_slow.spef`, `_fast.spef` | nominal, maximum and minimum RC, as the sign-off command scales them |
| constraints | `tatoosh_tsa_func.sdc`, `tatoosh_tsa_shift.sdc` | the two modes on the netlist |

Release 1.1's and release 1.2's views are the same files, built by the same rules from
their own final databases into `build/eco_1_1/views` and `build/eco_1_2/views`. Since
release 1.2 every release's views have an early model beside the late one and are
written without the constraints' port loads, which the first views of releases 1.0
and 1.1 had counted into their clock-to-output arcs (integration notes, section
Views). `make check-views` times each interface on the models against the netlist and
SPEF.

The integration notes give the pins, clocking, port timing, power, test and
programming of the block.

## Release 1.2

Release 1.2 is a power ECO on release 1.1's final database (run r45, record
`runs/r45_power_eco.rst`), `make power-eco`, under the same rules as release 1.1: it
starts from `build/eco_1_1/6_final.odb`, which make rebuilds when it is absent, and
keeps function, the clock tree, the outline, the ports and the pins. On release 1.1's
extraction it makes 1,303 logic cells and data buffers smaller where their paths keep
0.5 ns of setup on the kit's Liberty, shortens 588 of hold repair's delay cells where
hold keeps 0.10 ns, and routes the 3,803 touched nets again. Its goal was 3% of the
workload power, and it recovers 0.2%: run record r41 finds that the flip-flops
(70.3 mW), the clock tree (34.3 mW) and the SRAMs (29.4 mW) are out of an ECO's reach,
and that the 22.5 mW of logic and inserted buffers left to it hold about 1.1% at most.
The three attempts before it (r42 to r44, `runs/r42_r44_power_attempts.rst`) missed the
goal as well and did not keep setup with the kit's Liberty. The power goal therefore
stays open in `signoff/pending` with its best figure, and release 1.2 is the best ECO
database with every other target met. The rest of the power needs clock gating of the
4,229 free-running flip-flops whose output changes in fewer than 1% of the cycles, in a
base-layer revision.

| figure | release 1.1 (r40) | release 1.2 (r45, `28cfb0c`) | target |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, recorded | every check passed but `goals` (`power_mw`), recorded; SIGNOFF OPEN on that listed goal alone in r46; release bars SIGNOFF FAIL on the open goal alone, 30 passed, record 20 of 20 (`1a95c4d`) | SIGNOFF PASS on the ECO configuration and with the release bars |
| power on the workload | 156.657 mW | 156.335 mW (-0.21%) | at most 151.96 mW (3% below release 1.1): missed, open |
| worst setup with the kit's Liberty, slow corner, sign-off's parasitics | +0.069 ns | +0.067 ns (port report) | at least +0.050 ns |
| worst setup at sign-off; mode shift | +0.298 ns; +1.826 ns | +0.297 ns; +1.718 ns | met |
| hold at the fast corner, sign-off; with the kit's Liberty (estimate) | +0.075 ns; +0.052 ns | +0.071 ns; +0.046 ns | at least +0.050 ns; no violation |
| clock insertion and skew over every `clk` sink | 2.206 ns and 0.383 ns | 2.210 ns and 0.387 ns | within 10 ps of release 1.0 (2.206 ns and 0.383 ns) |
| static drop, electrical checks | 0.152% and 0.136%; met | 0.152% and 0.136%; met | 2.5% a rail; met |
| cells changed (sign-off `frozen`) | 6 resized, 32 moved | 1,891 resized, none moved, added or removed, 4,152 nets rerouted; ports, pins, pin order, outline, clock tree and logic unchanged | keep ports, pins, outline, clock tree and logic |
| own checks on the ECO database and views | pass | scan shift, four-state reset check, fanout (23), clock, floorplan (62.85%), views (every interface within 0.001 ns) and their self-tests pass | every one passes |

The views of release 1.2 are built by `make power-eco` into `build/eco_1_2/views`, and
its power by group and unit, next to release 1.1's, is in the integration notes,
section Power.

Closed after release 1.2: one `make signoff` from a clean checkout over the three
releases, in 4 h 56 min at eight threads with exit 0 (r46). Open after release 1.2:

| item | figure | cause or plan |
|---|---|---|
| power goal of release 1.2 | 156.335 mW against at most 151.96 mW (r45) | out of an ECO's reach (r41); clock gating of 4,229 rarely changing flip-flops in a base-layer revision, about 25 to 30 mW |
| release bars on release 1.2 | SIGNOFF FAIL on the open power goal alone, 30 passed (r45, `1a95c4d`) | the open power goal |
| electrical margin | the smallest slew margin at the slow corner is 0.146 ns, 2.361 ns of 2.507 ns at `wire38869/A` on `u_carrier.g_lane[1].sine_value[5]`, whose net was rerouted when that repair buffer became smaller (release 1.1: 0.275 ns, at an SRAM pin) | the ECO bounds the edge of the cell that it makes smaller, not of the net that feeds it |
| load on the input `m_axis_tready` | 25 fF in both frozen constraint files (integration notes, section Constraints) | the next base-layer revision loads only the egress outputs |
| margin of +0.42 ns on every path from or to a CORDIC after global route | +0.004 ns (r33) | as release 1.0 |

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the reference model's self-test, a
four-state reset check, the header angle unit's bench against the frozen step, the
self-tests of its bench and proof and its replay of a surviving mutant, the counter unit
bench and its two surviving mutants, the flow through global placement with its
constraint, grid and floorplan checks, the sign-off's early run on the placed database,
and the floorplan check on a deliberately broken database.

| command | result |
|---|---|
| `make place` | synthesis, scan, floorplan, power grid and placement in `build/flow` |
| `make cts`, `make global_route`, `make detail_route` | clock tree and routing |
| `make eco`, `make recovery`, `make gds` | the base flow's routed repair stage (not the release 1.1 ECO) on the routed parasitics; on the repaired parasitics, sizing of the reset trees and the worst setup paths of each clock, buffers beside weak gates on the worst failing clk paths, slew and capacitance repair, and hold repair at the fast corner's RC; final database and GDS |
| `make views` | the hand-off views in `build/flow/views` (see Release 1.0) |
| `make timing-eco` | release 1.1: the timing ECO on release 1.0's final database (rebuilt first when absent), its routing, final database, GDS, views and routed picture in `build/eco_1_1` |
| `make power-eco` | release 1.2: the power ECO on release 1.1's final database (rebuilt first when absent), its routing, final database, GDS, views and routed picture in `build/eco_1_2` |
| `make signoff` | every release's build, the sign-off command on each with `--record` (configurations `signoff/tatoosh_tsa.toml`, `signoff/tatoosh_tsa_eco.toml` and `signoff/tatoosh_tsa_power.toml`, one run after another, with the ECO stages waiting for free memory beside them, 4 h 56 min in r46), each release's layout checks beside them and the RTL checks once; `make signoff-1.0`, `make timing-eco-signoff` and `make power-eco-signoff` do the same for one release |
| `make release`, `make timing-eco-release`, `make power-eco-release` | the sign-off command with the release bars (`--release`) on the build of release 1.0, 1.1 or 1.2, each in a run of its own after the recording run (20 minutes in r37, which leaves out the extra DRC rules) |
| `make port-report`, `make timing-eco-port-report`, `make power-eco-port-report` | the worst slack of each interface, of the header angle units, register to register and over every endpoint, on a finished sign-off run of a release, with the sign-off's and the views' Liberty, and the stages of the worst setup paths |
| `make power-report`, `make power-eco-power-report` | the workload power of a finished sign-off run, checked against its total and broken down by group, unit, cell type and clock gate; with `POWER_ODB` and `POWER_SPEF` an estimate for another database |
| `make checks`, `make checks-selftest` | scan shift simulation, four-state reset check, clock insertion and skew, fanout, the views against the netlist and SPEF, the header angle unit's proof and bench against the frozen step, and the counter unit bench; each seen to fail on a bad input, and the unit benches on the three mutants that survived r33's draw; `make rtl-checks` and `make layout-checks` split them into the RTL checks and those of a release's layout and views |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan, pin, layer, scan chain and APB fence targets, and the same check on a broken database |
| `make ci-place`, `make early` | the CI part of the flow and the sign-off early run |
| `make floorplan-picture`, `make picture` | the floorplan by unit and the layout pictures |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

Release 1.1 added the `timing-eco` targets, and release 1.2 the `power-eco` targets,
the power report, the views check and the split of the own checks. `make signoff` runs
every release. The other commands are as in release 1.0.

A stage is redone only when the content of one of its inputs (scripts, constraints,
RTL, design file and flow settings) has changed, since stages depend on checksum
stamps in `build/flow/inputs`, so a new checkout reuses a cached build. `build/` may
be a link to a cache folder, and every result is rebuilt from the committed files.
Set `THREADS` to pin the thread count (default 8, which runs r10, r12, r22, r31, r32, r33, r37 and r46
used; r20 used 7).
`FLOW_DIR` selects the run folder.

## Tools

- `signoff`, the machine's sign-off command, which judges the design. Only its
  SIGNOFF PASS is a sign-off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
  ABC (`yosys-abc`), KLayout, Python 3 with NumPy, and `jq`.
- The IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2` (standard cells and SRAM macros),
  with the platform's RC settings and extraction rules. The flow and the views read the
  kit's cell Liberty, and the sign-off command reads the OpenROAD platform's copies of
  an earlier revision of the same libraries, whose cells are faster (3.0% on the
  worst path of r33's views) (Tatoosh-TSA integration notes, section Port timing).
  Release 1.1 meets setup and hold with both.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tatoosh_tsa.sv` is the top |
| `tb/`, `tests/` | the self-checking testbench, its generated cases, and the own check benches |
| `model/` | the bit-exact reference model and the case generator |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `eco/` | the ECO stages on a released database and their make rules (releases 1.1 and 1.2) |
| `scripts/` | own checks and the sine table generator |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, design review, integration notes, verification |
| `runs/` | run table, run records and layout pictures |
