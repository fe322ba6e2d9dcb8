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

Every figure below names the run that gave it. Run r33 built the routed database and
the views that these figures describe, with the header collector's CORDIC step
redesigned. It was started as ``make signoff THREADS=8 SIGNOFF_RELEASE=--release`` from
a clean clone of commit ``bee166f``, with ``build`` linked to an empty folder. The build
stopped twice and was continued in place after flow fixes at ``46ba97e``, and no flow
input changed after that commit. The stages from the routed repair on ran from a clean
clone at ``80224a7``, which differs from ``46ba97e`` only in documents and own check
scripts that no stage reads. The sign-off command refuses ``--record`` and
``--release`` in one run, so sign-off ran on the same build with make's own command
line and ``--record`` at commit ``fca5312``, which only emptied ``signoff/pending``.
It gave SIGNOFF PASS at ``tatoosh_tsa``, with every check passed, DRC and LVS among
them, and every own script passed. The release run with ``--release``
(``make release``) followed as run r37 at commit ``10cfcad``, after r33's build folder
was lost with its machine: it rebuilt that build from the same flow inputs at the same
thread count, with r33's stage figures and byte-identical layout pictures, and gave
SIGNOFF PASS with the release bars. The views handed off are r37's, built from it by the same scripts as r33's. Figures
at the fast corner are estimates, for the reason given under Views. Earlier editions of
these notes gave r32's figures. Release 1.1 (run r40, a timing ECO) and release 1.2 (run r45, a
power ECO) are changes to that database, and the figures that are theirs name their
run. The newest views are release 1.2's (``build/eco_1_2/views``), whose power goal is open. Run r46, one
``make signoff`` from a clean clone of ``8b05e0f``, rebuilt all three releases with
byte-identical netlists and the same recorded figures, and every own script passed on
each, so the figures here hold for that build too.

Outline and pins
----------------

The die is 2475.84 x 1557.36 um with the long side east-west. The core is 2455.68 x
1534.68 um, inset by 10.08 um at the west and east edges and by 11.34 um at the south
and north edges (r33, floorplan report). Pin positions below are the pin centres,
measured from the die's southwest corner along the edge (y on the west and east edges,
x on the north and south edges), as read from the LEF of r33.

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
routing tracks of their layer. In the LEF of r33 every one of the 121 pins on the west
and east edges is on Metal3 and every one of the 107 pins on the north and south edges
on Metal4. The LEF check of r33 (``views_lef.txt``) found the size equal to the die,
230 pins for the 230 ports of the database, every signal pin with the layer and shape
that the database holds, and every interface on the edge and layer of the table.

The abstract obstructs Metal1 to TopMetal1 over the whole die, so chip routing may
cross the block only on TopMetal2, which the block leaves free. Place each instance
with its west edge facing its front end and its east edge facing the demapper. The
``clk`` pin sits near the southwest corner, so the divider beside the ADC interface
can reach it with a short wire.

Input capacitance in the slow Liberty view of r33 is at most 0.0322 pF on a signal pin
(``s_axis_tdata[19]``) and 0.020 pF on ``clk``, but 0.122 pF on ``pclk`` and 0.125 pF on
``test_mode``.

Clocks and resets
-----------------

The clock figures of r33 are below. Insertion is the late arrival at the latest of all
14,135 ``clk`` sinks, SRAM clock pins included, measured from the ``clk`` pin by
``scripts/check_clock_tree.tcl`` (``make check-clock``) on the r33 database. At the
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
     - 2.110
     - 1.108
     - r33, ``check_clock_tree.tcl`` on ``6_final.spef`` (slow) and
       ``tatoosh_tsa_typ.spef`` (fast)
   * - insertion, maximum or minimum RC
     - 2.206
     - 1.052
     - r33, ``check_clock_tree.tcl`` on ``6_final_slow.spef`` (slow) and
       ``tatoosh_tsa_fast.spef`` (fast)
   * - skew over all sinks, nominal RC
     - 0.362
     - 0.227
     - r33, as insertion at nominal RC
   * - skew over all sinks, maximum or minimum RC
     - 0.383
     - 0.206
     - r33, as insertion at maximum or minimum RC
   * - mean arrival over all 14,126 ``clk`` registers
     - 1.917
     - 0.893
     - r33 sign-off (``clock_arrival``)
   * - mean arrival at the 150 symbol input registers
     - 1.978
     - 0.945
     - r33, ``views_func.txt``
   * - mean arrival at the 76 registers behind ``m_axis_tready``
     - 1.835
     - 0.858
     - r33, ``views_func.txt``
   * - mean arrival at the 66 egress output registers
     - 1.835
     - 0.857
     - r33, ``views_func.txt``
   * - clock tree path of ``clk`` in the Liberty views, min to max
     - 1.632 to 2.046
     - 0.750 to 0.988
     - r33 views
   * - mean arrival over all 680 ``pclk`` registers
     - 1.513
     - 0.656
     - r33 sign-off (``clock_arrival``)
   * - mean arrival at the 417 APB input registers
     - 1.382
     - 0.594
     - r33, ``views_func.txt``
   * - mean arrival at the 34 APB output registers
     - 1.494
     - 0.641
     - r33, ``views_func.txt``
   * - clock tree path of ``pclk`` in the Liberty views, min to max
     - 1.051 to 1.545
     - 0.485 to 0.722
     - r33 views

