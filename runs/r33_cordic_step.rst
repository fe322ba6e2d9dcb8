r33 and r34: the header CORDIC step redesigned, and the placement estimate calibrated
=====================================================================================

Run r32's sign-off failed setup by 0.262 ns on five endpoints of
``u_header_collect.u_frequency_angle`` (``slack``, ``setup/func/slow_1p08V_125C``).
The path started at ``cycle_y[6]``, went through the cycle's shift multiplexer, two
carry-select adders in series and the second sum's sign, and ended at ``up_first`` and
``y[13..16]``, 43 to 50 cells deep. The physical attempts listed in r32's record moved
it between -0.07 and -0.53 ns. This record covers the change of the step, the trials
that judged it at placement and global route, and the estimate that placement now uses.

Placement against global route
------------------------------

On r32's databases the same path read -0.033 ns after the clock tree stage and -0.686
ns after global routing, on the same netlist, and the path from ``up_first`` to
``scaled[31]`` went from +0.017 to -1.034 ns. Net by net along both paths, with the
global routes of ``4_1_cts.odb`` (the routing was repeated outside the flow and gave
r32's figures exactly):

.. code-block:: text

   # driver pin       cell      fo  Steiner  C pl   M2   M3   M4   M5  stub  vias  C gr   stage pl/gr (ps)
   0 cycle_y[6]_reg/Q sdfrbpq_1  3   24.8   4.29  14.4 14.4  0    0   14.4   6   7.51   368 / 387
   1 place18530/X     buf_2      2   26.6   4.60   0   21.6  0    0   14.9   4   6.47   170 / 182
   4 _127099_/Y       o21ai_1    1    8.9   1.54   7.2  7.2  0    0    7.2   4   3.76    97 / 119
   6 _127104_/Y       nand4_1    1  129.0  22.33   0   50.4  7.2 72.0  3.9   8  17.24   519 / 451
   sum of 50 stages: placement 7.755 ns, global route 8.402 ns; mean wire C 3.28 against 4.89 fF

The whole table, with each net's resistance and load, is
``runs/r33_worst_path_nets.txt``, written by an OpenSTA probe that is not part of the
flow.

The routed segments are as long as the Steiner trees (19.1 against 18.9 um for nets
under 100 um), and the layer mix of those nets (Metal2 61.5%, Metal3 34.3%) gives
0.1727 fF/um and 2.12 ohm/um, the kit's placement values within 3%. Vias add 4.1 a
net at 2 ohm. The difference is the router's estimate joining every pin to the centre
of its gcell, 10.4 um of Metal2 a net (3.65 um a pin), which multiplies the
capacitance of nets under 10 um by 2.44. The detailed routes have no such stubs: on
112,934 unchanged nets the extracted capacitance is 0.94 to 1.02 times the placement
estimate, and on the 657 nets of the 30 worst global-route paths it is 2,615 fF
against 2,614 fF at placement and 3,868 fF in the router's estimate. Long nets go the
other way, on Metal4 and Metal5, so one factor on the wire RC cannot follow the
router's estimate: one fitted to the worst paths (1.56 times) left other units 1.4 to
5.2 ns too pessimistic.

The fix is therefore on both sides. Placement, the clock tree stage and global route
estimate signal wires at 1.12 times the kit's capacitance, as the extracted slow
corner has it (``flow/wire_rc.tcl``), and the global-route stage times and repairs on
that estimate and reports the router's own beside it
(``global_route_router_estimate.txt``).

.. list-table:: Estimate against sign-off on r32's databases
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst CORDIC path, clock tree stage (``4_1_cts.odb``)
     - -0.033 ns
     - -0.245 ns
   * - same path, router's estimate after global route
     - -0.686 ns
     - (reported only)
   * - same path at sign-off
     - -0.262 ns
     - -0.262 ns
   * - 20 worst endpoints of ``6_final.odb``, estimate against sign-off's slow SPEF
     - +0.214 ns mean, 0.364 ns at most
     - +0.051 ns mean, 0.170 ns at most

Placement now predicts the sign-off slack of the worst path within 0.02 ns, and of
the 20 worst endpoints within 0.17 ns. The router's estimate stays about 1 ns
pessimistic on short nets and is no longer used for repair.

The step
--------

A first sum shifted right by ``k`` equals the sum of its operands shifted by ``k``
plus the carry into bit ``k``, and ``(a >>> s) >>> k = a >>> (s + k)``, so both
outcomes of the second micro-rotation can be summed from the registers: four
carry-save rows and an adder pair (without and with the carry into bit ``k``) for
each direction, picked by the first sum's sign and that carry. One carry-propagate
adder remains on each path. In cycle 0 the start negation can make the carry 2, and
it splits into one bit that goes into a row and one that takes the place of the carry.
The identity needs the first sums to fit the working width, which every loadable
vector gives. Candidates:

.. list-table::
   :header-rows: 1

   * - candidate
     - judged
     - result
   * - A: second step summed for both directions after the first sum
     - the unit alone, mapped and timed without wires
     - -2.63 ns against -1.16 ns for the frozen step: two adders stay in series, and
       the middle sums fan out to both. Not placed.
   * - B: carry-save rows from the registers (``b53f83e``, run r34)
     - full flow to global route, 4 threads
     - below
   * - D: B, with the accumulators' two sums kept apart (``bee166f``, run r33)
     - ``make signoff`` from a clean clone, 8 threads
     - below

Without the keep attribute, the mapper formed the accumulators' sums after the late
select, with one shared adder (in the unit alone, ``angle[17]`` at -0.27 ns with
eight cells after the select). The angle units grew from 2,512 and 2,352 cells (r32)
to 3,489 and 3,378 (r33), 92,008 logic cells in all.

Both units are held to the frozen step by ``make check-angle-proof`` and ``make
check-angle-bench`` (verification notes, section Header angle unit). The bench passed
(1,317,425 and 1,321,548 loads at 16 and 17 bits, no mismatch, 40 seconds), and the
top-level bench passed on the new RTL (16 of 16 runs, decision latency 60 cycles).
The proof was first run with sby and Yices, which proved cycles 0 and 3 to 7 at 16 bits
and cycle 0 at 17 bits but ran past the hour's limit without a verdict on cycles 1
and 2 at 16 bits, so the check failed there. With ABC's ``iprove`` on a miter for each
case, every case was proved: cycle 1 took 2,562 seconds at 16 bits and 1,220 at 17
bits, and the others 0.03 to 529 seconds, on a machine loaded with two flow runs
(``check-angle-proof PASS: one step equals the frozen step's next state in all 16
cases``). The limit for each case is two hours.

Trials
------

Every figure below is the flow's slow corner with scan flip-flops, 5% derates and 250
ps of uncertainty, on the calibrated estimate, for the worst paths that start or end
in either CORDIC (``u_header_collect.u_frequency_angle`` or ``u_phase_angle``
registers). Depth counts cells and buffers after the launching register, and length
is the Manhattan distance from pin to pin along the path.

.. list-table:: After placement (ideal clocks)
   :header-rows: 1

   * - run
     - slack (ns)
     - depth
     - length (um)
     - path
   * - r33 (D)
     - +0.010
     - 56
     - 1,091
     - ``u_frequency_angle.scaled[11]`` to the collector's ``stream_phase[23]``
   * - r33 (D)
     - +0.055
     - 40
     - 1,109
     - ``u_frequency_angle.second`` to ``scaled[31]``
   * - r33 (D)
     - +0.093
     - 31
     - 1,007
     - ``u_phase_angle.x[12]`` to ``y[14]``
   * - r34 (B)
     - +0.011
     - 55
     - 1,211
     - ``u_frequency_angle.scaled[9]`` to the collector's ``stream_phase[23]``
   * - r34 (B)
     - +0.092
     - 45
     - 1,437
     - ``u_frequency_angle.up_first`` to ``scaled[31]``

.. list-table:: After the clock tree and its repair
   :header-rows: 1

   * - run
     - slack (ns)
     - depth
     - length (um)
     - path
   * - r32 (frozen step)
     - -0.245
     - 45
     - 799
     - ``u_frequency_angle.cycle_y[6]`` to ``up_first``
   * - r32 (frozen step)
     - -0.165
     - 54
     - 1,028
     - ``u_frequency_angle.up_first`` to ``scaled[31]``
   * - r33 (D)
     - +0.032
     - 43
     - 1,141
     - ``u_frequency_angle.negated`` to the collector's ``stream_phase_ahead[22]``
   * - r33 (D)
     - +0.043
     - 31
     - 1,016
     - ``u_phase_angle.x[12]`` to ``up_first``
   * - r33 (D)
     - +0.072
     - 40
     - 1,109
     - ``u_frequency_angle.second`` to ``scaled[31]``
   * - r34 (B)
     - +0.049
     - 37
     - 1,007
     - ``u_frequency_angle.x[6]`` to ``up_first``
   * - r34 (B)
     - +0.063
     - 55
     - 1,214
     - ``u_frequency_angle.scaled[11]`` to the collector's ``stream_phase[23]``
   * - r34 (B)
     - +0.119
     - 45
     - 1,447
     - ``u_frequency_angle.up_first`` to ``scaled[31]``

The step's own paths gained about 0.29 ns over r32's on the same estimate (31 to 37
cells against 45). The worst CORDIC paths are now the accumulators and the
collector's sums after them, and every one of them runs over about 1,000 um of wire:
the registers of ``u_frequency_angle`` spread over 720 um east to west (10% to 90% of
them) and lie along the north edge, for a unit whose 3,500 cells would fit in 240 um
square.

.. list-table:: After global route and its repair
   :header-rows: 1

   * - run
     - slack (ns)
     - depth
     - length (um)
     - path
   * - r33 (D)
     - +0.004
     - 32
     - 999
     - ``u_phase_angle.cycle_x[0]`` to ``up_first``
   * - r33 (D)
     - +0.036
     - 40
     - 1,121
     - ``u_frequency_angle.second`` to ``scaled[31]``
   * - r33 (D)
     - +0.040
     - 37
     - 1,372
     - ``u_phase_angle.flip`` to ``x[14]``
   * - r34 (B)
     - +0.012
     - 39
     - 1,089
     - ``u_frequency_angle.x[6]`` to ``up_first``
   * - r34 (B)
     - +0.049
     - 55
     - 1,236
     - ``u_frequency_angle.scaled[11]`` to the collector's ``stream_phase[23]``
   * - r34 (B)
     - +0.054
     - 33
     - 2,098
     - ``u_frequency_angle.up_first`` to ``x[2]``

After global route the whole design reads -0.015 ns in r33 (one carrier path) and
-0.066 ns in r34 (slice decoder), no overflow (30.1% of the resources, Metal2 at
60.0%), 70% of the core. D was kept as the release candidate: its step paths are
shorter than B's (32 against 39 cells), and its accumulators no longer lead. Neither
meets the target of +0.42 ns for paths that start or end in a CORDIC. Every path
above runs over about 1,000 um of wire. At 0.19 fF/um that is about 190 fF spread over
30 to 40 stages, roughly 6 fF a stage, which on the library's single-strength gates
is estimated (not measured) at 20 to 30 ps a stage, or 0.6 to 0.9 ns a path. Keeping
each unit within a few hundred micrometres, as its cell area allows, is therefore the
next change. The earlier region trials (r23, r24) were 3 to 4 ns worse at placement,
and their records do not say why. In the flat netlist only the registers keep their
unit's name (296 of ``u_frequency_angle``'s 3,489 synthesized cells in r33), so a
region chosen by name holds the registers without their logic. That may explain those
trials, and was not tested. A region must hold the unit's logic too, be sized and
placed from its connections, and be judged at placement before it is kept.

