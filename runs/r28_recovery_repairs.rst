r28 to r30: repairs in the recovery stage on r20's repaired database
====================================================================

Run r20 (``runs/r20_make_signoff.rst``) and run r27 left slew, capacitance and hold
misses after the recovery stage, and the header CORDIC's setup miss. These runs each
start from r20's repaired database (``5_3_eco.odb``) with the recovery stage of the
commit named, at ``THREADS`` 7, then write the final database and GDS and give them to
the sign-off command with ``--only slack,electrical,clocks``. The clock tree is r20's,
so the clock slew miss at the core reset synchronizer (fixed in the tree builder by
``cdab794``) stays in all three.

.. list-table::
   :header-rows: 1

   * - run
     - recovery stage
     - sign-off setup (ns), endpoints, TNS
     - sign-off hold (ns)
     - slew and capacitance
     - flow's final setup (ns)
   * - r27
     - ``f2b7dd2``: pclk paths sized, ``repair_design`` again
     - -0.574, 7, -2.37
     - -0.036
     - 4 slew pins (2.887 ns), 1 capacitance pin (306.8 fF)
     - 
   * - r28
     - ``77c4f0c``: nets over a limit on the routed parasitics cut in two, hold repaired
       last on the fast-corner capacitance
     - -0.557, 7, -2.20
     - +0.070
     - met
     - -0.818
   * - r29
     - ``ca310b5``: weak gates on the 50 worst failing clk paths buffered
     - -0.486, 12, -2.41
     - +0.053
     - met
     - -0.725
   * - r30
     - ``ca310b5`` changed, not committed: every weak gate on a failing path (any
       clock) that drives a load over 50 um away buffered
     - -0.644, 15, -3.72
     - +0.063
     - met
     - -0.901

r28
---

The recovery stage read only the slow corner's parasitics, and its resizing (the worst
paths' single-strength cells, clock buffers that give a slow edge) came after the
routed hold repair. At r20 that left one scan path, ``u_loops.retire_gain[11]`` to
``u_header_collect.estimate_step[0]/SCD``, 0.036 ns short at the fast corner: a
direct wire whose capture clock arrives 0.25 ns after its launch clock. The stage now
reads sign-off's fast-corner capacitance (0.88 times the extraction) and ends its
netlist changes with ``repair_timing -hold`` at a 0.05 ns margin; one hold buffer
mended it. The slew and capacitance misses were nets that the routed repair had not
seen over a limit before its own reroute: a nand4_1 driving a 270 um wire to one load
(2.89 ns of slew) and a flip-flop driving five loads up to 600 um away (307 fF), which
a stronger driver cannot mend, since the limit is on the net. The stage now lists the
pins over a limit on its routed parasitics with the slow corner's margin (58 pins) and
moves each such net's far loads behind a buffer placed midway (22 nets).

::

   FAIL  electrical   19 of 21 items passed, 202 s
           fail pending/slew/*: nothing fails under the pending row tatoosh_tsa:electrical:slew/*: remove the row
           fail pending/capacitance/*: nothing fails under the pending row tatoosh_tsa:electrical:capacitance/*: remove the row
   FAIL  slack        38 of 40 items passed, 203 s
           fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row tatoosh_tsa:slack:hold/*/fast_1p32V_m40C: remove the row
           fail setup/func/slow_1p08V_125C: -0.55668 ns (at least 0), u_header_collect.u_frequency_angle.cycle_y[6]_reg/Q to u_header_collect.u_frequency_angle.y[16]_reg/D; 7 of 29853 endpoints miss, by 2.203 ns in all [open: ...]
   OPEN  clocks       14 of 16 items passed, 370 s
   figures: period_ns=8.333 setup_slack_ns=-0.55668 hold_slack_ns=0.070495

r29
---

The CORDIC's worst path at r28 (``u_frequency_angle.cycle_y[6]`` to ``y[16]``, 44
cells, 914 um of wire) runs through gates that have no stronger cell in the library
(nand3_1, nand4_1, xnor2_1, xor2_1, o21ai_1, a221oi_1), so the stage's sizing cannot
touch them: ``_127104_`` (nand4_1) drives 22 fF to an xnor2_1 87 um away in 0.48 ns,
and that xnor2_1 (``_127105_``) drives 26 fF to a buffer 131 um away in 0.51 ns. The
stage now gives such a gate a buffer beside it, or moves beside it the buffer that it
drives alone. Taken from the 50 worst failing clk paths of the flow's own timing, it
buffered 40 gates, gained 0.07 ns at sign-off, and missed both gates above: the flow
times with the kit's cell Liberty and ranks the CORDIC's paths differently from
sign-off, whose worst path it is.

::

   FAIL  slack        38 of 40 items passed, 129 s
           fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row tatoosh_tsa:slack:hold/*/fast_1p32V_m40C: remove the row
           fail setup/func/slow_1p08V_125C: -0.48576 ns (at least 0), u_header_collect.u_frequency_angle.cycle_y[6]_reg/Q to u_header_collect.u_frequency_angle.y[16]_reg/D; 12 of 29853 endpoints miss, by 2.405 ns in all [open: ...]
   figures: period_ns=8.333 setup_slack_ns=-0.48576 hold_slack_ns=0.053056

r30
---

To reach the two gates that r29 missed, r30 took every gate on a path failing in the
flow's timing, whatever its rank: 118 buffers beside gates and 10 buffers moved. Both
gates were buffered, but the buffers also lengthened paths through the CORDIC's
``flip`` register, which drives both rows across 2.2 mm, and its path to ``y[16]``
became the worst at -0.644 ns. The change was not committed; the recovery stage keeps
r29's selection.

::

   FAIL  slack        38 of 40 items passed, 204 s
           fail setup/func/slow_1p08V_125C: -0.64408 ns (at least 0), u_header_collect.u_frequency_angle.flip_reg/Q to u_header_collect.u_frequency_angle.y[16]_reg/D; 15 of 29853 endpoints miss, by 3.724 ns in all [open: ...]
   figures: period_ns=8.333 setup_slack_ns=-0.64408 hold_slack_ns=0.062797

Not run on these three: every check other than slack, electrical and clocks. The
recovery stage of ``ca310b5`` went through the whole ``make signoff`` of run r31
(``runs/r31_make_signoff.rst``).
