r12: make signoff from a clean checkout
=======================================

``make signoff THREADS=8`` in a clean checkout of commit ``921c510`` with ``build/``
a link to an empty folder. While the flow ran, the checkout was fast-forwarded to
``e6d0f01``, which changes only the floorplan check's utilization bound, the
specification and run records. No flow input changed, so no stage was redone (the
stages depend on checksum stamps of their inputs), and the sign-off command and the
own checks ran on the files of ``e6d0f01``. The checkout lay outside the project's
parent folder, so the sign-off's ``lock`` check found no locked copy to compare
(N/A). ``signoff lock`` in the project's own checkout passes.

Flow
----

The flow took 1.83 hours from synthesis to GDS at eight threads (detailed routing
47 minutes, the repair stage 27).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold (ns)
     - notes
   * - placement
     - -0.095 / -0.135
     - (ideal clocks)
     - 62.33% at the floorplan, 67% placed; three endpoints in the phase CORDIC
   * - clock tree
     - -0.101 / -0.767
     - +0.091
     - the worst is the recovery of APB registers from the core reset; estimated
       insertion at most 2.398 ns on the main branches
   * - global route, before repair
     - -1.599 / -220.7
     - -0.088
     - ``u_slice_decoder`` -1.599 (53), ``u_header_collect`` -0.958 (553), ``u_carrier``
       -0.719 (40), ``u_loops`` -0.508 (33)
   * - global route, after repair
     - -0.680 / -21.97
     - +0.028
     - no overflow (29.2% of the resources), 6.87 m of wire
   * - detailed route
     -
     -
     - no violation after the last pass, no antenna violation
   * - repair stage, before
     - -0.711 / -7.13
     - -0.090
     - on the routed parasitics with 1.21 times the capacitance; 65 pins over slew or
       capacitance at that margin
   * - repair stage
     - -0.134 (estimate)
     - +0.081 (estimate)
     - 22 drivers made stronger, 5 buffers beside drivers, 98 cells resized, 148 hold
       buffers, 9 chain-input delay cells, 2,119 nets routed again
   * - final
     - -0.874 / -23.09
     - +0.042
     - 117,501 cells (15,815 buffers), 70% utilization; clock insertion 2.690 ns and
       skew 0.686 ns over 14,093 sinks (flow's extraction)

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/tatoosh_tsa.toml --record -j 8`` on
``6_final.odb``, ``6_final.gds`` and this run's synthesis, then the own checks and their
self-tests. The command's lines, with the passing checks' lines shortened:

.. code-block:: text

   signoff 1.6d: tatoosh_tsa (block, ihp-sg13g2); logs in /var/cache/tatoosh_build/clean_build/flow/signoff
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  placement    3 of 3 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  crossings    7 of 7 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  grid         7 of 7 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 328 s
   FAIL  electrical   13 of 19 items passed, 329 s
           fail fanout/func/slow_1p08V_125C (and five more corners and modes alike): 4 pins over; worst clk_branch_0_0_0_4_0/X 10 (at most 8), clk_branch_0_0_0_4_1/X 10 (at most 8)
   PASS  corners      12 of 12 items passed, 332 s
   FAIL  slack        36 of 39 items passed, 333 s
           fail recovery/func/slow_1p08V_125C: -0.77439 ns (at least 0), u_core_reset_sync.stage2_reg/Q to u_apb_regs.config_kp[1]_reg/RESET_B; 56 of 4710 endpoints miss, by 14.41 ns in all
           fail setup/func/slow_1p08V_125C: -0.25646 ns (at least 0), u_header_collect.u_phase_angle.cycle_turn[0]_reg/Q to u_header_collect.u_phase_angle.x[14]_reg/D; 2 of 29852 endpoints ...
           fail recovery/shift/slow_1p08V_125C: -0.23983 ns (at least 0), rst_n to u_apb_regs.config_sof_threshold[16]_reg/RESET_B; 8 of 4710 endpoints miss, by 1.914 ns in all
   PASS  equiv        6 of 6 items passed, 424 s
   FAIL  clocks       14 of 16 items passed, 617 s
           fail slew/func/typ_1p20V_25C: 206.56 ps (at most 150), u_slice_decoder.sum_rows[0][84]_reg/CLK; 5 of 14764 pins over
           fail slew/shift/typ_1p20V_25C: 206.56 ps (at most 150), u_slice_decoder.sum_rows[0][84]_reg/CLK; 5 of 14764 pins over
   PASS  constrained  19 of 19 items passed, 617 s
   PASS  exceptions   3 of 3 items passed, 617 s
   PASS  sdc          23 of 23 items passed, 617 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  routing      6 of 6 items passed, 775 s
   PASS  macros       11 of 11 items passed, 782 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  gatesim      24 of 24 items passed, 1059 s
   PASS  lvs          11 of 11 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1401 s
   FAIL  rtl          5 of 6 items passed, 1494 s
           fail registers: 10 of 14919 registers' next states differ from the RTL: u_header_collect.product_sum[1][10], u_header_collect.product_sum[1][11], u_header_collect.product_sum[1] ...
   PASS  drc          3 of 3 items passed, 4494 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_decision_latency_cycles=60 bench_relock_symbols=218 synth_cells=90124 wire_length_um=5.0513e+06 power_mw=153 setup_slack_ns=-0.77439 hold_slack_ns=0.057805 ...
   SIGNOFF FAIL tatoosh_tsa (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Electrical slew and capacitance pass at every corner, which r08 missed on 18 pins. The
SRAM pin buffers of placement and the repair against sign-off's capacitance took them.
The misses are these:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``slack``, recovery
     - -0.774 ns (func) and -0.240 ns (shift), 56 and 8 endpoints
     - The repair stage's ``repair_design`` split a net of the core reset tree with a
       ``sg13g2_buf_1`` (``fanout38122``, nine loads, 0.286 pF, 1.8 ns of slew), and
       ``repair_timing`` does not repair recovery paths. The tree then passes eight
       single-strength buffers in a row to the APB configuration registers, 2.8 mm
       from the reset synchronizer.
   * - ``slack``, setup
     - -0.256 ns on two endpoints
     - The phase CORDIC's two steps a cycle (``u_header_collect.u_phase_angle``,
       ``cycle_turn[0]`` to ``x[14]``) are a path of about 45 cells spread over 1.5 mm,
       and ``x[14]`` is clocked 0.27 ns before ``cycle_turn[0]``.
   * - ``electrical``, fanout
     - four clock-tree buffers at 9 or 10 sinks, limit 8
     - The tree script's bisection left groups over their capacity (it reported four
       nets over 8 loads), and only the stock tree's roots are split afterwards.
   * - ``clocks``, slew
     - 206.56 ps at the typical corner at five registers, limit 150 ps
     - A ``sg13g2_buf_8`` leaf below the slice decoder's row gate drives 0.24 pF to
       ``u_slice_decoder.sum_rows`` registers spread along a transform row.
   * - ``rtl``, registers
     - 10 of 14,919 registers differ
     - Commit ``cefae7b`` made the two offset registers of the rotation multipliers
       equal, and synthesis merged them, so ``u_header_collect.product_sum[1]`` has no
       partner for its offset in the netlist. Commit ``5969236`` shares one register in
       the RTL.


