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

![floorplan of run r12 by unit](runs/layout_floorplan_r12.png)

Placed cells of run r12 by unit, with the five SRAMs and the fence of the APB block's
core-side registers. Symbols enter on the west edge and leave on the east edge. The
all-layer routed view is `runs/layout_routed_r12.png`.

The design is **not signed off**. Run r12 is `make signoff` from a clean checkout
(commit `e6d0f01`, record `runs/r12_make_signoff.rst`), and its sign-off run ends
SIGNOFF FAIL. It passes the function checks on the RTL and both netlists (bench,
coverage, mutants, gate-level simulation), equivalence, crossings, structure,
placement, routing, antennas, the grid, IR drop, power, DRC with the kit's main and
extra rules, LVS, the port budgets, slew and capacitance, and the constraints. These
are open, each with its figure and cause in `signoff/pending`:

- recovery on the core reset tree, -0.774 ns,
- setup in the header collector's CORDIC step, -0.256 ns on two endpoints,
- four clock-tree buffers over the fanout limit of 8,
- clock slew at five registers of the slice decoder at the typical corner,
- the RTL comparison, which lost one register pair to a merge in synthesis,
- clock skew of 0.686 ns against 0.6 ns (own check).

Since r12, a stage after the routed repair (`flow/eco_recovery.tcl`) sizes the reset
trees and the worst setup paths, splits clock nets over eight loads and strengthens
slow clock leaves. On a copy of r12's repaired database (run r15, commit `8796adf`) the
sign-off's `slack`, `electrical` and `clocks` checks then met recovery, fanout, slew
and capacitance, with setup at -0.074 ns on the same two endpoints, one clock pin at
175.64 ps and hold at +0.058 ns, and `make check-clock` gave 0.670 ns of skew. The
shared offset register (commit `5969236`) answers the RTL comparison. None of this has
been through a whole `make signoff` yet, and the skew needs a change to
`flow/cts.tcl`.

## Targets and results

Figures are from run r12, `make signoff` from a clean checkout (commit `e6d0f01`),
and its sign-off run, unless the row names another. `runs/signoff.csv` holds the main
figures as that run wrote them (`--record`).

| target | limit | measured | source |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV, 250 ps uncertainty | no negative slack at 8.333 ns | -0.256 ns on two endpoints of the phase CORDIC (func); shift met (open) | sign-off `slack` |
| recovery of the reset trees, slow corner | no negative slack | -0.774 ns (func, 56 endpoints) and -0.240 ns (shift, 8) on the core reset tree (open) | sign-off `slack` |
| hold, fast and typical corners, 50 ps | no violation | met in both modes, worst +0.058 ns | sign-off `slack` |
| port budgets (3.3, 4.2 and 9 ns) and skew at port registers | as specified | met | sign-off `sdc`, `clocks` |
| clock insertion and skew, every `clk` sink, SRAM clock pins included, slow corner, maximum RC | 2.7 ns and 0.6 ns | 2.690 ns and 0.686 ns over 14,093 sinks (skew open) | `make check-clock` |
| clock slew at the registers | 150 ps at the typical corner | 206.56 ps at five slice decoder registers (open) | sign-off `clocks` |
| throughput | 2 symbols a cycle | 2.000 | sign-off `bench`, `test=workload` |
| derotate and scale latency | exactly 16 cycles | 16 in every beat of every run | sign-off `bench` |
| last header symbol to decision | at most 64 cycles | 60 | sign-off `bench` |
| relock of a restored slice, reset configuration | at most 1,440 symbols | 218 over 47 restored frames, no warm-up | sign-off `bench`, `test=relock` |
| header decode at 10 dB Es/N0 | every header right | 50 of 50 across the acquisition range and every quadrant | sign-off `bench`, `test=header_noise` |
| fanout of derotation and correlator flops after placement | at most 24 | 23 | `make check-fanout` |
| slew, capacitance and fanout | Liberty and SDC limits | slew and capacitance met; four clock-tree buffers drive 9 or 10 sinks against 8 (open) | sign-off `electrical` |
| outline | 1.6:1, 54% at RTL freeze | core 2455.68 x 1534.68 um (1.600), die 3,855,773 um2; 62.33% at the floorplan after the second header estimate | floorplan report |
| size | about 32,000 cells | 90,124 synthesized against the plan of 64,000 and the size check's 96,000 (sign-off `size`), 14,764 flops (`N_HYP` = 2); 117,501 cells after routing | sign-off `size`, final report |
| line and branch coverage | 90% | 99.7% and 98.3% | sign-off `coverage` |
| mutants caught | 85% and 70% | 93% (28 of 30) and 80% (16 of 20) | sign-off `mutants` |
| gate-level simulation, equivalence, RTL comparison | every run passes, proved equal | gatesim and equiv pass; rtl fails on one merged register pair (open) | sign-off `gatesim`, `equiv`, `rtl` |
| static IR drop | 2.5% a rail, 0.5% of it the block's | 0.156% (`VDD`, 1.87 mV) and 0.104% (`VSS`), at 153 mW on the workload | sign-off `ir` |
| scan shift through every chain | nine chains intact | 15,340 bits through nine chains at 25 MHz | `make check-scan` |
| DRC, LVS | clean | LVS passes; DRC passes (main and extra rules, 862 rules) | sign-off `drc`, `lvs` |