The skew of r33 is within the specification's limit of 0.6 ns at both corners and
every RC measured, and ``make check-clock`` passes on the r33 database. At maximum RC
the earliest sinks (1.823 ns) are the registers of ``u_header_collect.sof_symbol`` on
the tree branch ``clk_branch_2_1`` (1,374 sinks), and the latest (2.206 ns) are
registers of ``u_header_collect.stream_phase`` on ``clk_branch_1_1`` (1,435 sinks). The
flow's final report of r33 shows the same two extremes on these branches.

In mode ``func`` the port registers of each clock lie within 0.126 ns (``clk``) and
0.238 ns (``pclk``) of the clock's mean at the slow corner, against limits of 0.5 and
0.6 ns (r33 sign-off, ``clocks``). In mode ``shift``, where the limit is 1.2 ns, the
figures are 0.126 ns and 0.238 ns. The clock slew at the register clock pins is at most
76.2 ps at the typical corner, against 150 ps (r33 sign-off, ``clocks``).

``clk`` is the ADC clock divided by eight. The budgets of the symbol input and of the
egress port count from the mean arrival of ``clk`` at the block's registers, 1.917 ns
after the ``clk`` pin at the slow corner and 0.893 ns at the fast corner (an estimate),
both from the r33 sign-off. The chip's divider must therefore clock the front end's
launch registers that much later than it clocks the block's ``clk`` pin, at every
corner. In the chip's clock tree the ``clk`` pin is a sink with its own insertion delay,
which the Liberty views carry as the clock tree path of ``clk``. A launch that comes
later than the block's registers uses up the block's setup slack on the symbol input
(1.842 ns at the slow corner, r33 sign-off, port report). A launch that comes earlier
uses up its hold slack (0.172 ns at the fast corner, r33 sign-off, port report, an
estimate) plus the front end's minimum clock-to-output, which the constraints take as
zero. The demapper's registers on ``m_axis`` must be clocked the same way. There the
setup slack at the slow corner is 1.096 ns on ``m_axis_tready`` and 2.587 ns on the
egress outputs (r33 sign-off, port report). The block's own insertion stays 0.494 ns
below the cap of 2.7 ns that matches the front end's launch registers (2.206 ns at
maximum RC, r33).

``pclk`` comes from the chip's APB clock at 50 MHz and needs no relation to ``clk``,
since every crossing is synchronized inside the block. Its budgets count from the mean
``pclk`` arrival (1.513 ns at the slow corner and 0.656 ns at the fast corner as an
estimate, r33 sign-off), so the APB master's registers must be clocked that much after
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
the pattern also matches the input ``m_axis_tready``. The files are frozen as release
1.0's inputs, so the load stays in every ECO release, and the next base-layer
revision will load only the 67 egress outputs. No cell inside the block sees the load.
It slows only the modelled driver of that input, whose net grows from 6.97 fF to
31.97 fF at the slow corner, and with it the port's transition (0.073 ns instead of
0.038 ns) and the input buffer behind the port. The table gives the worst slack of the
paths from ``m_axis_tready`` on release 1.1's layout and sign-off parasitics (r40, the
platform's Liberty), with the frozen constraints and with a copy that loads only the
outputs. The load makes the constraints pessimistic for setup by 0.052 ns at the slow
corner and 0.019 ns at the fast corner, and optimistic for hold by 0.040 ns and
0.017 ns. Mode ``shift`` shows the same differences. Without the load, hold still has
0.613 ns at the slow corner and 0.186 ns at the fast corner, so no result changes. The
sign-off command judges ``load_ff`` on outputs only, and its timing and power runs apply
the load on ``m_axis_tready`` as written.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack, frozen and outputs only (ns)
     - hold slack, frozen and outputs only (ns)
   * - slow
     - 1.096, 1.148
     - 0.654, 0.613
   * - fast (estimate)
     - 2.802, 2.821
     - 0.203, 0.186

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

