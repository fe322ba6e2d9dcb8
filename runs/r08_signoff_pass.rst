r08: first complete pass with the repair stage
==============================================

Commit ``0e96054`` (RTL of ``1d7069d``, flow of ``c29acd2`` with the repair stage split
in ``0e96054``): ``make THREADS=6 place`` and ``make THREADS=6 gds`` into
``build/flow_r08`` up to detailed routing, then ``make THREADS=12 gds`` for the repair
stage, the final database and the GDS. The hand-off views, the own checks and the
complete sign-off run followed on that database.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold (ns)
     - notes
   * - placement
     - +0.039 / 0
     - (ideal clocks)
     - 54.00% at the floorplan, 57% placed; 743 APB core-side registers in the fence
   * - clock tree
     - +0.032 / 0
     - +0.087
     - estimate 2.449 ns of insertion, 0.336 ns of skew over 11,759 sinks, 1,866 tree
       buffers; 23 ungated ``pclk`` registers behind three buffers
   * - global route, before repair
     - -0.877 / -39.7
     - -0.068
     - ``u_header_collect`` CORDIC, ``u_slice_decoder`` PLS check, ``u_carrier``; no egress
       endpoint is left
   * - global route, after repair
     - -0.569 / -11.8
     - -0.073
     - no overflow (23% of the routing resources)
   * - detailed route
     - +0.226 / 0
     - -0.004
     - nominal extraction; 61 minutes at six threads, no violation after the fifth pass
   * - repair stage
     -
     -
     - 12 buffers on 21 nets for slew, capacitance and fanout, 40 cells resized for hold,
       nine chain-input delay cells, 323 nets routed again
   * - final
     - +0.217 / 0
     - +0.078
     - nominal extraction; 88,740 cells, 9,732 buffers, 59% utilization; one SRAM data
       pin at 0.62 ns against 0.6

Clock tree on the routed SPEF (``make check-clock``):

.. code-block:: text

   check-clock PASS: insertion 2.192 ns (limit 2.700), skew 0.348 ns (limit 0.600) over 11759 clk sinks, 1902 tree buffers

Sign-off run
------------

``signoff run signoff/tatoosh_tsa.toml --record -j 14`` with every check but ``drc``
(``--only``), on ``6_final.odb``, ``6_final.gds`` and this run's synthesis. DRC was
left out because one of the kit's decks took 7,562 seconds on r06's layout, which
passed every deck.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  rtl          7 of 7 items passed, 1660 s
   PASS  lvs          11 of 11 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 941 s
   FAIL  electrical   13 of 19 items passed, 252 s
         fail slew/func/slow_1p08V_125C: 13 pins over; worst u_replay.u_lane1_ram.u_macro/A_DIN[21] 0.6934 ns (at most 0.5952), fanout21620/A 2.56 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_egress.capture_lane0[18]_reg/Q 344.4 fF (at most 300), u_egress.capture_lane1[20]_reg/Q 327.2 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_egress.capture_lane0[18]_reg/Q 308.4 fF (at most 300)
   figures: ... power_mw=129.37 period_ns=8.333 setup_slack_ns=0.36148 hold_slack_ns=0.076145 ...
   SIGNOFF FAIL tatoosh_tsa (not signed off): 27 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

Lock, design, size, bench, coverage, mutants, structure, antenna, placement,
parasitics, grid, corners, equiv, macros, crossings, gatesim, exceptions,
constrained, sdc, power, routing and goals passed too. The electrical rows were
added to ``signoff/pending`` after the run had started, so it reports them as a
failure rather than open.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (sign-off)
     - r08 (sign-off)
   * - setup, worst (ns)
     - -0.851
     - +0.361
   * - hold, worst (ns)
     - -0.056 (shift)
     - +0.076
   * - pclk port-register skew (ns)
     - 0.732
     - within the limit
   * - clock-pin slew, typical (ps)
     - 214
     - 91
   * - pins over slew or capacitance
     - 23 (slow corner)
     - 18 (slow corner)
   * - rtl comparison
     - open
     - pass

The own checks ran on the same database (``make -k checks checks-selftest
check-floorplan``) and passed, each self-test failing its bad input: the scan shift
through all nine chains (13,006 bits), the four-state reset check, fanout (23
sinks), clock insertion and skew, and the floorplan targets with the APB fence. The
views (``make views``) were built from it, each Liberty corner in a session of its
own.

Not done in this run: DRC, and the electrical misses, whose nets the repair stage
did not reach at sign-off's maximum RC.