Own checks
----------

The own checks ran after the command in the same ``make signoff``:

.. code-block:: text

   check-xprop PASS: no unknown control or valid data output over 735 clk and 307 pclk cycles after reset
   check-fanout PASS: largest fanout 23 sinks at u_carrier.g_lane[0].is_sine[13]_reg, 3718 flip-flops checked (limit 24)
   check-clock FAIL: insertion 2.690 ns (limit 2.700), skew 0.686 ns (limit 0.600) over 14093 clk sinks, 2285 tree buffers
   check-scan PASS: 9 chains shifted 15340 bits intact at 25 MHz, 14764 flip-flops, lengths 680 to 1761
   pass  utilization at floorplan 62.35 % (54 % at rtl freeze, 53 to 64.5 % in the fixed outline)
   pass  0 failed

Every self-test failed its bad input (``check-xprop-selftest``, ``check-fanout-selftest``,
``check-clock-selftest-placed`` and ``-limits``, ``check-scan-selftest-trace`` and
``-shift``). The clock tree's earliest sinks (2.004 ns) and latest (2.690 ns) are all
``u_slice_decoder.sum_rows`` registers below the row gate, whose subtree hangs on the
last trunk stage with no branch buffer of its own, so the balancing, which only delays
early branches, cannot take the spread inside it.