The table gives the worst pin of each interface in the Liberty views of release 1.2
(run r45, ``views_liberty.txt``, late view for setup and clock-to-output, early view for
hold and minimum clock-to-output, without port loads) and the worst slack of the same
ports with derates, uncertainty, loads and the budgets, setup at the slow corner and
hold at the fast corner. The slacks come from the port report
(``make power-eco-port-report``, ``scripts/port_report.tcl``), which times the ports of
each interface on the r45 sign-off run's layout, parasitics and effective constraints of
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
     - setup 0.329, hold 0.869
     - setup -0.155, hold 0.577
     - 2.254, 2.336
     - 0.136, 0.180
   * - ``m_axis_tready``
     - 4.2 ns input delay
     - setup 0.714, hold 1.047
     - setup 0.156, hold 0.570
     - 0.913, 1.038
     - 0.158, 0.203
   * - ``m_axis`` outputs
     - 4.2 ns output delay
     - clock-to-output 3.114, minimum 2.331
     - clock-to-output 1.293, minimum 1.054
     - 2.589, 2.590
     - 0.140, 0.140
   * - APB inputs
     - 9 ns input delay
     - setup 7.809, hold 0.246
     - setup 2.503, hold 0.230
     - 0.693, 0.847
     - 0.215, 0.247
   * - APB outputs
     - 9 ns output delay
     - clock-to-output 2.216, minimum 1.753
     - clock-to-output 0.956, minimum 0.769
     - 9.421, 9.420
     - 0.135, 0.139

The worst pins in release 1.2's views are ``s_axis_tdata[18]`` (setup) and
``s_axis_tdata[41]`` (hold, slow) or ``s_axis_tdata[11]`` (hold, fast),
``m_axis_tdata[11]`` (clock-to-output) and ``m_axis_tdata[14]`` (minimum),
``apb_paddr[4]`` (setup) and ``apb_penable`` (hold), and ``apb_pready``
(clock-to-output) and ``apb_prdata[0]`` (minimum). For example, the symbol input at the
slow corner needs 0.329 ns of setup plus the mean ``clk`` arrival of 1.917 ns, so 2.246
ns of the 4.783 ns, which leaves 2.537 ns before derates. The r45 port report finds
2.336 ns with them at sign-off. The symbol inputs gained 0.49 ns of setup over release
1.1 because the ECO shortened the hold delay cells on their paths, and their hold at the
fast corner still has 0.180 ns. The views of r33 gave 0.798 ns of setup on the symbol
inputs and, with the port loads inside, 3.239 ns of clock-to-output on ``m_axis``.

Release 1.1 (run r40) changes only six cells of the slice decoder, so its views give
the same port figures as the table above (``views_liberty.txt`` of r40 equals r33's, and
so does its LEF). Its port report (``make timing-eco-port-report``) gives, at the slow
corner on r40's sign-off parasitics, a worst register-to-register setup slack of
+0.0691 ns with the kit's Liberty and +0.2983 ns with the platform's, both on
``u_slice_decoder.level_magnitude[0][17]_reg`` to ``row_best_negative[0]_reg``, and a
worst hold slack at the fast corner of +0.0524 ns with the kit's Liberty (an estimate)
and +0.0750 ns with the platform's. On release 1.0 the hand-off set gives -0.0352 ns, and the sign-off
command +0.205 ns. The interface slacks of the table are unchanged within 5 ps. Chip
timing with either Liberty revision therefore meets 120 MHz on release 1.1's views,
which ``make timing-eco`` builds into ``build/eco_1_1/views``.

