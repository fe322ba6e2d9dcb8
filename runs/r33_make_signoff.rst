r33: make signoff with the redesigned CORDIC step, SIGNOFF PASS
===============================================================

``make signoff THREADS=8 SIGNOFF_RELEASE=--release`` from a clean clone of ``bee166f``
with ``build/`` a link to an empty folder under /var/cache and the project's parent
folder beside it. The run stopped twice and was continued on the same build after the
flow fixes that the stops called for (``bf3d23f``, ``46ba97e``, and ``89ca8d1`` before
global routing first ran), each from the stage it changed (``runs/r33_cordic_step.rst``).
The stages from the routed repair on ran from a clean clone of ``80224a7``, which
differs from ``46ba97e`` only in documents and own check scripts that no stage reads.

The sign-off step of that make run was refused at once: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``. The command
writes no record in a release run, and a release run compares its figures with the
record, so the two need runs of their own, one after the other. ``make signoff`` now
records, and ``make release`` applies the release bars. The own checks, the second
half of the target, went on and passed on r33's database. The sign-off command then ran
on the same build from the same clone, pulled to ``fca5312`` (which only empties
``signoff/pending``), with make's own command line:

::

   signoff run signoff/tatoosh_tsa.toml --record -j 8 --out build/flow/signoff \
       -D synth=build/flow/1_synth.v -D odb=build/flow/6_final.odb -D gds=build/flow/6_final.gds

