Tatoosh-TSA integration notes
=============================

Tatoosh-TSA is the time-slice acquisition front end of the receiver. It is delivered
to chip integration as a hard macro, and the chip places it twice, one instance per
tuner input. Each instance takes two symbols per cycle from its front end on the west
edge, delivers the selected frames to the demapper on the east edge and is controlled
over APB4 on the north edge. The block is one flat level on IHP SG13G2 with five SRAM
macros. The core runs on ``clk`` at 120 MHz and the APB on ``pclk`` at 50 MHz,
asynchronous to each other. Function, ports and registers are defined in the
Tatoosh-TSA specification and the Tatoosh-TSA interface specification.

These notes describe release 2.0, and every figure below names the run that gave it.
Run r47 built the routed database and the views of release 2.0 (``build/flow/views``)
with the flow of release 1.0 unchanged, from RTL in which frame sync and the
derotation's table index were revised. The layout was built by ``make gds THREADS=8``
from commit ``e2b23be``, whose flow inputs are those of ``335844d``. Then
``make signoff THREADS=8``, started from a clean clone of ``335844d`` with ``build``
linked to that build, wrote the views and ran the sign-off command with ``--record``
and the own checks. The sign-off command gave SIGNOFF PASS at ``tatoosh_tsa``, with
every check passed, DRC and LVS among them. Every own check passed. Three of them
(``check-fanout``, its self-test and ``check-miss-limit-unmended``) stopped in that run
on faults of their own scripts, and passed on the same build at commit ``8bad075``
once the scripts were mended. Figures at the fast corner are estimates, for the reason
given under Views. Releases 1.0 to 1.2 are superseded, and
they are described in the README, section Earlier releases.

Outline and pins
----------------

The die is 2475.84 x 1557.36 um with the long side east-west. The core is 2455.68 x
1534.68 um, inset by 10.08 um at the west and east edges and by 11.34 um at the south
and north edges (r47, floorplan report). Pin positions below are the pin centres,
measured from the die's southwest corner along the edge (y on the west and east edges,
x on the north and south edges), as read from the LEF of r47.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - span along the edge (um)
     - pitch (um)
   * - ``clk``, ``rst_n``
     - 2
     - west
     - Metal3
     - 28.56 to 29.40
     - 0.84
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tvalid``
     - 51
     - west
     - Metal3
     - 650.16 to 692.16
     - 0.84
   * - ``m_axis_*``, ``m_axis_tready`` included
     - 68
     - east
     - Metal3
     - 630.00 to 686.28
     - 0.84
   * - ``pclk``, ``presetn``, ``apb_*``, ``scan_in[8]``, ``scan_out[8]``
     - 89
     - north
     - Metal4
     - 1729.92 to 1814.40
     - 0.96
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - south
     - Metal4
     - 1246.08 to 1262.40
     - 0.96
   * - ``VDD``, ``VSS``
     - 33 straps each
     - across the die
     - TopMetal1
     - 22.58 to 2450.18
     - 75.6 per supply

Signal pins are 0.20 um wide and reach 0.72 um into the die, at a pitch of two
routing tracks of their layer. In the LEF of r47 every one of the 121 pins on the west
and east edges is on Metal3 and every one of the 107 pins on the north and south edges
on Metal4. The LEF check of r47 (``views_lef.txt``) found the size equal to the die,
230 pins for the 230 ports of the database, every signal pin with the layer and shape
that the database holds, and every interface on the edge and layer of the table.

The abstract obstructs Metal1 to TopMetal1 over the whole die, so chip routing may
cross the block only on TopMetal2, which the block leaves free. Place each instance
with its west edge facing its front end and its east edge facing the demapper. The
``clk`` pin sits near the southwest corner, so the divider beside the ADC interface
can reach it with a short wire.

Input capacitance in the slow late Liberty view of r47 is at most 0.0231 pF on a signal
pin (``apb_pwdata[14]``) and 0.020 pF on ``clk``, but 0.134 pF on ``pclk`` and 0.069 pF
on ``test_mode``.

Clocks and resets
-----------------