``make signoff`` ended with ``make signoff: FAILED``. DRC (main and extra rules, 862
rules, 75 minutes) and LVS pass. ``runs/signoff.csv`` holds this run's figures.

Follow-up runs
--------------

Run r13 (commit ``602a702``) tried two fixes for the reset tree inside the repair
stage, sizing the buffers of recovery paths and keeping ``buf_1`` and ``buf_2`` out of
``repair_design``, on a copy of r12's routed database. The sizing found no recovery
path near failing before the reroute, and the final recovery slack at the flow's own
extraction fell from -0.874 ns to -1.184 ns, so both were taken out again.

Run r14 (commit ``cadd68d``) added a stage after the repair stage
(``flow/eco_recovery.tcl``), which extracts the repaired routed design and sizes on
it. It sized 191 cells in three rounds
(buffers and inverters on recovery paths, single-strength cells on the worst setup
paths) and routed 844 nets again. The sign-off command's ``slack``, ``electrical`` and
``clocks`` checks on its final database (``--only``, so no verdict):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 119 s
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst clk_branch_0_0_0_4_0/X 10 (at most 8), clk_branch_0_0_0_4_1/X 10 (at most 8)
   FAIL  slack        38 of 39 items passed, 119 s
           fail setup/func/slow_1p08V_125C: -0.079865 ns (at least 0), u_header_collect.u_phase_angle.cycle_turn[0]_reg/Q to u_header_collect.u_phase_angle.x[14]_reg/D; 2 of 29852 endpoints miss, by 0.1339 ns in all
   FAIL  clocks       14 of 16 items passed, 250 s
           fail slew/func/typ_1p20V_25C: 206.56 ps (at most 150), u_slice_decoder.sum_rows[0][84]_reg/CLK; 5 of 14764 pins over
   figures: period_ns=8.333 setup_slack_ns=-0.079865 hold_slack_ns=0.070042

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r12
     - r14
   * - recovery, func and shift (ns)
     - -0.774 and -0.240
     - met
   * - setup, func, slow corner (ns)
     - -0.256 (2 endpoints)
     - -0.080 (2 endpoints)
   * - hold, worst (ns)
     - +0.058
     - +0.070
   * - clock-tree buffers over 8 loads
     - 4
     - 4
   * - clock pins over 150 ps at the typical corner
     - 5
     - 5

The flow's own final report of r14 gives clock insertion 2.702 ns and skew 0.686 ns at
nominal RC.

Run r15 (commit ``8796adf``) added to the same stage, on a copy of r14's inputs, a
split of every clock net over 8 loads (its seven westernmost loads stay, the rest move
behind a ``sg13g2_buf_8``) and the strongest buffer for any clock buffer that gives a
load an edge slower than 0.2 ns at the slow corner. It split 5 clock nets and
strengthened 22 clock buffers:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 148 s
           fail pending/fanout/*: nothing fails under the pending row tatoosh_tsa:electrical:fanout/*: remove the row
   FAIL  slack        38 of 40 items passed, 149 s
           fail pending/recovery/*: nothing fails under the pending row tatoosh_tsa:slack:recovery/*: remove the row
           fail setup/func/slow_1p08V_125C: -0.073753 ns (at least 0), u_header_collect.u_phase_angle.cycle_turn[0]_reg/Q to u_header_collect.u_phase_angle.x[14]_reg/D; 2 of 29852 endpoints miss, by 0.1217 ns in all
   OPEN  clocks       14 of 16 items passed, 295 s
           fail slew/func/typ_1p20V_25C: 175.64 ps (at most 150), u_slice_decoder.sum_rows[0][84]_reg/CLK; 1 of 14764 pins over
   figures: period_ns=8.333 setup_slack_ns=-0.073753 hold_slack_ns=0.057531
   check-clock FAIL: insertion 2.675 ns (limit 2.700), skew 0.670 ns (limit 0.600) over 14093 clk sinks, 2290 tree buffers

The two pending rows that nothing failed under were removed after this run. Fanout,
slew and capacitance now pass, and recovery is met. Left are setup on two CORDIC
endpoints, one clock pin at 175.64 ps, and the skew of the row gate's subtree, which
needs a change to ``flow/cts.tcl``: the row gate hangs on the last trunk stage without
a branch buffer, so the balancing, which only delays early branches, cannot take the
spread below it. Not run on r13 to r15: DRC, LVS, IR drop, the function checks and the
other own checks.

