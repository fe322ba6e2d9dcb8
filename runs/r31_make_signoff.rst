r31: make signoff of ca310b5, not finished
==========================================

``make signoff THREADS=8`` from a clean clone with ``build/`` a link to an empty
folder under /var/cache. The clone was made at ``216ab42``. Two commits were pulled
into it while the flow ran, each before the first stage that reads what it changes:
``77c4f0c`` during global routing (the routed repair's violator list moved to
``flow/repair.tcl``, and the recovery stage's slew, capacitance and hold repairs), and
``ca310b5`` during detailed routing (the recovery stage's buffers beside weak gates).
Placement and the clock tree read ``flow/repair.tcl`` before it gained that one
procedure, which they do not call.

The flow took 3.4 hours: global placement 14 minutes, global routing with its repair
59 minutes (r20: 16), detailed routing 64 minutes, the routed repair 26 and the
recovery stage 29. Global routing ended at -0.886 ns without overflow, the flow's
final report at -0.529 ns (the header CORDIC only), with 117,207 cells on 70% of the
core.

The first sign-off run, started by ``make signoff``, was killed by the kernel's
out-of-memory handler after its ``power`` check (its own process held 20 GB), while a
second sign-off run of the same build ran beside it. The recipe's two steps were then
run again by hand on the same build. That run had finished every check but ``drc``,
the goals and the record when the machine was shut down, which ended the run and lost
the build folder with its reports. Only the figures below were noted from its console
before then. They are not a sign-off record, and ``runs/signoff.csv`` is not from r31.

.. list-table::
   :header-rows: 1

   * - check
     - result when the run ended
   * - ``slack``
     - open: setup -0.262 ns at the slow corner on 5 of 29,849 endpoints, TNS
       -0.799 ns, all in the header CORDIC
   * - ``electrical``, ``clocks``, ``lvs``, ``rtl``, ``gatesim``, ``ir``, ``power``
     - pass
   * - ``mutants``
     - pass, with the same six survivors as r20
   * - ``drc``
     - still running
   * - own checks
     - not run

Run r32 (``runs/r32_make_signoff.rst``) repeats this run from a clean checkout of
``a03363d`` on a new machine, with no commit pulled in while it ran.