The clock figures of r47 are below. Insertion is the late arrival at the latest of all
14,282 ``clk`` sinks, SRAM clock pins included, measured from the ``clk`` pin by
``scripts/check_clock_tree.tcl`` (``make check-clock``) on the r47 database. At the
fast corner the same script was given the fast cell and SRAM Liberty in
``SLOW_CELL_LIB`` and ``SLOW_MACRO_LIBS`` and the typical or fast SPEF of the views.
The mean arrivals are midway between early and late, as the port budgets count them.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - slow corner
     - fast corner (estimate)
     - run and source
   * - insertion, nominal RC
     - 2.284
     - 1.261
     - r47, ``check_clock_tree.tcl`` on ``6_final.spef`` (slow) and
       ``tatoosh_tsa_typ.spef`` (fast)
   * - insertion, maximum or minimum RC
     - 2.391
     - 1.202
     - r47, ``check_clock_tree.tcl`` on ``6_final_slow.spef`` (slow) and
       ``tatoosh_tsa_fast.spef`` (fast)
   * - skew over all sinks, nominal RC
     - 0.429
     - 0.347
     - r47, as insertion at nominal RC
   * - skew over all sinks, maximum or minimum RC
     - 0.463
     - 0.323
     - r47, as insertion at maximum or minimum RC
   * - mean arrival over all 14,273 ``clk`` registers
     - 1.950
     - 0.897
     - r47 sign-off (``clock_arrival``)
   * - mean arrival at the 150 symbol input registers
     - 2.034
     - 0.970
     - r47, ``views_func.txt``
   * - mean arrival at the 76 registers behind ``m_axis_tready``
     - 1.927
     - 0.881
     - r47, ``views_func.txt``
   * - mean arrival at the 66 egress output registers
     - 1.926
     - 0.881
     - r47, ``views_func.txt``
   * - clock tree path of ``clk`` in the Liberty views, min to max
     - 1.717 to 2.221
     - 0.776 to 1.133
     - r47 views
   * - mean arrival over all 680 ``pclk`` registers
     - 1.527
     - 0.660
     - r47 sign-off (``clock_arrival``)
   * - mean arrival at the 417 APB input registers
     - 1.380
     - 0.590
     - r47, ``views_func.txt``
   * - mean arrival at the 34 APB output registers
     - 1.493
     - 0.647
     - r47, ``views_func.txt``
   * - clock tree path of ``pclk`` in the Liberty views, min to max
     - 1.038 to 1.573
     - 0.477 to 0.741
     - r47 views

The skew of r47 is within the specification's limit of 0.6 ns at both corners and
every RC measured, and ``make check-clock`` passes on the r47 database. At maximum RC
the earliest sinks (1.927 ns) are registers of ``u_correlator.pending_theta`` behind
the clock gate ``u_correlator.u_pending_gate`` (67 sinks), and the latest (2.391 ns)
are registers of ``u_header_collect.delay_data`` and ``u_hyp_rotator`` on the tree
branch ``clk_branch_0_0`` (1,479 sinks). The flow's final report of r47 shows the same
two extremes.

In mode ``func`` the port registers of each clock lie within 0.302 ns (``clk``) and
0.252 ns (``pclk``) of the clock's mean at the slow corner, against limits of 0.5 and
0.6 ns (r47 sign-off, ``clocks``). The ``clk`` figure is set by the symbol input
registers of ``u_input`` (``rotator_data_copy[10]`` at 2.252 ns). In mode ``shift``,
where the limit is 1.2 ns, the figures are 0.302 ns and 0.254 ns. The clock slew at the
register clock pins is at most 87.9 ps at the typical corner, against 150 ps (r47
sign-off, ``clocks``).

``clk`` is the ADC clock divided by eight. The budgets of the symbol input and of the
egress port count from the mean arrival of ``clk`` at the block's registers, 1.950 ns
after the ``clk`` pin at the slow corner and 0.897 ns at the fast corner (an estimate),
both from the r47 sign-off. The chip's divider must therefore clock the front end's
launch registers that much later than it clocks the block's ``clk`` pin, at every
corner. In the chip's clock tree the ``clk`` pin is a sink with its own insertion delay,
which the Liberty views carry as the clock tree path of ``clk``. A launch that comes
later than the block's registers uses up the block's setup slack on the symbol input
(1.500 ns at the slow corner, r47 sign-off, port report). A launch that comes earlier
uses up its hold slack (0.165 ns at the fast corner, r47 sign-off, port report, an
estimate) plus the front end's minimum clock-to-output, which the constraints take as
zero. The demapper's registers on ``m_axis`` must be clocked the same way. There the
setup slack at the slow corner is 1.108 ns on ``m_axis_tready`` and 2.454 ns on the
egress outputs (r47 sign-off, port report). The block's own insertion stays 0.309 ns
below the cap of 2.7 ns that matches the front end's launch registers (2.391 ns at
maximum RC, r47).

