Runs
====

Every run below was made with ``make`` from the commit named, at ``THREADS`` 4 to 12.
Runs r01 to r08 predate the outline fixed at RTL freeze, from r08's floorplan.
Timing is at the slow corner with scan flip-flops, 5% derates and 250 ps of setup
uncertainty; hold is at the fast corner. Figures marked sign-off come from the
sign-off command on extracted parasitics; the others are the flow's own reports. The
layout pictures are drawn by ``flow/picture.py`` from the run's GDS (``make
picture``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - ``645f251``
     - synthesis, ``N_HYP`` 3 and 2
     - 
     - 
     - 
     - 
     - 
     - 1.345 and 1.244 mm2 of cells
   * - r02
     - ``92b73d8``
     - placement
     - -0.024
     - -0.041
     - -0.662 (ideal clocks)
     - not routed
     - not run
     - core 3.748 mm2, 57% placed
   * - r03
     - ``5993366``
     - placement, gatesim, equiv, logic checks
     - -0.279
     - -0.304
     - -0.666 (ideal clocks)
     - not routed
     - not run
     - core 3.748 mm2, 57% placed
   * - r04
     - ``5993366`` and a trial floorplan
     - global placement, stopped (RSZ-2008)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r05
     - ``5993366`` and the clock tree scripts
     - clock tree (trials)
     - -0.933
     - -20.687
     - +0.046
     - none at a trial global route
     - not run
     - 62% after the tree
   * - r06
     - RTL ``0c7a38c``, flow ``4caa45a``
     - routed, complete sign-off run
     - -0.851 (sign-off)
     - -14.32
     - -0.056 (shift, fast corner)
     - none
     - 0 from the router; sign-off DRC and LVS pass
     - 59% after the tree
   * - r07
     - ``c38bc70``
     - detailed routing, stopped
     - -0.623 at global route
     - -15.1
     - +0.053
     - none
     - not run
     - 59%
   * - r08
     - ``0e96054``
     - GDS, sign-off run without DRC
     - +0.361 (sign-off)
     - 0
     - +0.076 (sign-off)
     - none
     - 0 from the router; sign-off DRC not run, LVS pass
     - 59% routed, core 3.769 mm2
   * - r09
     - ``c9859fa``
     - repair stage, lost with its machine
     - -0.507 at global route
     - 
     - 
     - none
     - not run
     - 
   * - r10
     - ``f68665e``
     - detailed routing, stopped
     - -1.854 at global route
     - -57.1
     - -0.022 at global route
     - none
     - not run
     - 61.98% at the floorplan
   * - r11
     - ``cefae7b``
     - clock tree, stopped
     - -0.095 at placement
     - -0.135
     - 
     - not routed
     - not run
     - 62.33% at the floorplan
   * - r12
     - ``921c510`` to ``e6d0f01`` (no flow input changed)
     - ``make signoff`` from a clean checkout
     - -0.256 setup, -0.774 recovery (sign-off)
     - -0.33 setup, -14.41 recovery
     - +0.058 (sign-off)
     - none
     - 0 from the router; sign-off DRC and LVS pass
     - 62.35% at the floorplan, 70% routed
   * - r13
     - ``602a702``, on r12's routed database
     - repair stage and GDS
     - -1.184 (flow, recovery)
     - -120.7
     - +0.041
     - none
     - not run
     - 70%
   * - r14
     - ``cadd68d``, on r12's repaired database
     - recovery stage, GDS, sign-off slack, electrical and clocks
     - -0.080 (sign-off setup), recovery met
     - -0.134
     - +0.070 (sign-off)
     - none
     - not run
     - 70%
   * - r15
     - ``8796adf``, on r12's repaired database
     - recovery stage with clock splits, GDS, sign-off slack, electrical and clocks
     - -0.074 (sign-off setup), recovery met
     - -0.122
     - +0.058 (sign-off)
     - none
     - not run
     - 70%
   * - r16
     - ``69cda5d``, from the clock tree of a stopped clean run
     - global routing, stopped
     - 
     - 
     - 
     - 
     - not run
     - 
   * - r17
     - ``346da93``, on ``69cda5d``'s placed database
     - clock tree with cuts at gaps
     - -0.026 after the tree
     - -0.027
     - +0.084 after the tree
     - not routed
     - not run
     - skew 0.300 ns estimated, longest leaf edge 224 um
   * - r18
     - trial recovery step on r15's repaired database
     - useful skew, stopped before any change
     - no register could move
     - 
     - 
     - 
     - not run
     - 
   * - r19
     - ``346da93``, the stopped clean run of ``69cda5d`` continued
     - detailed routing, stopped
     - -0.966 at global route
     - -22.5
     - 
     - none
     - not run
     - 
   * - r20
     - ``b638b4b``
     - ``make signoff`` from a clean checkout
     - -1.483 setup (sign-off, APB read path); recovery met
     - -6.14 (11 endpoints)
     - -0.038 (sign-off, one scan path)
     - none
     - 0 from the router; sign-off DRC and LVS pass
     - 62.33% at the floorplan, 70% routed
   * - r21
     - ``83c3caa``
     - ``make signoff`` from a clean checkout, stopped in the clock tree stage
     - -0.475 at placement
     - -3.11
     - 
     - not routed
     - not run
     - 
   * - r22
     - ``507b2f9``, on r21's netlist
     - routed and repaired; stopped in its recovery stage
     - -0.012 at placement, -0.886 at global route, -0.769 (clk) after the routed repair
     - -0.012, -17.0, -8.2
     - +0.036 at global route
     - none
     - not run
     - 
   * - r23
     - r20's netlist, inclusive regions for the CORDICs
     - placement
     - -3.975 at placement
     - -113.9
     - 
     - not routed
     - not run
     - 
   * - r24
     - r20's netlist, exclusive regions for the CORDICs
     - placement
     - -3.020 at placement
     - -71.5
     - 
     - not routed
     - not run
     - 
   * - r25
     - r20's netlist, net weight at most 5
     - placement, stopped
     - as r20
     - 
     - 
     - not routed
     - not run
     - 
   * - r26
     - ``cdab794``, on r20's placed database
     - clock tree, a leaf each side of a gap
     - -0.466 after the tree (as r20)
     - -3.07
     - +0.090 after the tree
     - not routed
     - not run
     - longest clk leaf edge 245 um (r20: 728)
   * - r27
     - ``f2b7dd2``, on r20's repaired database
     - recovery stage, GDS, sign-off slack, electrical and clocks
     - -0.574 (sign-off setup, CORDIC only)
     - -2.37
     - -0.036 (sign-off)
     - none
     - not run
     - 
   * - r28
     - ``77c4f0c``, on r20's repaired database
     - recovery stage, GDS, sign-off slack, electrical and clocks
     - -0.557 (sign-off setup, CORDIC only)
     - -2.20
     - +0.070 (sign-off)
     - none
     - not run
     - slew and capacitance met (``runs/r28_recovery_repairs.rst``)
   * - r29
     - ``ca310b5``, on r20's repaired database
     - as r28
     - -0.486 (sign-off)
     - -2.41
     - +0.053 (sign-off)
     - none
     - not run
     - slew and capacitance met
   * - r30
     - ``ca310b5`` with every weak gate on a failing path buffered (not committed),
       on r20's repaired database
     - as r28
     - -0.644 (sign-off)
     - -3.72
     - +0.063 (sign-off)
     - none
     - not run
     - slew and capacitance met
   * - r31
     - ``ca310b5``
     - ``make signoff`` from a clean checkout, sign-off ended by the machine's shutdown
       during DRC (``runs/r31_make_signoff.rst``)
     - -0.262 (sign-off, CORDIC only); -0.886 at global route, -0.529 in the flow's
       final report
     - -0.799 (sign-off)
     - met (sign-off)
     - none
     - not finished
     - 70% routed
   * - r32
     - ``a03363d`` (flow), ``cc13f2e`` (views, sign-off and own scripts, same design)
     - ``make signoff`` from a clean checkout, SIGNOFF OPEN, every own script passes
       (``runs/r32_make_signoff.rst``)
     - -0.262 (sign-off, CORDIC only); -0.886 at global route, -0.529 in the flow's
       final report
     - -0.799 (sign-off)
     - +0.053 (sign-off)
     - none
     - 0 (main and extra rules)
     - 69.7% routed, 1.930 mm2 of cells
   * - r33
     - ``bee166f`` to ``46ba97e`` (flow, one design), ``80224a7`` (routed repair on),
       ``fca5312`` (sign-off)
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, every own script passes; release bars in r37
       (``runs/r33_make_signoff.rst``, ``runs/r33_cordic_step.rst``)
     - +0.205 (sign-off), CORDIC +0.511 (sign-off); +0.004 (CORDIC) and -0.015 (design) at global route, -0.035 in the
       flow's final report
     - 0 (sign-off)
     - +0.075 (sign-off)
     - none
     - 0 (main and extra rules)
     - 70.2% routed, 1.950 mm2 of cells
   * - r34
     - ``b53f83e`` (trial branch, B without the kept accumulator sums), same flow
     - global route, as r33
     - +0.012 (CORDIC) and -0.066 (design) at global route
     - -0.206 at global route
     - +0.079 at global route
     - none
     - not routed
     - 70% at global route
   * - r35
     - trial branch of ``80224a7``: each header angle unit fenced whole where r33 placed it
     - global route, 4 threads (``runs/r33_cordic_step.rst``)
     - -0.028 (CORDIC, the design's worst) at global route, +0.001 after the clock tree
     - -0.030 at global route
     - +0.086 at global route
     - none
     - not routed
     - 70% at global route
   * - r36
     - trial branch of ``80224a7``: the two fences side by side
     - clock tree, 4 threads, then stopped (``runs/r33_cordic_step.rst``)
     - -0.065 (CORDIC) after the clock tree
     - 
     - 
     - 
     - not routed
     - 
   * - r37
     - ``10cfcad``, the flow inputs of r33
     - ``make release`` from a clean checkout on a new machine: r33's build rebuilt with
       r33's stage figures and pictures, release bars SIGNOFF PASS (``runs/r37_release.rst``)
     - +0.205 (sign-off, as r33); -0.015 at global route
     - 0 (sign-off)
     - +0.075 (sign-off)
     - none
     - 0 (main rules; the release leaves the extra rules out)
     - as r33
   * - r38
     - ``3c9890e`` (flow), sign-off at ``d19a295``
     - release 1.0 rebuilt from a clean clone, then ``make signoff-1.0`` without
       recording: SIGNOFF PASS, record 20 of 20, every own script passes; the clock
       estimate record (``runs/r38_clock_estimate.rst``)
     - +0.205 (sign-off); -0.035 with the kit's Liberty
     - 0 (sign-off)
     - +0.075 (sign-off)
     - none
     - 0 (main and extra rules)
     - as r33
   * - r39
     - ``d19a295``, timing ECO on r38's database
     - ECO routed and extracted, not signed off (``runs/r39_timing_eco.rst``)
     - +0.015 with the kit's Liberty (flow's extraction)
     - 0
     - +0.052 with the kit's Liberty
     - none
     - 0 from the router
     - 7 resizes
   * - r40
     - ``58b587b``, timing ECO on r38's database (release 1.1)
     - ``make timing-eco``, ``make timing-eco-signoff`` with ``--record``: SIGNOFF PASS,
       every own script passes but the floorplan check, which stopped on the routed
       database and passes since its fix at ``fe0b3ad``; release bars
       (``runs/r40_timing_eco.rst``)
     - +0.298 (sign-off); +0.069 with the kit's Liberty
     - 0 (sign-off)
     - +0.075 (sign-off)
     - none
     - 0 (main and extra rules)
     - 119,354 cells, 1.950 mm2, 70.2%
   * - r41
     - ``beddb6f``, power of r40 on the workload
     - ``make power-report`` on r40's sign-off run: total equal to sign-off's
       (``runs/r41_power_analysis.rst``)
     - 
     - 
     - 
     - 
     - 
     - 156.657 mW
   * - r42
     - ``beddb6f``'s flow with r42's script, power ECO on r40's database
     - ECO routed and extracted, not signed off (``runs/r42_r44_power_attempts.rst``)
     - +0.025 with the kit's Liberty (ECO's extraction)
     - 0
     - +0.048 with the kit's Liberty
     - none
     - 0 from the router
     - 1,809 cells smaller; 156.329 mW
   * - r43
     - ``beddb6f``'s flow with r43's script, power ECO on r40's database
     - ECO routed and extracted, not signed off
     - +0.011 with the kit's Liberty (ECO's extraction)
     - 0
     - +0.046 with the kit's Liberty
     - none
     - 0 from the router
     - 1,809 cells smaller, 622 delay cells shorter; 156.248 mW
   * - r44
     - ``beddb6f``'s flow with r44's script, power ECO on r40's database
     - ECO routed and extracted, not signed off
     - -3.306 with the kit's Liberty (ECO's extraction)
     - -504.4
     - +0.015 with the kit's Liberty
     - none
     - 0 from the router
     - 3,021 buffers removed; 156.002 mW
   * - r45
     - ``28cfb0c``, power ECO on r40's database (release 1.2)
     - ``make power-eco``, ``make -j2 power-eco-signoff`` with ``--record``: every check
       passes but the power goal (156.335 mW against 151.96), every own script passes;
       release bars (``runs/r45_power_eco.rst``)
     - +0.297 (sign-off); +0.067 with the kit's Liberty
     - 0 (sign-off)
     - +0.071 (sign-off)
     - none
     - 0 (main and extra rules)
     - 119,369 cells, 1.939 mm2, 69.9%; 156.335 mW
   * - r46
     - ``8b05e0f``, every release from a clean checkout
     - ``make signoff THREADS=8``: exit 0 in 4 h 56 min; SIGNOFF PASS on releases 1.0 and
       1.1, SIGNOFF OPEN on release 1.2 (its listed power goal), every own script passes;
       netlists and pictures as r37, r40 and r45 (``runs/r46_make_signoff.rst``)
     - +0.205, +0.298, +0.297 (sign-off)
     - 0 (sign-off)
     - +0.075, +0.075, +0.071 (sign-off)
     - none
     - 0 (main and extra rules)
     - as r37, r40 and r45
   * - r47
     - ``e2b23be`` (flow), ``335844d`` (sign-off), ``8bad075`` (own checks)
     - release 2.0, the revised RTL (miss limit hold, table index copies) laid out by
       release 1.0's flow; ``make signoff``: SIGNOFF PASS, exit 2 on three own checks'
       faults, which pass once mended; fanout 23 over every derotation and correlation
       register (``runs/r47_rtl_revision.rst``)
     - +0.343 (sign-off); +0.102 with the kit's Liberty; -0.018 at global route
     - 0 (sign-off)
     - +0.064 (sign-off)
     - none
     - 0 (main and extra rules)
     - 119,469 cells, 1.963 mm2, 71%; 158.618 mW
