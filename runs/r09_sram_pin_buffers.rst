r09: SRAM pin buffers and repair against sign-off's RC (lost)
=============================================================

Commit ``c9859fa`` (RTL of ``1d7069d``, the outline fixed at r08's), ``make THREADS=8
gds`` into a run folder of its own. The run tried the two electrical fixes that followed
r08: a ``sg13g2_buf_4`` beside every SRAM signal pin whose net reaches more than 100 um
(168 pins), placed in ``flow/place.tcl``, and a repair stage that extracts with the cut
resistances that sign-off sets and repairs against 1.08 times sign-off's capacitance at
the slow corner (``flow/eco_extract.tcl``, ``flow/eco.tcl``).

The machine that held the run was replaced while the repair stage was running, and
its folder and logs were lost with it. The figures below were read from the stage
reports while the run went on. No final report, sign-off run or DRC exists for it.

.. list-table::
   :header-rows: 1

   * - stage
     - r08
     - r09
   * - placement, setup WNS (ns)
     - +0.039
     - +0.039
   * - clock tree, estimated insertion and skew (ns)
     - 2.449 and 0.336
     - 2.423 and 0.331
   * - global route after repair, setup WNS (ns)
     - -0.569
     - -0.507
   * - detailed routing (s)
     - 3,660 (six threads)
     - 3,520
   * - pins over slew or capacitance at the repair stage's margin, before repair
     - 20
     - 10

The SRAM pin buffers halved the pins that the repair stage found over its margin. The
same flow was used from then on, on the RTL with the second header estimate (r10).