``pclk`` comes from the chip's APB clock at 50 MHz and needs no relation to ``clk``,
since every crossing is synchronized inside the block. Its budgets count from the mean
``pclk`` arrival (1.527 ns at the slow corner and 0.660 ns at the fast corner as an
estimate, r47 sign-off), so the APB master's registers must be clocked that much after
the ``pclk`` pin.

Both resets are low active, may be asserted at any time, alone or together, and are
released inside the block through a two-stage synchronizer on their own clock. In mode
``shift`` (``test_mode`` high) the synchronizers pass the reset pins straight to the
flip-flops. What each reset does alone is specified in the Tatoosh-TSA interface
specification, section Outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - Input beats are ignored, ``m_axis_tvalid`` is low and every waiting frame is
       lost. A frame that is leaving on ``m_axis`` ends without its TLAST beat, so the
       demapper must discard a frame that is open when ``rst_n`` is asserted. APB
       configuration reads and writes keep working, and status reads return
       ``apb_pslverr``. After the release the beats of the first two edges are ignored,
       and the core reloads its shadow configuration as described under Software.
   * - ``presetn``
     - ``pclk``
     - The core keeps running on its shadow configuration and keeps delivering frames.
       No commit starts or completes. After the release the first access waits until
       the staged registers are cleared (about 10 ``pclk`` cycles) and then reads reset
       values. A commit in flight at the assertion is loaded whole or not at all.

Constraints
-----------

The block is constrained in two modes, each in a file of its own:
``flow/constraints/tatoosh_tsa_func.sdc`` for mission mode and
``flow/constraints/tatoosh_tsa_shift.sdc`` for scan shift at 25 MHz. The views carry
both as ``tatoosh_tsa_func.sdc`` and ``tatoosh_tsa_shift.sdc`` (section Views). Every
input is driven by ``sg13g2_buf_4``, outputs are loaded with 15 fF, and the egress
outputs with 25 fF.

Both files load the egress interface with ``set_load 0.025 [get_ports m_axis_*]``, and
the pattern also matches the input ``m_axis_tready``. Release 2.0 keeps release 1.0's
constraints unchanged, so the load stays on that input. No cell inside the block sees
the load. It slows only the modelled driver of that input and the input buffer behind
the port. On release 1.1's layout (run r40, sign-off parasitics, the platform's
Liberty) the driver's net grew from 6.97 fF to 31.97 fF at the slow corner and the
port's transition from 0.038 ns to 0.073 ns. Against a copy of the constraints that
loads only the outputs, the load made them pessimistic for setup by 0.052 ns at the
slow corner and 0.019 ns at the fast corner, and optimistic for hold by 0.040 ns and
0.017 ns, in both modes (the fast-corner figures are estimates). These differences were not measured on r47, whose hold slack
on ``m_axis_tready`` at the fast corner is 0.179 ns (r47 sign-off, port report, an
estimate). The sign-off command judges ``load_ff`` on outputs only, and its timing and
power runs apply the load on ``m_axis_tready`` as written.

Port timing
-----------

The Liberty views count every arc from the block's clock pin and hold the insertion
delay of each clock as its clock tree path. They must be timed with propagated clocks,
because with an ideal clock the timer takes that insertion off every arc. They include
neither the 5% derates nor the clock uncertainty, which the chip's constraints add. An
input meets its budget when its setup plus the mean arrival is at most the period less
the uncertainty and the budget. An output meets its budget when its clock-to-output
less the mean arrival is at most the same amount. That amount is 4.783 ns for the
symbol input, 3.883 ns for ``m_axis_tready`` and the egress outputs, and 10.4 ns for
the APB. Because the minimum external delays are zero, an input meets hold when its
hold plus the hold uncertainty of 0.05 ns is at most the mean arrival, and an output
when its minimum clock-to-output exceeds the mean arrival by at least 0.05 ns.