Both runs stopped twice before global route. The clock tree stage's hold repair
reached the 70% utilization cap (RSZ-0050, 754 buffers): placement ended at 68%
against r32's 67%, so the cap after placement became 72% (``bf3d23f``). Then both
stopped with signal 11 in the router's callback, in the detailed placement after the
global-route repair, because on the placement estimate the resizer no longer reports
its new nets to the router. The incremental router now starts ahead of the repair
(``46ba97e``). Global routing itself had no overflow (30.1% of the resources, Metal2
at 60.0%), and the router's estimate read -1.069 ns (r33) and -0.654 ns (r34), in the
slice decoder and the carrier, with no CORDIC path among the units' worst.

Fences around the angle units (r35, r36)
----------------------------------------

Two further changes tested the reading above, that the CORDIC paths are long because
each unit is spread out. Synthesis gave every cell of the two units its instance's
name (``rename -enumerate`` before flattening), so that a fence could hold a whole
unit. Global placement fenced each unit at a cell density of 0.55, 271 x 272 um for
the frequency unit and 265 x 272 um for the phase unit, and buffers that later stages
added on a unit's own nets joined its fence before each legalization (1,017 and 53
after placement in r35). Buffering a net into or inside a fence stopped timing-driven
placement with RSZ-2008, so those nets were left unbuffered in global placement, and
the 112 of them with over 12 loads, which then read about -25 ns and took every net
weight, were left out of its timing. Both trials ran from branches of ``80224a7`` at
4 threads. The changes of r35 are ``runs/r35_fence_trial.diff`` (``git diff`` from
``80224a7``), and r36 differs only in the frequency fence's centre, at 0.570 and 0.749
of the core's width and height.