Release 1.2 (run r45) gives, at the slow corner on r45's sign-off parasitics, a worst
setup slack of +0.0672 ns with the kit's Liberty and +0.2966 ns with the platform's, on
the same slice decoder path, and a worst hold slack at the fast corner of +0.0464 ns
with the kit's Liberty (an estimate, on the scan path to
``u_apb_regs.status_copy[121]_reg/SCD``) and +0.0706 ns with the platform's. Its views
are built by ``make power-eco`` into ``build/eco_1_2/views``.

The views are characterised from the kit's cell Liberty (revision 0.1.4), which the flow
reads. The sign-off command reads the OpenROAD platform's copies of the same libraries
(revision 0.1.3), whose delays are lower. On the r33 views the worst internal setup
slack at the slow corner is -0.035 ns, from
``u_slice_decoder.level_magnitude[0][31]_reg`` to ``row_best_magnitude[0][6]_reg``
(``views_func.txt``), the same figure as the flow's final report. Sign-off finds 0.205
ns at its worst setup endpoint at the slow corner (r33 sign-off, ``slack``), and the
views' worst path has 0.222 ns with the platform's Liberty, so the views are the more
pessimistic. From the launching clock pin to ``row_best_magnitude[0][6]_reg/D`` that
path takes 7.817 ns with the kit's Liberty and 7.582 ns with the platform's, 3.0% less
(r33, timing reports of the path on the sign-off run's layout, parasitics and
constraints at the slow corner, once with each Liberty). The worst setup path from or to
a register of the header angle units has 0.221 ns with the kit's Liberty and 0.511 ns at
sign-off (r33, port report, the lower of ``angle_units_from`` and ``angle_units_to``).

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal1 straps: 33 of each, 2.2 um wide, running
north-south over the core height, in pairs 4.0 um apart at a pair pitch of 75.6 um
(``flow/pdn.tcl``). Below them the grid ties the Metal1 rails of the rows straight up
to TopMetal1, and Metal5 straps cross the SRAMs' Metal4 supply pins. The chip grid
connects from above with horizontal TopMetal2 straps crossing every TopMetal1 strap,
with TopVia2 at each crossing. TopMetal2 is free over the whole block.

The block's static drop at r33 is 0.152% on ``VDD`` (1.82 mV) and 0.136% on ``VSS``
(1.63 mV), on the sustained workload's activity at the typical corner (156.7 mW, about
131 mA at 1.2 V), with ideal supplies on all 33 pin shapes of each rail (r33 sign-off,
``power`` and ``ir``). The drops of the block and the chip add, and the requirement of
2.5% a rail covers their sum. The specification allots the block 0.5% a rail, so the
chip's grid, from its supply pads to the block's TopMetal1 straps, may drop at most 2.0%
at each instance. With the block's measured drop at r33 the sum would stay within 2.5%
up to a chip drop of 2.35% on ``VDD`` and 2.36% on ``VSS``, but the allotment is what
the chip should design to.

Because the block's figure takes each strap as ideal over its length, the drop along
a strap between the chip's vias belongs to the chip's share. A TopMetal2 pitch that
ties every strap at many points keeps it small.

The workload power below is the sign-off's ``power`` figure, at the typical corner
(1.20 V, 25 C) with the typical SPEF, on the activity of the testbench's sustained
workload (``test=workload``, 132,983 ns, ``clk`` at 120 MHz and ``pclk`` at 50 MHz).
``make power-report`` recomputes it from a sign-off run's database, SPEF, activity and
Liberty, checks the total against the run's own figure and breaks it down
(``scripts/power_report.tcl``, run records r41 and r45). A chip with two instances
budgets twice the figure of the release it takes. The SRAM figures rest on the kit's
typical SRAM Liberty and are estimates.