The table gives the worst pin of each interface in the Liberty views of r47
(``views_liberty.txt``, late view for setup and clock-to-output, early view for
hold and minimum clock-to-output, without port loads) and the worst slack of the same
ports with derates, uncertainty, loads and the budgets, setup at the slow corner and
hold at the fast corner. The slacks come from the port report
(``make port-report``, ``scripts/port_report.tcl``), which times the ports of
each interface on the r47 sign-off run's layout, parasitics and effective constraints of
each corner, once with the Liberty that the flow and the views read (hand-off) and once
with the Liberty that sign-off reads. Its sign-off figures equal the sign-off's own
``slack`` items wherever those name a port, and the report fails when one differs by
more than 5 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - slow view (ns)
     - fast view, estimate (ns)
     - setup slack at slow, hand-off and sign-off (ns)
     - hold slack at fast (estimate), hand-off and sign-off (ns)
   * - ``s_axis`` inputs
     - 3.3 ns input delay
     - setup 1.074, hold 0.820
     - setup 0.232, hold 0.579
     - 1.447, 1.500
     - 0.127, 0.165
   * - ``m_axis_tready``
     - 4.2 ns input delay
     - setup 0.607, hold 1.142
     - setup 0.127, hold 0.591
     - 0.990, 1.108
     - 0.140, 0.179
   * - ``m_axis`` outputs
     - 4.2 ns output delay
     - clock-to-output 3.278, minimum 2.410
     - clock-to-output 1.344, minimum 1.074
     - 2.450, 2.454
     - 0.154, 0.157
   * - APB inputs
     - 9 ns input delay
     - setup 7.621, hold 0.080
     - setup 2.435, hold 0.153
     - 0.915, 1.047
     - 0.293, 0.325
   * - APB outputs
     - 9 ns output delay
     - clock-to-output 2.794, minimum 1.772
     - clock-to-output 1.108, minimum 0.777
     - 8.791, 8.798
     - 0.155, 0.156

The worst pins in the views of r47 are ``s_axis_tkeep[0]`` (setup) and
``s_axis_tdata[42]`` (hold), ``m_axis_tdata[7]`` (clock-to-output) and
``m_axis_tdata[2]`` (minimum), ``apb_paddr[5]`` (setup) and ``apb_pwdata[20]`` (hold),
and ``apb_prdata[0]`` (clock-to-output) and ``apb_prdata[4]`` (minimum), at both
corners. For example, the symbol input at the slow corner needs 1.074 ns of setup plus
the mean ``clk`` arrival of 1.950 ns, so 3.024 ns of the 4.783 ns, which leaves
1.759 ns before derates. The r47 port report finds 1.500 ns with them at sign-off.

The port report of r47 also gives, at the slow corner on the sign-off parasitics, a
worst internal setup slack of +0.1020 ns with the kit's Liberty, on
``u_header_collect.header_frequency[1]_reg`` to ``stream_phase[23]_reg``, and
+0.3435 ns with the platform's, on the read of ``u_replay.u_lane1_ram`` into
``u_replay.capture[41]_reg``. Its worst hold slack at the fast corner, an estimate, is
+0.0469 ns with the kit's Liberty and +0.0642 ns with the platform's, both on
``u_input.replay_data_copy[13]_reg`` to the data input of ``u_replay.u_lane0_ram``.
Chip timing with either Liberty revision therefore meets 120 MHz on the views of
release 2.0, which ``make views`` builds into ``build/flow/views``.

The views are characterised from the kit's cell Liberty (revision 0.1.4), which the flow
reads. The sign-off command reads the OpenROAD platform's copies of the same libraries
(revision 0.1.3), whose delays are lower. On the r47 views the worst internal setup
slack at the slow corner is 0.102 ns, from ``u_header_collect.header_frequency[1]_reg``
to ``stream_phase[23]_reg`` (``views_func.txt``), the same figure as the flow's final
report. Sign-off finds 0.343 ns at its worst setup endpoint at the slow corner (r47
sign-off, ``slack``), so the views' worst path has at least that much with the
platform's Liberty, and the views are the more pessimistic. The worst setup path from
or to a register of the header angle units has 0.258 ns with the kit's Liberty and
0.528 ns at sign-off (r47, port report, the lower of ``angle_units_from`` and
``angle_units_to``).

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal1 straps: 33 of each, 2.2 um wide, running
north-south over the core height, in pairs 4.0 um apart at a pair pitch of 75.6 um
(``flow/pdn.tcl``). Below them the grid ties the Metal1 rails of the rows straight up
to TopMetal1, and Metal5 straps cross the SRAMs' Metal4 supply pins. The chip grid
connects from above with horizontal TopMetal2 straps crossing every TopMetal1 strap,
with TopVia2 at each crossing. TopMetal2 is free over the whole block.

