r32: make signoff of a03363d, flow only
=======================================

``make signoff THREADS=8`` from a clean clone of ``a03363d`` with ``build/`` a link to
an empty folder under /var/cache and the project's parent folder beside it, so that
the lock check can run. No commit was pulled in while it ran. Its flow inputs are
those that the later stages of r31 read (``runs/r31_make_signoff.rst``), and r31's
placement and clock tree read them without one procedure that they do not call, so
r32 builds r31's database again.

Global placement, global routing, detailed routing and the routed repair took longer
than in r31. The flow finished 5.7 hours after the start, with r31's final figures:
-0.529 ns in the final report on the header CORDIC, 117,207 cells, 70% of the core.
When this record was written the views were being built and the sign-off command had
not started, and the run was stopped there. The results stay in the build cache, from
which a later ``make signoff`` continues at the first stage whose inputs differ.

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

The placed database gives the same floorplan picture as r31's, byte for byte, and
global routing ends at the same worst slack (-0.886 ns on
``u_header_collect.u_frequency_angle.cycle_y[6]_reg`` to ``up_first_reg``, 777 um of
wire) and the same 70% utilization.

Global placement, global routing, detailed routing and the routed repair each took
between 1.4 and 2.9 times as long as in r31, on a machine of the same kind.

Not run: the Liberty views, the sign-off command and the own scripts. The routed
picture ``runs/layout_routed_r32.png`` is drawn from r32's GDS. ``runs/signoff.csv`` is not from this run.