Release 1.1 draws 156.657 mW on the workload (r40, the same as release 1.0) and release
1.2 draws 156.335 mW (r45), so two instances take 313.3 mW and 312.7 mW. Leakage is
0.026 mW at the typical corner. In the group table, a cell is in the clock network when
one of its outputs carries ``clk`` or ``pclk``, and a cell's switching power is that of
the net it drives, so the clock nets are counted with the clock buffers. Inserted
buffers are the buffers and delay cells that repair, hold repair, port buffering and the
ECOs added outside the clock network.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - release 1.1, internal and switching (mW)
     - release 1.1, total (mW)
     - release 1.2, total (mW)
   * - clock buffers and inverters
     - 2,811
     - 20.048 and 14.286
     - 34.337
     - 34.336
   * - clock gates
     - 69
     - 0.077 and 0.011
     - 0.088
     - 0.088
   * - flip-flops
     - 14,806
     - 65.208 and 5.059
     - 70.278
     - 70.264
   * - combinational logic
     - 77,107
     - 6.847 and 11.444
     - 18.300
     - 18.221
   * - inserted buffers and delay cells
     - 12,939
     - 1.091 and 3.147
     - 4.240
     - 4.016
   * - SRAMs of the replay buffer, two
     - 2
     - 19.040 and 0.017
     - 19.058
     - 19.056
   * - SRAMs of the egress, two
     - 2
     - 10.342 and 0.012
     - 10.355
     - 10.353
   * - SRAM of the context store
     - 1
     - 0.001 and 0
     - 0.001
     - 0.001
   * - total
     - 
     - 122.653 and 33.977
     - 156.657
     - 156.335

A cell whose name begins with a unit's instance name belongs to that unit, and so do
the unit's SRAMs. Any other cell outside the clock network belongs to the unit of the
nearest named register, SRAM or clock gate that its outputs reach.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - clock network
     - 
     - 34.425
     - 34.424
   * - ``u_header_collect``
     - 3,804
     - 27.719
     - 27.700
   * - ``u_replay`` (19.06 mW in its SRAMs)
     - 70
     - 20.038
     - 19.965
   * - ``u_carrier``
     - 1,438
     - 19.662
     - 19.575
   * - ``u_correlator``
     - 1,607
     - 17.404
     - 17.360
   * - ``u_egress`` (10.35 mW in its SRAMs)
     - 768
     - 15.446
     - 15.400
   * - ``u_hyp_rotator``
     - 673
     - 6.434
     - 6.429
   * - ``u_slice_decoder``
     - 2,698
     - 5.293
     - 5.273
   * - ``u_loops``
     - 1,410
     - 3.887
     - 3.873
   * - ``u_context``
     - 473
     - 2.265
     - 2.265
   * - ``u_input``
     - 198
     - 1.832
     - 1.820
   * - ``u_frame_sync``
     - 242
     - 1.249
     - 1.249
   * - ``u_apb_regs``
     - 1,421
     - 0.922
     - 0.922
   * - reset synchronizers and port-only logic
     - 4
     - 0.081
     - 0.081

The cell types that draw most are the same in both releases: ``sg13g2_sdfrbpq_1``
(14,770 flip-flops, 70.0 mW), the two-port SRAM (29.4 mW), and ``sg13g2_buf_8`` and
``sg13g2_buf_16`` (22.8 and 11.7 mW), almost all of them in the clock tree. The 69
clock gates (``sg13g2_slgcp_1``) hold 4,970 of the 14,806 flip-flops (33.6%). A gated
flip-flop draws 1.43 uW on average and one on the free-running clock 6.42 uW. The
slice decoder's row gate holds 1,920 flip-flops and is enabled 13.2% of the time, the
correlator's two line gates hold 243 and 216 and are enabled 89.9% of the time, and the
APB block's mask and settings gates are enabled 0.0125% of the time. Of the 9,836
free-running flip-flops, 4,229 change their output in fewer than 1% of the clock cycles
and draw 19.74 mW. ``runs/r41_power_report.txt`` lists every gate with its enable duty.
Release 1.2 leaves the clock gating figures as they are, within 0.02 mW.

Test
----

Every flip-flop is a scan flip-flop on one of nine chains, and no chain mixes clocks.
The eight ``clk`` chains have their ports on the south edge and the ``pclk`` chain on
the north edge.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops (r33)
     - ports
   * - 0 and 4
     - ``clk``
     - 1,765 each
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 1, 2, 3, 5, 6 and 7
     - ``clk``
     - 1,766 each
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 8
     - ``pclk``
     - 680
     - ``scan_in[8]`` to ``scan_out[8]``

The lengths are those stitched by ``flow/scan_chains.tcl`` in r33 (``scan_chains.txt``),
14,806 flip-flops in all, which are every flip-flop of the r33 netlist (14,770
``sg13g2_sdfrbpq_1`` and 36 ``sg13g2_sdfrbpq_2``). ``scripts/check_scan_shift.py``
(``make check-scan``) traced the same lengths in the r33 netlist and shifted 15,382
bits through the nine chains intact at 25 MHz.