The block's static drop at r47 is 0.184% on ``VDD`` (2.20 mV) and 0.106% on ``VSS``
(1.27 mV), on the sustained workload's activity at the typical corner (158.6 mW, about
132 mA at 1.2 V), with ideal supplies on all 33 pin shapes of each rail (r47 sign-off,
``power`` and ``ir``). The drops of the block and the chip add, and the requirement of
2.5% a rail covers their sum. The specification allots the block 0.5% a rail, so the
chip's grid, from its supply pads to the block's TopMetal1 straps, may drop at most 2.0%
at each instance. With the block's measured drop at r47 the sum would stay within 2.5%
up to a chip drop of 2.31% on ``VDD`` and 2.39% on ``VSS``, but the allotment is what
the chip should design to.

Because the block's figure takes each strap as ideal over its length, the drop along
a strap between the chip's vias belongs to the chip's share. A TopMetal2 pitch that
ties every strap at many points keeps it small.

The workload power below is the sign-off's ``power`` figure, at the typical corner
(1.20 V, 25 C) with the typical SPEF, on the activity of the testbench's sustained
workload (``test=workload``, 132,983 ns, ``clk`` at 120 MHz and ``pclk`` at 50 MHz).
``make power-report`` recomputes it from a sign-off run's database, SPEF, activity and
Liberty, checks the total against the run's own figure and breaks it down
(``scripts/power_report.tcl``). A chip with two instances budgets twice the figure.
The SRAM figures rest on the kit's typical SRAM Liberty and are estimates.

Release 2.0 draws 158.618 mW on the workload (r47 sign-off, ``power``), so two
instances take 317.2 mW. Leakage is 0.027 mW at the typical corner. The tables below
are from ``make power-report`` on the r47 sign-off run, which recomputes the same total.
In the group table, a cell is in the clock network when one of its outputs carries
``clk`` or ``pclk``, and a cell's switching power is that of the net it drives, so the
clock nets are counted with the clock buffers. Inserted buffers are the buffers and
delay cells that the flow's repair, hold repair, port buffering and routed repair steps
added outside the clock network.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - r47, internal and switching (mW)
     - r47, total (mW)
   * - clock buffers and inverters
     - 2,861
     - 20.622 and 14.467
     - 35.092
   * - clock gates
     - 69
     - 0.077 and 0.011
     - 0.088
   * - flip-flops
     - 14,953
     - 66.234 and 5.213
     - 71.458
   * - combinational logic
     - 76,731
     - 6.879 and 11.395
     - 18.283
   * - inserted buffers and delay cells
     - 13,056
     - 1.202 and 3.078
     - 4.282
   * - SRAMs of the replay buffer, two
     - 2
     - 19.040 and 0.015
     - 19.055
   * - SRAMs of the egress, two
     - 2
     - 10.342 and 0.015
     - 10.358
   * - SRAM of the context store
     - 1
     - 0.001 and 0
     - 0.001
   * - fill, decap, tie and antenna cells
     - 145,751
     - 0 and 0
     - 0.001
   * - total
     - 253,426
     - 124.397 and 34.194
     - 158.618

A cell whose name begins with a unit's instance name belongs to that unit, and so do
the unit's SRAMs. Any other cell outside the clock network belongs to the unit of the
nearest named register, SRAM, clock gate or tie cell that its outputs reach.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - r47 (mW)
   * - clock network
     - 
     - 35.180
   * - ``u_header_collect``
     - 3,804
     - 27.785
   * - ``u_replay`` (19.06 mW in its SRAMs)
     - 70
     - 20.073
   * - ``u_carrier``
     - 1,438
     - 19.640
   * - ``u_correlator``
     - 1,607
     - 17.455
   * - ``u_egress`` (10.36 mW in its SRAMs)
     - 768
     - 15.429
   * - ``u_hyp_rotator``
     - 673
     - 6.382
   * - ``u_slice_decoder``
     - 2,698
     - 5.248
   * - ``u_loops``
     - 1,556
     - 5.079
   * - ``u_context``
     - 473
     - 2.272
   * - ``u_input``
     - 198
     - 1.842
   * - ``u_frame_sync``
     - 243
     - 1.224
   * - ``u_apb_regs``
     - 1,421
     - 0.915
   * - reset synchronizers and port-only logic
     - 4
     - 0.095

