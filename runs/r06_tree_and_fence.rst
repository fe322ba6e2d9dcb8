r06: clock tree by depth and the APB fence (trial)
==================================================

RTL of ``0c7a38c`` (candidate registered beside the header collector) with the flow of
``4caa45a``, ``make THREADS=7 place`` then ``make THREADS=8 gds`` into ``build/flow``.
It was run to see the new clock tree, the APB fence and routing with clock nets on
Metal4 and Metal5 together; its RTL and synthesis were changed again before it ended
(run r07).

APB fence
---------

The inclusive region of run r04 held nothing: global placement left all 743
core-side registers of ``u_apb_regs`` in the northeast, and the new floorplan check
reported them:

.. code-block:: text

   FAIL  apb core side: 743 of 743 clk registers outside the centre u_apb_regs.apb_closed_delay_reg ...

Only a fence (an exclusive region with its cells in a group) holds the placer. The
fence is sized for the registers at half density (461 x 205 um) and centred at half
the width and 55% of the height. The nets of over 1,000 loads (both resets, scan
enable, the clocks and one constant) are marked dont_touch during timing-driven
placement and released afterwards, and RSZ-2008 did not recur:

.. code-block:: text

   apb core-side registers fenced in the centre: 743 in 461 x 205 um
   nets left unbuffered in global placement: _000000_, clk, core_rst_n, scan_en, scan_out[0], u_slice_decoder.row_clk
   pass  apb core side: 0 of 743 clk registers outside the centre

Clock tree
----------

The r05 tree had ten to eleven stages between the port and a register. The first
version of the new tree, with the platform's clock wire resistance (2.49 ohm/um, about
Metal2's), gave 0.33 ns per 700 um trunk stage, and a clock gate that drove five
buffers directly took 1.6 ns with a 1.7 ns slew:

.. code-block:: text

   1    0.129    0.060    0.331    0.499 ^ clk_trunk_1/X (sg13g2_buf_16)
   5    0.274    1.726    1.595    2.760 ^ u_slice_decoder.u_row_gate.u_gate/GCLK (sg13g2_slgcp_1)

Each gate now drives one buffer beside it, and clock nets are estimated and routed on
Metal4 (0.63 ohm/um). The tree has three trunk stages and five levels below the trunk,
1,955 buffers, no net over eight loads. A first full run left the ``pclk`` clock gates
without a tree (8.28 ns slew at ``u_apb_regs.status_copy`` registers); their nets are
now listed for the tree builder.

.. code-block:: text

   clk: insertion 2.472 ns, skew 0.371 ns over 11732 sinks

These are placement estimates. ``make check-clock`` on the same kind of database,
with the platform's clock resistance, read 3.080 ns and 0.622 ns, so the figure that
counts is the one on extracted parasitics (run r07).

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold (ns)
     - worst endpoint
   * - placement
     - -0.054 / -0.073
     - (ideal clocks)
     - ``u_slice_decoder.decision_selected``
   * - clock tree
     - -0.159 / -0.249
     - +0.091
     - ``u_slice_decoder.decision_selected``, from ``best_magnitude``
   * - global route, before repair
     - -0.954 / -70.9
     - -0.293
     - ``u_egress.row_open``, ``u_header_collect.difference_x``
   * - global route, after repair
     - -0.652 / -12.7
     - +0.055
     -

Global routing had no overflow; Metal2 and Metal3 carry 51% and 47% of their
capacity, Metal4 and Metal5 12% and 9%. The two slowest paths after the tree led to
the RTL changes of ``e5335f7``: the decoder registers the winning identifier before
the 256-bit mask select, and the collector loads the operands of its candidate
product into the multiplier registers, so no select precedes the multipliers.

Routed result
-------------

Detailed routing took 54 minutes at eight threads (16,100 violations after the first
pass, none after the fifth) and one round of antenna repair (two violations, then
none). On the flow's extraction at the nominal corner:

.. code-block:: text

   cells 89077, buffers 10227, fill cells 156622
   worst slack max -0.794
   tns max -3.653
   worst slack min 0.030
   u_egress             -0.376      8     -1.923  u_egress.read_row[3]_reg/Q -> u_egress.row_open_reg/D
   u_hyp_rotator        -0.248      9     -0.936  u_hyp_rotator.s1_q117[7]_reg/Q -> u_hyp_rotator.s2_table[109]_reg/D
   u_slice_decoder      -0.794      1     -0.794  u_slice_decoder.best_magnitude[0][1]_reg/Q -> u_slice_decoder.decision_selected_reg/D
   check-clock PASS: insertion 1.505 ns (limit 2.700), skew 0.421 ns (limit 0.600) over 11732 clk sinks, 1986 tree buffers

The clock figures on extracted parasitics are a third below the placement estimate:
the estimate takes every clock wire at Metal4's resistance and the platform's
capacitance, while the routed clock nets mostly lie on Metal4 and Metal5. The SRAM
clock pins are the earliest sinks (1.084 ns), one stage ahead as planned. ``make
check-clock`` with the routed SPEF had crashed in r05 (``sta::Graph::pinVertices``),
since nothing had built the timing graph before the arrivals were read; the check now
reports slack first.

Left after routing: seven slew misses of 2.8 to 2.95 ns against 2.51 on three nets,
replay SRAM data pins at 0.74 to 0.83 ns against their 0.6 ns limit, one context
address pin at 0.65 ns, and two egress flops 0.01 pF over their capacitance limit.
The repair at global routing sized cells only, and these nets grew with the detailed
routes.

Sign-off run
------------

``signoff run signoff/tatoosh_tsa.toml -j 8`` on the final database, after the net
renaming (the first attempt stopped in ``equiv`` and the logic checks: Yosys could not
read a netlist in which ``clk_branch_0`` named both a buffer and its net). Every
check ran, in both modes and at the slow, typical and fast corners:

.. code-block:: text

   PASS lock, design, size, bench, structure, placement, antenna, grid, crossings,
        equiv, coverage, macros, parasitics, corners, power, exceptions, constrained,
        sdc, routing, gatesim, ir, mutants, lvs, goals
   PASS  drc          3 of 3 items passed, 8481 s
   ERROR record       runs/signoff.csv has no row for tatoosh_tsa: run once with --record, and commit it
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 18 pins over; worst _092877_/A 3.293 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_egress.capture_lane0[20]_reg/Q 346.3 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 3 pins over; worst u_replay.u_lane1_ram.u_macro/A_DIN[21] 0.5502 ns (at most 0.476)
   FAIL  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.85104 ns (at least 0), u_carrier.symbol_valid[0]_reg/Q to u_egress.row_open_reg/D; 40 of 25127 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.055867 ns (at least 0), scan_in[3] to u_carrier.g_lane[0].imag_high[1]_reg/SCD
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/pclk: 0.73235 ns (at most 0.6), u_apb_regs.commit_clear_reg/CLK at 0.7491, mean 1.481
         fail slew/func/typ_1p20V_25C: 213.57 ps (at most 150), u_egress.queue_data[20]_reg/CLK; 6 of 12403 pins over
   OPEN  rtl          (the layout predates the RTL of e5335f7)

DRC took 2.4 hours, most of it in one deck of the kit (7,562 seconds). The run had
no ``--record``, so ``record`` had nothing to compare. The setup misses were the
egress admission path (fixed in the RTL of ``1d7069d``),
the decoder's mask select (fixed in ``e5335f7``), one hypothesis rotator path and an
APB read path driven by single-strength cells. The hold miss is a chain input, which
mode ``shift`` times with no input delay while the flow's constraints leave it free.
The ``pclk`` miss comes from ungated registers a gate and two levels ahead of the
gated ones, and the clock-pin slew from a leaf group that straddled an egress SRAM.
Each led to a change in ``c29acd2``.

The repair stage of ``c29acd2``, tried on this database, took setup from -0.617 to
+0.101 ns and hold from +0.023 to +0.080 ns at the nominal RC (12 buffers, 79 cells
resized, nine chain-input delay cells), and its routing then refused 22 wires that
the extraction in the same session had reduced (DRT-1010). With the extraction moved
to a session of its own (``0e96054``) the stage routed clean, with antenna repair, in
52 minutes at five threads.
