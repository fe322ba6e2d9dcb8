r32: make signoff, SIGNOFF OPEN on the header CORDIC's setup
=============================================================

``make signoff THREADS=8`` from a clean clone of ``a03363d`` with ``build/`` a link to
an empty folder under /var/cache and the project's parent folder beside it, so that
the lock check can run. The run was stopped while the Liberty views were
being written. ``make signoff THREADS=8`` was then started again from a clean clone of
``cc13f2e``, with ``build/`` linked to the same folder. The two commits between them
change only run records, the README and the integration notes, which no stage reads,
so the second clone redid the slow Liberty view and went on with the fast view, the
view checks, the sign-off command and the own scripts. Its flow inputs are those that
the later stages of r31 read (``runs/r31_make_signoff.rst``), and r31's placement and
clock tree read them without one procedure that they do not call, so r32 builds r31's
database again.

The sign-off command gave **SIGNOFF OPEN**: 28 checks passed, and the one that failed,
``slack``, fails only on the item listed in ``signoff/pending``. Every own script
passed. The figures went to ``runs/signoff.csv`` (``--record``).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time at 8 threads
     - r32
     - r31
   * - synthesis
     - 3 minutes
     - 90,021 cells, 14,764 flip-flops
     -
   * - global placement
     - 40 minutes
     - placement's worst setup -0.012 ns
     - 14 minutes
   * - detailed placement and clock tree
     - 7 and 6 minutes
     - worst setup -0.033 ns after the clock tree
     -
   * - global routing with its repair
     - 82 minutes
     - -0.886 ns, no overflow, 70% of the core
     - 59 minutes, -0.886 ns, 70%
   * - detailed routing
     - 103 minutes
     - no violation, 5,150,071 um of wire
     - 64 minutes
   * - routed repair
     - 50 minutes
     - -1.351 ns before it (at the flow's extraction)
     - 26 minutes
   * - recovery stage
     - 46 minutes
     - 3 nets cut, 32 buffers beside weak drivers and 4 buffers moved, as in r31
     - 29 minutes
   * - final database and GDS
     - 3 minutes
     - -0.529 ns, 117,207 cells, 70% of the core
     - -0.529 ns, 117,207 cells, 70%
   * - views
     - about 10 minutes
     - every view check passes
     -
   * - sign-off command
     - 3.2 hours, with DRC (3.1 hours) beside the other checks
     - SIGNOFF OPEN
     - ended during DRC

The placed database gives the same floorplan picture as r31's, byte for byte, and
global routing ends at the same worst slack and utilization. Global placement, global
routing, detailed routing and the routed repair each took between 1.4 and 2.9 times
as long as in r31, and DRC 2.6 times as long as in r20, on a machine of the same kind.

The sign-off command's lines
----------------------------

::

   signoff 1.6d: tatoosh_tsa (block, ihp-sg13g2); logs in .../rel5_build/flow/signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  placement    3 of 3 items passed, 111 s
   PASS  structure    6 of 6 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  crossings    7 of 7 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  grid         7 of 7 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 778 s
   PASS  electrical   19 of 19 items passed, 782 s
   PASS  corners      12 of 12 items passed, 798 s
   OPEN  slack        38 of 39 items passed, 800 s
           fail setup/func/slow_1p08V_125C: -0.26182 ns (at least 0),
           u_header_collect.u_frequency_angle.cycle_y[6]_reg/Q to
           u_header_collect.u_frequency_angle.up_first_reg/D; 5 of 29849 endpoints miss,
           by 0.7991 ns in all [open: ...]
   PASS  macros       11 of 11 items passed, 1049 s
   PASS  exceptions   3 of 3 items passed, 1126 s
   PASS  constrained  19 of 19 items passed, 1126 s
   PASS  clocks       16 of 16 items passed, 1126 s
   PASS  sdc          23 of 23 items passed, 1127 s
   PASS  routing      6 of 6 items passed, 1378 s
   PASS  power        4 of 4 items passed, 1654 s
   PASS  gatesim      24 of 24 items passed, 1813 s
   PASS  ir           2 of 2 items passed, 1954 s
   PASS  lvs          11 of 11 items passed, 1971 s
   PASS  mutants      2 of 2 items passed, 2199 s
   PASS  rtl          7 of 7 items passed, 3113 s
   PASS  drc          3 of 3 items passed, 11309 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tatoosh_tsa (not signed off): 28 passed; open: slack; not applicable:
   frozen, rebuilt, levels, faults, record

The ``rtl`` check notes that 277 of 46,234 compare points rest on 20,000 random cycles
and not on a proof, and the ``mutants`` check lists the six survivors that
``doc/verification.rst`` gives with their reasons.

The own scripts' lines
----------------------

::

   check-xprop PASS: no unknown control or valid data output over 735 clk and 307 pclk
   cycles after reset
   check-fanout PASS: largest fanout 23 sinks at u_carrier.g_lane[0].is_sine[13]_reg,
   3718 flip-flops checked (limit 24)
   check-clock PASS: insertion 2.252 ns (limit 2.700), skew 0.372 ns (limit 0.600)
   over 14093 clk sinks, 2508 tree buffers
   check-scan PASS: 9 chains shifted 15340 bits intact at 25 MHz, 14764 flip-flops,
   lengths 680 to 1761 (lengths traced in the netlist, equal to
   build/flow/reports/scan_chains.txt)
   check-xprop-selftest PASS: m_axis_tvalid unknown in 886 of 886 samples from 316.7 ns, ...
   check-fanout-selftest PASS: largest fanout 23 sinks at ..., 3718 flip-flops checked
   (limit 1), 3718 over the limit
   check-clock-selftest-placed PASS: insertion 180.171 ns (limit 2.700), skew 47.171 ns
   (limit 0.600) over 14093 clk sinks, 1 tree buffer
   check-clock-selftest-limits PASS: insertion 2.252 ns (limit 0.050), skew 0.372 ns
   (limit 0.001) over 14093 clk sinks, 2508 tree buffers
   check-scan-selftest-trace PASS: chain 2 is tied to a constant ahead of _126841_
   check-scan-selftest-shift PASS: chain 2 lost 913 of 1824 bits from bit 0
   pass  0 failed

The last line closes ``make check-floorplan`` on the placed database, whose other 33
lines all pass. Each self-test feeds its check a broken input and passes when the
check fails on it. ``make signoff`` ended without its failure line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r32
   * - setup, slow corner, mode func
     - -0.262 ns on 5 of 29,849 endpoints, -0.799 ns in all, all in
       ``u_header_collect.u_frequency_angle``
   * - setup, other corners and mode shift
     - typical 1.890 ns, fast 2.586 ns; shift 1.602 ns at the slow corner
   * - hold
     - 0.053 ns at the fast corner (both modes), 0.130 ns typical, 0.222 ns slow
   * - recovery and removal
     - 1.155 ns and 0.758 ns at the slow corner
   * - clock (sign-off)
     - mean register arrival 1.967 ns (clk) and 1.403 ns (pclk) at the slow corner,
       skew 0.445 ns, port registers within 0.147 ns (clk) and 0.259 ns (pclk) of the
       mean, slew at the registers 77.6 ps (typical)
   * - slew, capacitance, fanout
     - no pin over, worst ``u_context.u_ram.u_macro/A_MEN`` 0.342 ns of 0.595,
       ``u_carrier.g_lane[0].transport_second[1]_reg/Q`` 270.7 fF of 300, 8 of 8
   * - size
     - 89,964 logic cells synthesized, 117,207 placed, 69.7% of the core, die
       3,855,774 um2
   * - routing
     - 5,150,172 um of wire, 766,113 vias, no open, short or rule violation
   * - power and IR drop
     - 156.1 mW on the workload at the typical corner; 0.196% (``VDD``, 2.36 mV) and
       0.104% (``VSS``, 1.24 mV)
   * - DRC and LVS
     - 0 violations over 862 rules of the kit's decks, main and extra; LVS clean over
       253,440 instances, 117,358 nets and 230 ports
   * - coverage and mutants
     - lines 99.7%, branches 98.3%; mutants 28 of 30 and 16 of 20

Worst path
----------

The five failing endpoints are ``up_first`` (-0.262 ns) and ``y[13]`` to ``y[16]``
(-0.211 ns at ``y[16]``, -0.128 ns at ``y[15]``) of the frequency CORDIC, all launched
by the one-hot cycle register ``cycle_y[6]``. Start and end unit are both
``u_header_collect`` (``u_frequency_angle``). The path has 43 gates and buffers after
the launching flip-flop, over 827 um of wire (flow's final report), and runs through the cycle's shift multiplexer, both
carry-select adders and the sign of the second sum:

::

   2.149 ^ u_header_collect.u_frequency_angle.cycle_y[6]_reg/CLK (sg13g2_sdfrbpq_1)
   2.520 v u_header_collect.u_frequency_angle.cycle_y[6]_reg/Q (sg13g2_sdfrbpq_1)
   3.865 v _127130_/Y (sg13g2_nand4_1)             0.603, 30.5 fF
   6.154 ^ _127160_/Y (sg13g2_nor2_2)
   7.352 ^ _127911_/Y (sg13g2_a221oi_1)            0.413, 16.7 fF
  10.121 v u_header_collect.u_frequency_angle.up_first_reg/D (sg13g2_sdfrbpq_2)
          clock arrival 10.282 (1.949 after the edge), uncertainty -0.250,
          reconvergence 0.170, setup -0.342: required 9.859, slack -0.262

The same path from ``_127160_`` onwards is shared by the loop's own paths. In the
flow's final report the path from ``y[13]`` to ``up_first``, which does not pass the
cycle register, is at -0.337 ns against -0.529 ns from ``cycle_y[6]``. Clocking the
cycle registers one tree level early, the next fix considered, would therefore gain
at most about 0.19 ns on this endpoint before the loop's own path limits it, which
is short of the 0.262 ns needed.

Not run
-------

``signoff run signoff/tatoosh_tsa.toml --release`` has no verdict on this build. It
was started with its own output folder and stopped after its first five checks (lock,
frozen, rebuilt, design and size, which passed or did not apply), because its DRC
alone takes about three hours on this machine. A release allows nothing open, so with
the setup miss listed it cannot pass.