The cell types that draw most in r47 are ``sg13g2_sdfrbpq_1`` (14,906 flip-flops,
71.1 mW), the two-port SRAM (29.4 mW), and ``sg13g2_buf_8`` and ``sg13g2_buf_16``
(23.4 and 11.9 mW), almost all of them in the clock tree. The 69 clock gates
(``sg13g2_slgcp_1``) hold 4,970 of the 14,953 flip-flops (33.2%). A gated flip-flop
draws 1.43 uW on average and one on the free-running clock 6.45 uW. The slice
decoder's row gate holds 1,920 flip-flops and is enabled 13.2% of the time, the
correlator's two line gates hold 243 and 216 and are enabled 89.9% of the time, and the
APB block's mask and settings gates are enabled 0.0125% of the time. Of the 9,983
free-running flip-flops, 4,232 change their output in fewer than 1% of the clock cycles
and draw 19.75 mW. The report of ``make power-report`` lists every gate with its enable
duty.

Test
----

Every flip-flop is a scan flip-flop on one of nine chains, and no chain mixes clocks.
The eight ``clk`` chains have their ports on the south edge and the ``pclk`` chain on
the north edge.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops (r47)
     - ports
   * - 0 to 6
     - ``clk``
     - 1,784 each
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 7
     - ``clk``
     - 1,785
     - ``scan_in[7]`` to ``scan_out[7]``
   * - 8
     - ``pclk``
     - 680
     - ``scan_in[8]`` to ``scan_out[8]``

The lengths are those stitched by ``flow/scan_chains.tcl`` in r47 (``scan_chains.txt``),
14,953 flip-flops in all, which are every flip-flop of the r47 netlist (14,906
``sg13g2_sdfrbpq_1`` and 47 ``sg13g2_sdfrbpq_2``). ``scripts/check_scan_shift.py``
(``make check-scan``) traced the same lengths in the r47 netlist and shifted 15,529
bits through the nine chains intact at 25 MHz.

To shift, drive ``test_mode`` and ``scan_en`` high, hold ``rst_n`` and ``presetn`` high,
and run ``clk`` and ``pclk`` at 25 MHz (40 ns). ``test_mode`` makes the two reset
synchronizers pass the reset pins straight to the flip-flops, so the resets must stay
inactive while the chains shift. ``scan_en`` selects the scan input of every
flip-flop, enables the 69 clock gates (``sg13g2_slgcp_1``, r47) through their test
enable and holds the memory enables of every SRAM off. The ``shift`` constraints allow
10 ns of input and output delay on the chain ports against the mean arrival of each
chain's clock. In mode ``func`` both ``test_mode`` and ``scan_en`` must be low.

The SRAMs' BIST ports are tied inactive inside the wrappers
(``rtl/tsa_sram_1p_256x64.sv`` and ``rtl/tsa_sram_2p_512x32.sv``), with every BIST
enable, clock, address, data and mask input at 0. No memory test reaches the block's
pins, and the SRAM arrays are not on the chains.

Software
--------

Configuration registers are staged on ``pclk`` and reach the core only through
``COMMIT``, which loads every shadow register in one ``clk`` cycle (Tatoosh-TSA
interface specification, sections Registers and Commit and reload). A write to a
configuration register or to ``COMMIT`` while a commit or reload is in flight waits
with ``apb_pready`` low, and ``COMMIT`` bit 0 reads 1 until the load. Writing bit 1 with
bit 0 clears the sticky overflow at that load.

After both resets, wait for the first access to complete, write the configuration
(``SOF_THRESHOLD``, ``HYP_STEP``, ``SYNC_CTRL``, ``LOOP_KP``, ``LOOP_KF``, ``LOOP_KA``,
``GAIN_INIT``, ``TARGET``, ``LOCK_SHIFT``, ``MASK0`` to ``MASK7``) and then write
``COMMIT`` bit 0. A commit written while the core is still in reset completes at once,
and its values load when ``rst_n`` ends.

After ``rst_n`` alone, the core reloads the staged values as it leaves reset if no
staged register was written since the last commit. Otherwise, and also after a staged
write in the first ``pclk`` cycles after the release, it waits for the next commit,
and ``COMMIT`` bit 2 reads 1 until software writes ``COMMIT``. No frame is selected
before the reload.

After ``presetn`` alone, the core keeps its shadow configuration while the staged
registers read their reset values. Software must write the whole configuration again
before its next commit, because a commit loads every shadow register from the staged
set. A later ``rst_n`` alone reloads these reset values if no staged register was
written in between, and so does a ``presetn`` that meets the reload after ``rst_n``.
``MASK`` is then 0, so no frame is selected until software writes the configuration
and commits (Tatoosh-TSA interface specification, section Commit and reload).

