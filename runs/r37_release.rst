r37: the release bars on r33's build, rebuilt, SIGNOFF PASS
==========================================================

r33's build folder was lost with the machine it ran on, before the release bars had
been applied to it. r37 rebuilt it on a new machine and applied them:
``make release THREADS=8`` from a clean clone of ``10cfcad``, with ``build/`` a link to
an empty folder under /var/cache, HOME an empty folder and the project's parent folder
beside it. No flow input changed between ``46ba97e`` and ``10cfcad`` (the commits
between them change documents, own check scripts, the open items and the make targets
``signoff``, ``release`` and ``port-report``), and the stamps that the stages read are
checksums of those inputs.

The rebuild is r33's build
--------------------------

At the same inputs and the same thread count the stages gave r33's figures:

.. list-table::
   :header-rows: 1

   * - stage
     - r37, time at 8 threads on this machine
     - r37 and r33
   * - synthesis
     - 52 s
     - 92,043 cells
   * - global placement and its repair
     - 8.3 and 1.9 minutes
     - worst setup -0.022 ns after placement
   * - clock tree
     - 1.7 minutes
     - -0.016 ns
   * - global routing with its repair
     - 7.9 minutes
     - -0.015 ns, TNS -0.024 ns
   * - detailed routing
     - 22 minutes
     - no violation, 5,192,411 um of wire
   * - routed repair
     - 22.5 minutes
     - -1.500 ns before it
   * - recovery stage
     - 21.8 minutes
     - -1.009 ns after it at the same margin
   * - final database, GDS and views
     - 1.1, 0.1 and about 3 minutes
     - -0.035 ns, 119,353 cells, 70% of the core; every view check passes

The floorplan, placed and routed pictures that ``make picture`` drew from r37's GDS are
byte-identical to r33's (``runs/layout_floorplan_r33.png``, ``runs/layout_placed_r33.png``,
``runs/layout_routed_r33.png``), and every figure that the release run compares with
r33's record in ``runs/signoff.csv`` is within its bar (the ``record`` check, 20 of 20
items). r37's GDS has MD5 ``e42134a6f1bbfb0a8cc68519f7c01266``; r33's GDS was not kept,
so that figure has nothing to be compared with.

The release run
---------------

make's own command line:

::

   signoff run signoff/tatoosh_tsa.toml --release -j 8 --out build/flow/release \
       -D synth=build/flow/1_synth.v -D odb=build/flow/6_final.odb -D gds=build/flow/6_final.gds

It gave **SIGNOFF PASS** at ``tatoosh_tsa`` with the release bars, in 20 minutes:
30 checks passed and the other four had nothing to judge. The kit's extra DRC rules
were not run: the command leaves them out of a release of over 10,000 cells. They ran
in r33's recording run (0 violations over the main and extra rules, 862 rules).
Density was not checked in either run.