To shift, drive ``test_mode`` and ``scan_en`` high, hold ``rst_n`` and ``presetn`` high,
and run ``clk`` and ``pclk`` at 25 MHz (40 ns). ``test_mode`` makes the two reset
synchronizers pass the reset pins straight to the flip-flops, so the resets must stay
inactive while the chains shift. ``scan_en`` selects the scan input of every
flip-flop, enables the 69 clock gates (``sg13g2_slgcp_1``, r33) through their test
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
r33 the three files match those of the sign-off run apart from their date line.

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

Views built before this change (releases 1.0 and 1.1 as first handed off) had one view
a corner, written with the constraints' port loads in place. Their clock-to-output arcs
then held the port load, which a chip's load would count a second time (0.121 ns on
``m_axis`` and 0.072 ns on APB at the slow corner), and their hold at the outputs was
optimistic by up to 0.050 ns. ``make views`` and ``make timing-eco`` now build every
release's views with the corrected rules.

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

On release 1.2's views (run r45, ``make power-eco-signoff``) every interface agrees
within 0.001 ns at both corners, and the check passes. The self-test fails the check
on 10 of 10 rows with the corners swapped and on 4 of 10 with the late views read for
hold. Views rebuilt by the same rules from release 1.0's and release 1.1's databases, in
folders of their own at commit ``beddb6f``, pass as well, and the first views of both
releases fail it by up to 0.148 ns at the outputs.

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
     - 4.454
     - 4.454
     - -0.919
     - -0.919
   * - symbol input
     - fast
     - 4.938
     - 4.938
     - -0.627
     - -0.627
   * - ``m_axis_tready``
     - slow
     - 3.169
     - 3.169
     - -1.097
     - -1.097
   * - ``m_axis_tready``
     - fast
     - 3.727
     - 3.727
     - -0.620
     - -0.620
   * - egress output
     - slow
     - 0.768
     - 0.769
     - 2.281
     - 2.281
   * - egress output
     - fast
     - 2.589
     - 2.590
     - 1.004
     - 1.004
   * - APB input
     - slow
     - 2.591
     - 2.591
     - -0.297
     - -0.296
   * - APB input
     - fast
     - 7.897
     - 7.897
     - -0.280
     - -0.280
   * - APB output
     - slow
     - 8.183
     - 8.184
     - 1.703
     - 1.703
   * - APB output
     - fast
     - 9.444
     - 9.444
     - 0.720
     - 0.719

The SDC files are written by ``write_sdc`` after the flow's constraints are read on the
final database with the slow and fast SPEF. The port delays therefore refer to fixed
register clock pins (``u_correlator.pending_theta[6]_reg/CLK`` for ``clk`` and
``u_apb_regs.prdata_q[7]_reg/CLK`` for ``pclk`` at r33), chosen nearest the mean clock
arrival at both corners. A last line sets on-chip-variation analysis, which
``write_sdc`` leaves out and which the 5% early and late derates need.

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
  the APB inputs at the slow corner differ from the flat netlist by up to 0.046 ns in
  setup and 0.052 ns in hold, mostly through the 0.122 pF of ``pclk``, and
  ``m_axis_tready`` by 0.019 ns and 0.028 ns. Inputs with tight budgets should be
  checked flat at chip level.

Both netlists hold every instance of the layout, filler and antenna cells included
(254,151 at r33). The netlist with supply pins links with warnings (STA-0201) that the
supply pins of filler and antenna cells are not found, and the timer ignores those
pins. In r33 the first 1,000 warnings, which are all that the tool prints, name only
such cells.

The release bars were applied in runs of their own: to release 1.0 in run r37
(``make release`` on r37's rebuild of r33's build, SIGNOFF PASS with 30 checks passed)
and to release 1.1 in run r40 (``make timing-eco-release``, SIGNOFF PASS with 31 checks
passed). Both left out the kit's extra DRC rules, as the command does for a release of
over 10,000 cells, and both recording runs had passed them.

The following was not run on releases 1.0 and 1.1.

- No constraints exist for scan capture, so its timing was not checked.
- The IR drop of the chip's grid with two instances was not analysed.