- r35 centred each fence where r33 had placed the unit's registers.
- r36 put the two fences side by side at the phase unit's place, since the collector
  adds both units' outputs into the start phase.

.. list-table:: Worst path from or to a CORDIC register, calibrated estimate
   :header-rows: 1

   * - run
     - after placement (ns)
     - after the clock tree (ns)
     - path after the clock tree, depth, length
   * - r33 (no fence)
     - +0.010
     - +0.032
     - ``negated`` to the collector's ``stream_phase_ahead[22]``, 43 cells, 1,141 um
   * - r35 (fences in place)
     - -0.040
     - +0.001
     - ``u_phase_angle.flip`` to ``x[12]``, 40 cells, 1,483 um
   * - r36 (fences side by side)
     - -0.025
     - -0.065
     - ``u_frequency_angle.angle[15]`` to the collector's ``stream_phase_ahead[23]``,
       48 cells, 1,990 um

The fences held (in r35, 3,641 cells of the frequency unit within 268 x 268 um), but
the paths inside them still ran over 600 to 1,500 um, because a path of 35 to 44
cells zigzags across the unit, and ``flip`` and the cycle copies reach every bit.
Inside r36's fences the step's paths shortened to 600 to 800 um with about the same
slack (-0.012 to +0.019 ns), while the paths into the collector grew to 2,000 um. So
the unit's spread is not what limits the step. Its depth is: 30 to 44 cells, with
about 0.19 ns a cell, fill the cycle at any placement that this floorplan allows. r36
was stopped after the clock tree. After global route r35 read -0.028 ns on the same path as after the clock tree (``u_phase_angle.flip`` to ``x[12]``, 40 cells, 1,500 um), the design's worst, with no overflow and 70% of the core, against r33's +0.004 ns.

Neither change was kept. The figures that the margin target of +0.42 ns asks for
stay those of r33: +0.010 ns after placement, +0.032 ns after the clock tree and
+0.004 ns after global route. The target would need the step to lose some ten cells
of depth, which only another change of the RTL can give.

Sign-off
--------

The sign-off of r33 (``runs/r33_make_signoff.rst``) passed setup at the slow corner
with +0.205 ns, in the slice decoder. The worst path from or to a CORDIC register has
+0.511 ns at sign-off, from ``u_frequency_angle.cycle_x[4]`` to ``scaled[6]``, and
+0.221 ns on the kit's Liberty, which the flow and the views read (``make port-report``
on r33's sign-off folder, ``angle_units`` lines). r32's step read -0.262 ns at sign-off.

.. list-table:: Worst path from or to a CORDIC register
   :header-rows: 1

   * - stage
     - r32 (frozen step)
     - r33 (new step)
   * - after the clock tree, calibrated estimate
     - -0.245
     - +0.032
   * - after global route and its repair
     - -0.686 (router's estimate)
     - +0.004 (calibrated estimate)
   * - sign-off
     - -0.262
     - +0.511