The sign-off command gave **SIGNOFF PASS** at ``tatoosh_tsa``: 29 checks passed, and
the other five had nothing to judge. Every own script passed. The figures went to
``runs/signoff.csv`` (``--record``).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time at 8 threads
     - r33
     - r32
   * - synthesis
     - 2 minutes
     - 92,043 cells, 14,806 flip-flops
     - 90,021 cells, 14,764 flip-flops
   * - global placement
     - 28 minutes
     - worst setup -0.022 ns after placement and its repair
     - -0.012 ns
   * - detailed placement and clock tree
     - 4 and 5 minutes
     - -0.016 ns after the clock tree (calibrated estimate), worst CORDIC path +0.032
     - -0.033 ns (earlier estimate)
   * - global routing with its repair
     - 32 minutes
     - -0.015 ns on the calibrated estimate, no overflow, 70% of the core; worst CORDIC
       path +0.004 ns; the router's own estimate -1.069 ns
     - -0.886 ns (router's estimate)
   * - detailed routing
     - 58 minutes
     - no violation, 5,192,411 um of wire
     - no violation, 5,150,071 um
   * - routed repair
     - 58 minutes
     - -1.500 ns before it, -0.954 ns after it (flow's extraction at 1.21 times the
       slow capacitance)
     - -1.351 ns before it
   * - recovery stage
     - 48 minutes
     - 1 net cut, 105 cells made stronger in three rounds, 5 buffers beside weak drivers,
       -1.009 ns after it at the same margin
     - -0.805 ns after it
   * - final database and GDS
     - 3 minutes
     - -0.035 ns (five slice decoder endpoints), 119,353 cells, 70% of the core
     - -0.529 ns (CORDIC), 117,207 cells, 70%
   * - views
     - 6 minutes
     - every view check passes
     - every view check passes
   * - sign-off command
     - 2.3 hours, with DRC (2.3 hours) beside the other checks
     - SIGNOFF PASS, setup +0.205 ns, hold +0.075 ns
     - SIGNOFF OPEN

The flow's final report is on the kit's cell Liberty and the flow's extraction. With
the sign-off's Liberty on the sign-off's parasitics the worst path reads +0.205 ns.
The header angle units' worst setup path at sign-off is +0.511 ns
(``make port-report``, ``angle_units`` lines), against -0.262 ns in r32. On the kit's
Liberty it is +0.221 ns.

The sign-off command's lines
----------------------------

::

   signoff 1.6d: tatoosh_tsa (block, ihp-sg13g2); logs in .../r33_build/flow/signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  crossings    7 of 7 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  grid         7 of 7 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 573 s
   PASS  electrical   19 of 19 items passed, 573 s
   PASS  slack        39 of 39 items passed, 585 s
   PASS  corners      12 of 12 items passed, 587 s
   PASS  exceptions   3 of 3 items passed, 942 s
   PASS  clocks       16 of 16 items passed, 943 s
   PASS  constrained  19 of 19 items passed, 943 s
   PASS  sdc          23 of 23 items passed, 944 s
   PASS  routing      6 of 6 items passed, 1080 s
   PASS  macros       11 of 11 items passed, 1192 s
   PASS  power        4 of 4 items passed, 1197 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  lvs          11 of 11 items passed, 1497 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 1545 s
   PASS  mutants      2 of 2 items passed, 1795 s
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
           note: survivor 98 (control): rtl/tsa_slice_decoder.sv:438: u_slice_decoder.decide is
           never reset
           note: survivor 109 (control): rtl/tsa_apb_regs.sv:620: bit 12 of 'frames_truncated +
           16'd1' stuck at 0, in the logic of u_apb_regs.frames_truncated (Yosys's $add, pin Y,
           bit 12 of 16)
   PASS  rtl          7 of 7 items passed, 2538 s
           note: not a full proof: 286 of 46360 compare points rest on 20000 random cycles
           (u_carrier.g_lane[0].imag_high[10], u_carrier.g_lane[0].imag_high[11],
           u_carrier.g_lane[0].imag_high[12] and 283 more)
   PASS  drc          3 of 3 items passed, 8408 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tatoosh_tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults,
           record

The own scripts' lines
----------------------

These come from the own-check part of ``make signoff`` on r33's database.

::

   check-xprop PASS: no unknown control or valid data output over 735 clk and 307 pclk
   cycles after reset
   check-fanout PASS: largest fanout 23 sinks at u_carrier.g_lane[0].is_sine[13]_reg,
   3718 flip-flops checked (limit 24)
   check-clock PASS: insertion 2.206 ns (limit 2.700), skew 0.383 ns (limit 0.600)
   over 14135 clk sinks, 2564 tree buffers
   check-scan PASS: 9 chains shifted 15382 bits intact at 25 MHz, 14806 flip-flops,
   lengths 680 to 1766 (lengths traced in the netlist, equal to
   build/flow/reports/scan_chains.txt)
   check-angle-proof PASS: one step equals the frozen step's next state in all 16 cases
   (WIDTH 16 and 17, cycles 0 to 6 and idle), for first sums within the working width
   check-angle-bench PASS: rtl/tsa_header_angle.sv matches the frozen unit, WIDTH=16
   1317425 loads, 10336188 cycles compared, 0 mismatches, WIDTH=17 1321548 loads,
   10368665 cycles compared, 0 mismatches (seed 1, 44 s)
   check-xprop-selftest PASS: m_axis_tvalid unknown in 886 of 886 samples from 316.7 ns, ...
   check-fanout-selftest PASS: largest fanout 23 sinks at ..., 3718 flip-flops checked
   (limit 1), 3718 over the limit
   check-clock-selftest-placed PASS: insertion 180.830 ns (limit 2.700), skew 47.260 ns
   (limit 0.600) over 14135 clk sinks, 1 tree buffer
   check-clock-selftest-limits PASS: insertion 2.206 ns (limit 0.050), skew 0.383 ns
   (limit 0.001) over 14135 clk sinks, 2564 tree buffers
   check-scan-selftest-trace PASS: chain 2 is tied to a constant ahead of _128633_
   check-scan-selftest-shift PASS: chain 2 lost 916 of 1830 bits from bit 0
   check-angle-proof-selftest PASS: width16_cycle0: the next state differs from the
   frozen step's
   check-angle-bench-selftest PASS: build/checks/angle_bad/tsa_header_angle.sv differs
   from the frozen unit, WIDTH=16 1317425 loads, 10336188 cycles compared, 293948
   mismatches, ...
   check-floorplan: every line pass, 0 failed (utilization at floorplan 62.89%,
   14806 flops, 0 without scan, 0 of 743 APB core-side registers outside the centre)

The shell of the make recipe was ended while these ran, by a process kill aimed at the
first sign-off command (started by hand with the record, and restarted once
``signoff/pending`` was emptied). The checks that it had started ran to the end, so
the target's closing line, which names a failure, was not printed. The unit bench's
replay of the mutant that survived r33's draw (``check-angle-bench-mutant``) was added
after this run and is not among these lines. It was run on its own and fails the
mutant, as it should (527 and 566 mismatches).

Not run
-------

The release run (``make release``, the sign-off command with ``--release`` on this
build and this record) has not been made. It takes as long as this sign-off run, DRC
included, and must follow it, since it compares its figures with the record that this
run writes.