Each setting takes effect at the boundary given in the Tatoosh-TSA specification,
section Configuration and resets, so that a change never splits a frame.

Views
-----

``make views`` builds every view from the final database into ``VIEW_DIR``
(``build/flow/views``) and then reads each one back. A read-back writes its report into
``build/flow/reports`` only when it passes, so a failed check is run again by the next
``make views``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read back by
   * - ``tatoosh_tsa.gds``
     - layout, a copy of the flow's final GDS
     - KLayout, which finds one top cell ``tatoosh_tsa`` with the extent of the LEF
       size (``views_gds.txt``)
   * - ``tatoosh_tsa.lef``
     - abstract with outline, pins and obstructions
     - compared with the database (``views_lef.txt``)
   * - ``tatoosh_tsa.v``
     - final netlist
     - linked with the slow and fast SPEF and the ``func`` SDC (``views_func.txt``)
   * - ``tatoosh_tsa_pg.v``
     - final netlist with ``VDD`` and ``VSS``
     - linked with the slow and fast SPEF and the ``shift`` SDC (``views_shift.txt``)
   * - ``tatoosh_tsa_typ.spef``, ``tatoosh_tsa_slow.spef``, ``tatoosh_tsa_fast.spef``
     - parasitics at nominal, maximum and minimum RC
     - annotated on every loaded net, scale checked on one net (``views_func.txt``)
   * - ``tatoosh_tsa_func.sdc``, ``tatoosh_tsa_shift.sdc``
     - constraints of each mode
     - read on the netlists above
   * - ``tatoosh_tsa_slow.lib``, ``tatoosh_tsa_fast.lib``
     - late timing models of mode ``func``, for maximum analysis
     - linked with the LEF in a wrapper with the early views, one arc of each interface
       reported (``views_liberty.txt``), and timed against the netlist and SPEF
       (``make check-views``)
   * - ``tatoosh_tsa_slow_early.lib``, ``tatoosh_tsa_fast_early.lib``
     - early timing models of mode ``func``, for minimum analysis
     - as the late models

The parasitics come from one extraction with the kit's OpenRCX rules, after the cut
resistances are set as sign-off sets them (``Cont`` 22.0 ohm, ``Via1`` to ``Via4``
20.0 ohm, ``TopVia1`` 4.0 ohm, ``TopVia2`` 2.2 ohm). That extraction is the typical
SPEF. The slow and fast SPEF hold the same values under a ``*C_UNIT`` of 1.12 PF and
0.88 PF, which is how sign-off takes the capacitance at maximum and minimum RC. For
r47 the three files match those of the sign-off run apart from their date line.

Each corner has two Liberty views. The late view holds the setup checks and the latest
clock-to-output of every port, and the early view holds the hold checks and the earliest
clock-to-output. One arc cannot carry both, because early paths in the block take the
low end of each cell pin's capacitance range and late paths the high end. The chip reads
both views of a corner, the late one for maximum and the early one for minimum analysis,
for example ``read_liberty -corner slow -max tatoosh_tsa_slow.lib`` and
``read_liberty -corner slow -min tatoosh_tsa_slow_early.lib`` in OpenSTA. The views must
be timed with propagated clocks (section Port timing).

Each view is written by ``write_timing_model`` in an OpenROAD session of its own, from
the final database, that corner's cell and SRAM Liberty and that corner's SPEF, under
the ``func`` constraints without their port driving cells and loads, so that the chip's
own drivers and loads count once. The early view is written from a copy of the kit's
cell Liberty with every pin at the low end of its capacitance range, made in the build
folder, and it takes its timing checks from the late view, since hold is measured
against the late capture clock. The slow views are at 1.08 V and 125 C with maximum RC.
The fast views are at 1.32 V with minimum RC, with the standard cells at -40 C and the
SRAMs at -55 C, because the kit's fast SRAM Liberty exists only at -55 C. Sign-off at
the fast corner reads the same SRAM Liberty. Every fast-corner figure in these notes
rests on that mixed set and is marked as an estimate.