## Release 1.0

Release 1.0 is **not made**. It needs one `make signoff` run from a clean checkout
that gives SIGNOFF PASS, and `signoff run signoff/tatoosh_tsa.toml --release` on that
run's build with nothing open. Run r12 has the misses listed above, so its build was
not given to `--release`, and none of the misses has yet had three attempts.

Until then the hand-off views are those of r12, the best routed database, built by
`make views` into `build/flow/views` (integration notes, section Views):

| view | file | for |
|---|---|---|
| layout | `tatoosh_tsa.gds` | the chip's GDS merge |
| abstract | `tatoosh_tsa.lef` | chip placement and routing; die outline, pins on Metal3 (east, west) and Metal4 (north, south), obstructions up to TopMetal1 |
| timing models | `tatoosh_tsa_slow.lib`, `tatoosh_tsa_fast.lib` | chip timing at 1.08 V, 125 C with maximum RC and at 1.32 V with minimum RC, each from its own SPEF in its own session; the fast one is an estimate, because the kit's fast SRAM view exists only at -55 C |
| netlist | `tatoosh_tsa.v`, `tatoosh_tsa_pg.v` | chip timing and gate-level simulation, without and with `VDD` and `VSS` |
| parasitics | `tatoosh_tsa_typ.spef`, `_slow.spef`, `_fast.spef` | nominal, maximum and minimum RC, as the sign-off command scales them |
| constraints | `tatoosh_tsa_func.sdc`, `tatoosh_tsa_shift.sdc` | the two modes on the netlist |

The integration notes give the pins, clocking, port timing, power, test and
programming of the block.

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
| `make eco`, `make recovery`, `make gds` | repair on the routed parasitics, sizing of the reset trees and the worst setup paths on the repaired parasitics, final database and GDS |
| `make views` | the hand-off views in `build/flow/views` (see Release 1.0) |
| `make signoff` | all of the above, the sign-off command on every check with `--record`, then the own checks and their self-tests |
| `make checks`, `make checks-selftest` | scan shift simulation, four-state reset check, clock insertion and skew, fanout; each seen to fail on a bad input |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan, pin, layer, scan chain and APB fence targets, and the same check on a broken database |
| `make ci-place`, `make early` | the CI part of the flow and the sign-off early run |
| `make floorplan-picture`, `make picture` | the floorplan by unit and the layout pictures |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` |

A stage is redone only when the content of one of its inputs (scripts, constraints,
RTL, design file and flow settings) has changed, since stages depend on checksum
stamps in `build/flow/inputs`, so a new checkout reuses a cached build. `build/` may
be a link to a cache folder, and every result is rebuilt from the committed files.
Set `THREADS` to pin the thread count (default 8, which runs r10 and r12 used).
`FLOW_DIR` selects the run folder.

## Tools

- `signoff`, the machine's sign-off command, which judges the design. Only its
  SIGNOFF PASS is a sign-off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
  KLayout, Python 3 with NumPy, and `jq`.
- The IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2` (standard cells and SRAM macros),
  with the platform's RC settings and extraction rules. The flow and the views read the
  kit's cell Liberty, and the sign-off command reads the OpenROAD platform's copies of
  an earlier revision of the same libraries, whose cells are 3 to 6% faster on the
  paths compared (Tatoosh-TSA integration notes, section Port timing).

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
