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

![floorplan of run r08 by unit](runs/layout_floorplan_r08.png)

Placed cells of run r08 by unit, with the five SRAMs and the fence of the APB block's
core-side registers. Symbols enter on the west edge and leave on the east edge. The
all-layer routed view is `runs/layout_routed.png`.

The design is **not signed off**. Run r08 (commit `0e96054`) is routed to GDS, and
its sign-off run passes setup and hold in both modes at the slow, typical and fast
corners on extracted parasitics, the clock checks, equivalence and the RTL
comparison, crossings, gate-level simulation, the grid, IR drop, antennas, routing
and LVS. Left open: 18 pins over their slew or capacitance limit (`electrical`),
review case C1 and the relock margin at the reset loop gains (`signoff/pending`).
DRC was left out of that run, because one of the kit's decks alone took 2.1 hours
on the previous layout; on run r06 (an earlier RTL and flow on the same floorplan)
DRC and LVS passed.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | met in both modes (sign-off `slack`); worst +0.361 ns (func, slow corner) | r08, `0e96054` |
| hold, fast and typical corners, 50 ps | no violation | met in both modes (sign-off `slack`); worst +0.076 ns (func, fast corner) | r08, `0e96054` |
| port budgets (3.3, 4.2 and 9 ns) and skew at port registers | as specified | met (sign-off `sdc`, `clocks`; port-register skew 0.196 ns) | r08, `0e96054` |
| clock insertion and skew, every `clk` sink, SRAM clock pins included, slow corner | 2.7 ns and 0.6 ns | 2.192 ns and 0.348 ns over 11,759 sinks (`make check-clock`, routed SPEF) | r08, `0e96054` |
| throughput | 2 symbols a cycle | 2.000 | sign-off `bench`, `test=workload`, r08 |
| derotate and scale latency | exactly 16 cycles | 16 in every beat of every run | sign-off `bench`, r08 |
| last header symbol to decision | at most 64 cycles | 43 | sign-off `bench`, r08 |
| relock of a restored slice | at most 1,440 symbols | 218, but only with `LOCK_SHIFT` 2 and three warm-up visits of each slice, not at the reset configuration (open) | sign-off `bench`, `test=relock`, r08 |
| fanout of derotation and correlator flops after placement | at most 24 | 23 (`make check-fanout`) | r08, `0e96054` |
| outline | 1.6:1, 54% at start | 2455.68 x 1534.68 um core, 1.600, 54.00% | r08, `0e96054` |
| size | about 32,000 cells | 74,451 synthesised (sign-off `size`), 12,430 flops (`N_HYP` = 2); 88,740 cells after routing | r08, `0e96054` |
| line and branch coverage | 90% | 99.7% and 97.3% | sign-off `coverage`, r08 and CI of `0e96054` |
| mutants caught | 85% and 70% | 93% (28 of 30) and 80% (16 of 20) | sign-off `mutants`, r08 and CI of `0e96054` |
| gate-level simulation, equivalence, RTL comparison | every run passes | gatesim, equiv and rtl pass | r08, `0e96054` |
| static IR drop | 2.5% a rail | 0.14% (VDD) and 0.10% (VSS), fed at the TopMetal1 pins | sign-off `ir`, r08 |
| slew, capacitance and fanout | Liberty and SDC limits | 13 slew and 5 capacitance pins over (open) | sign-off `electrical`, r08 |
| scan shift through every chain | nine chains intact | 13,006 bits through nine chains at 25 MHz (`make check-scan`) | r08, `0e96054` |
| DRC, LVS | clean | LVS passes on r08; DRC not run on r08; DRC and LVS pass on r06 | r06 `0c7a38c`/`4caa45a`, r08 |

Open items stand in `signoff/pending` with their figures. `runs/` holds the table of
runs, a record of each run that decided something, and `runs/signoff.csv`, the main
figures of the r08 sign-off run as written by `signoff run --record`.

## RTL freeze

The RTL of commit `1d7069d` is proposed as the RTL freeze: no RTL file has changed
since, and run r08 and its sign-off run are built from it. With it, the outline
would be fixed at the measured 2455.68 x 1534.68 um core (54.00% utilization at the
floorplan), set through `CORE_WIDTH` and `CORE_HEIGHT`.

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the reference model's self-test, a
four-state reset check, the flow through global placement with its constraint,
grid and floorplan checks, the sign-off's early run on the placed database, and the
floorplan check on a deliberately broken database.

| command | result |
|---|---|
| `make place` | synthesis, scan, floorplan, power grid and placement in `build/flow` |
| `make cts`, `make global_route`, `make detail_route` | clock tree and routing |
| `make eco`, `make gds` | repair on the routed parasitics, final database and GDS |
| `make views` | GDS, LEF, netlist, SPEF, SDC of each mode, Liberty at the slow and fast corners (one session each) in `build/flow/views` |
| `make signoff` | all of the above from a clean checkout, the sign-off command on every check, then the own checks and their self-tests |
| `make checks`, `make checks-selftest` | scan shift simulation, four-state reset check, clock insertion and skew, fanout; each seen to fail on a bad input |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan, pin, layer, scan chain and APB fence targets, and the same check on a broken database |
| `make ci-place`, `make early` | the CI part of the flow and the sign-off early run |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |
| `signoff run signoff/tatoosh_tsa.toml` | the sign-off on `build/flow` |

`make signoff` has not yet run end to end: for r08 its parts were run one by one on
the same database (the flow, `make views`, the sign-off run without DRC, and
`make -k checks checks-selftest check-floorplan`).

`build/` may be a link to a cache folder; every result is rebuilt from the committed
files. Set `THREADS` to pin the thread count (default 8). `FLOW_DIR` selects the
run folder.

## Tools

- `signoff`, the machine's sign-off command, which judges the design; only its
  SIGNOFF PASS is a sign-off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
  KLayout, Python 3 with NumPy, and `jq`.
- The IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2` (standard cells and SRAM macros),
  with the platform's RC settings and extraction rules.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tatoosh_tsa.sv` is the top |
| `tb/`, `tests/` | the self-checking testbench, its generated cases, and the own check benches |
| `model/` | the bit-exact reference model and the case generator |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `scripts/` | own checks and the sine table generator |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface specification, design review, integration notes, verification |
| `runs/` | run table, run records and layout pictures |