``make check-views`` times every port interface at both corners twice. On the flat side
``tatoosh_tsa.v`` is linked with the kit's cell and SRAM Liberty of the corner and that
corner's SPEF. On the model side the corner's late and early views are instantiated
alone in a wrapper with the block's port names. Both sides read the ``func`` SDC of the
views with the port delays moved from their register clock pin to the clock port, with
0.025 pF on ``m_axis`` and 0.015 pF on the APB outputs, and without derates and driving
cells, because ``write_timing_model`` leaves the derates out of the models and the
models' input checks are figures for a step at the port. Clocks are propagated on both
sides. The slacks are figures for comparison and not sign-off slacks, and the input
hold slacks are negative because the input delays count from the clock port. Flat and
model must agree within 0.020 ns on the worst setup and the worst hold slack of each
interface. The resets, the scan ports, ``scan_en`` and ``test_mode`` are not compared,
because mode ``func`` only bounds them by a maximum delay without clock latency or holds
them constant. ``make check-views-selftest`` reads the fast views as the slow ones and
the late views for hold as well, and the check must fail on both.

On the views of r47 every interface agrees within 0.001 ns at both corners, and the
check passes. The self-test fails the check on 10 of 10 rows with the corners swapped
and on 4 of 10 with the late views read for hold.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup flat (ns)
     - setup model (ns)
     - hold flat (ns)
     - hold model (ns)
   * - symbol input
     - slow
     - 3.709
     - 3.709
     - -0.870
     - -0.870
   * - symbol input
     - fast
     - 4.551
     - 4.551
     - -0.629
     - -0.629
   * - ``m_axis_tready``
     - slow
     - 3.276
     - 3.276
     - -1.192
     - -1.192
   * - ``m_axis_tready``
     - fast
     - 3.756
     - 3.756
     - -0.641
     - -0.641
   * - egress output
     - slow
     - 0.605
     - 0.605
     - 2.361
     - 2.360
   * - egress output
     - fast
     - 2.539
     - 2.539
     - 1.024
     - 1.024
   * - APB input
     - slow
     - 2.779
     - 2.779
     - -0.130
     - -0.130
   * - APB input
     - fast
     - 7.965
     - 7.965
     - -0.203
     - -0.203
   * - APB output
     - slow
     - 7.606
     - 7.606
     - 1.722
     - 1.722
   * - APB output
     - fast
     - 9.292
     - 9.292
     - 0.727
     - 0.727

The SDC files are written by ``write_sdc`` after the flow's constraints are read on the
final database with the slow and fast SPEF. The port delays therefore refer to fixed
register clock pins (``u_carrier.g_lane[0].real_high[2]_reg/CLK`` for ``clk`` and
``u_apb_regs.g_staged[15].g_lane[2].g_used.g_bit[18].g_flop.stored_reg/CLK`` for
``pclk`` at r47), chosen nearest the mean clock arrival at both corners. A last line
sets on-chip-variation analysis, which ``write_sdc`` leaves out and which the 5% early
and late derates need.

Limits of the views
-------------------

The views leave out the following.

- The Liberty views cover mode ``func`` at the slow and fast corners only, with no arcs
  of mode ``shift`` and no typical corner.
- ``write_timing_model`` writes no power data and no slew or capacitance limits on the
  pins.
- The Liberty views list ``VDD`` and ``VSS`` as inputs without arcs rather than as
  supply pins.
- The crossings between ``clk`` and ``pclk`` are synchronized inside the block and do
  not appear in the models.
- The models' input checks are figures for a step at the port and do not follow the
  transition of a chip-level driver. With ``sg13g2_buf_4`` on every input of both sides,
  the APB inputs of release 1.2's views (run r45) at the slow corner differed from the
  flat netlist by up to 0.046 ns in setup and 0.052 ns in hold, mostly through the
  input capacitance of ``pclk``, and ``m_axis_tready`` by 0.019 ns and 0.028 ns. This
  was not measured on r47. Inputs with tight budgets should be checked flat at chip
  level.

Both netlists hold every instance of the layout, filler and antenna cells included
(253,426 at r47). The netlist with supply pins links with warnings (STA-0201) that the
supply pins of filler and antenna cells are not found, and the timer ignores those
pins. In r47 the first 1,000 warnings, which are all that the tool prints, name only
such cells.

The sign-off run of r47 ran with ``--record``, which the command does not combine with
``--release``, so the release bars need a run of their own on the same build
(``make release``). That run leaves out the kit's extra DRC rules, as the command does
for a release of over 10,000 cells, and the recording run of r47 passed them (862
rules, 0 violations).

The following was not run on r47.

- No constraints exist for scan capture, so its timing was not checked.
- The IR drop of the chip's grid with two instances was not analysed.