::

   signoff 1.6d: tatoosh_tsa (block, ihp-sg13g2); logs in .../r37_build/flow/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  crossings    7 of 7 items passed, 79 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a 
   [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left 
   to the bench
   PASS  equiv        6 of 6 items passed, 109 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], 
   scan_out[4] and 4 more
   PASS  grid         7 of 7 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 179 s
           note: 76 points in constant functions, or in code that constants switch off, are 
   not counted
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 207 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 208 s
   PASS  corners      12 of 12 items passed, 208 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance 
   times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 306 s
   PASS  constrained  19 of 19 items passed, 418 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       16 of 16 items passed, 418 s
   PASS  sdc          23 of 23 items passed, 419 s
           note: the design's flow.sdc names flow/constraints/tatoosh_tsa_shift.sdc, which the 
   main [[mode]] does not list
   PASS  exceptions   3 of 3 items passed, 419 s
   PASS  power        4 of 4 items passed, 420 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 570 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 638 s
           note: static, with ideal supplies: VSS over its 33 pin shapes on TopMetal1; VDD 
   over its 33 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 677 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, 
   RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  gatesim      24 of 24 items passed, 691 s
   PASS  drc          3 of 3 items passed, 714 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, 
   RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 869 s
           note: survivor 1 (all): rtl/tsa_header_angle.sv:276: 
   u_header_collect.u_frequency_angle.cycle_carry[4] stuck at 0 in 'cycle_carry[c] & 
   (middle_x[2 * c + 1] ^ partial_x[2 * c + 1])', in the logic of 
   u_header_collect.u_frequency_angle.late_carry_x
           note: survivor 14 (all): rtl/tsa_sync.sv:13: u_apb_regs.u_apb_sync.stage1 is never 
   reset
           note: survivor 17 (all): rtl/tsa_sram_1p_256x64.sv:16: 'active & ~write_enable' 
   stuck at 1 at pin A_REN of u_context.u_ram.u_macro
           note: survivor 91 (control): rtl/tsa_apb_regs.sv:600: 
   u_apb_regs.frames_delivered[15] stuck at 0 (Yosys's $aldff, pin Q, bit 15 of 16)
           note: survivor 97 (control): rtl/tsa_loops.sv:836: u_loops.engine_finish stuck at 0 
   as the condition of 'if (engine_finish) begin', in the logic of u_loops.update_index
           note: survivor 98 (control): rtl/tsa_slice_decoder.sv:438: u_slice_decoder.decide 
   is never reset
           note: survivor 109 (control): rtl/tsa_apb_regs.sv:620: bit 12 of 'frames_truncated 
   + 16'd1' stuck at 0, in the logic of u_apb_regs.frames_truncated (Yosys's $add, pin Y, bit 
   12 of 16)
   PASS  rtl          7 of 7 items passed, 1171 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], 
   scan_out[4] and 4 more
           note: not a full proof: 286 of 46360 compare points rest on 20000 random cycles 
   (u_carrier.g_lane[0].imag_high[10], u_carrier.g_lane[0].imag_high[11], 
   u_carrier.g_lane[0].imag_high[12] and 283 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
           note: the design's goal.claimed (2.0) is not judged; this run gives 2
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles=15956 bench_derotate_latency_cycles=16 bench_symbols_per_cycle=2 
   bench_decision_latency_cycles=60 bench_relock_symbols=218 synth_cells=92038 
   die_area_um2=3.8558e+06 core_area_um2=3.7687e+06 cell_area_um2=1.9504e+06 
   wire_length_um=5.2014e+06 power_mw=156.66 period_ns=8.333 setup_slack_ns=0.20515 
   hold_slack_ns=0.075025 timed_endpoints=69263 exceptions=18 excepted_endpoints=12024 
   max_delays_ns=8.333
   SIGNOFF PASS tatoosh_tsa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts
---------------

The own checks of ``make signoff`` ran on r37's build with the same command line
(``make -k checks checks-selftest check-floorplan CLOCK_ODB=build/flow/6_final.odb
CLOCK_SPEF=build/flow/6_final_slow.spef THREADS=8``), and every one passed, with r33's
figures:

::

   check-xprop PASS: no unknown control or valid data output over 735 clk and 307 pclk
      cycles after reset
   check-fanout PASS: largest fanout 23 sinks at u_carrier.g_lane[0].is_sine[13]_reg, 3718
      flip-flops checked (limit 24)
   check-clock PASS: insertion 2.206 ns (limit 2.700), skew 0.383 ns (limit 0.600) over
      14135 clk sinks, 2564 tree buffers
   check-scan PASS: 9 chains shifted 15382 bits intact at 25 MHz, 14806 flip-flops, lengths
      680 to 1766 (lengths traced in the netlist, equal to
      build/flow/reports/scan_chains.txt)
   check-angle-proof PASS: one step equals the frozen step's next state in all 16 cases
      (WIDTH 16 and 17, cycles 0 to 6 and idle), for first sums within the working width
   check-angle-bench PASS: rtl/tsa_header_angle.sv matches the frozen unit, WIDTH=16
      1317425 loads, 10336188 cycles compared, 0 mismatches, WIDTH=17 1321548 loads,
      10368665 cycles compared, 0 mismatches (seed 1, 21 s)
   check-xprop-selftest PASS: m_axis_tvalid unknown in 886 of 886 samples from 316.7 ns,
      m_axis_tlast unknown in 886 of 886 samples from 316.7 ns, m_axis_tkeep unknown in 886
      of 886 samples from 316.7 ns, apb_pready unknown in 65 of 370 samples from 6340.0 ns,
      the read of ID did not complete
   check-fanout-selftest PASS: largest fanout 23 sinks at
      u_carrier.g_lane[0].is_sine[13]_reg, 3718 flip-flops checked (limit 1), 3718 over the
      limit
   check-clock-selftest-placed PASS: insertion 180.830 ns (limit 2.700), skew 47.260 ns
      (limit 0.600) over 14135 clk sinks, 1 tree buffer
   check-clock-selftest-limits PASS: insertion 2.206 ns (limit 0.050), skew 0.383 ns (limit
      0.001) over 14135 clk sinks, 2564 tree buffers
   check-scan-selftest-trace PASS: chain 2 is tied to a constant ahead of _128633_
   check-scan-selftest-shift PASS: chain 2 lost 916 of 1830 bits from bit 0
   check-angle-proof-selftest PASS: width16_cycle0: the next state differs from the frozen
      step's (see build/checks/angle_bad/proof/width16_cycle0.log)
   check-angle-bench-selftest PASS: build/checks/angle_bad/tsa_header_angle.sv differs from
      the frozen unit, WIDTH=16 1317425 loads, 10336188 cycles compared, 293948 mismatches,
      WIDTH=17 1321548 loads, 10368665 cycles compared, 204072 mismatches (seed 1, 22 s)
   check-angle-bench-mutant PASS: build/checks/angle_mutant/tsa_header_angle.sv differs
      from the frozen unit, WIDTH=16 1317425 loads, 10336188 cycles compared, 527
      mismatches, WIDTH=17 1321548 loads, 10368665 cycles compared, 566 mismatches (seed 1,
      21 s)
   check-floorplan: every line pass, 0 failed

A bare ``make checks`` reads the clock tree stage's database without parasitics for
``check-clock``, and there it fails: insertion 2.888 ns (limit 2.700) and skew
0.621 ns (limit 0.600) over 14,135 sinks. The limits are for the routed design, which
meets them (2.206 ns and 0.383 ns); the default inputs of the target are a weakness,
listed here and in the README, and were not changed.

The continuous-integration script passed 8 of 8 on a clean clone of ``10cfcad`` on the
same machine, with an empty HOME.
