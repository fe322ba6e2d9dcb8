r11: the product registered before the CORDICs (placement)
==========================================================

Commit ``cefae7b``, ``make place THREADS=6`` and then ``make gds``, stopped at the
clock tree once placement had judged the RTL change, so that the sign-off run (r12)
could start on its cores.

The change keeps every output bit-exact and moves the decision one cycle later (60
cycles after the last header symbol, within the 64-cycle bound). All twelve bench
runs pass on it, and a bench run with ``stream_phase_ahead`` deliberately built with
27 in place of 29 times ``f24`` fails ``test=header_noise``, so the new register is
exercised.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (``f68665e``)
     - r11 (``cefae7b``)
   * - synthesized cells
     - 89,124
     - 90,098
   * - utilization at the floorplan
     - 61.98%
     - 62.33%
   * - placement setup WNS / TNS (ns)
     - -1.198 / -11.0
     - -0.095 / -0.135
   * - endpoints over after placement
     - 30
     - 3
   * - placement stage time (s)
     - 900
     - 328

The three endpoints left at placement are all in the phase CORDIC's step
(``u_header_collect.u_phase_angle.start_negative`` to ``x[14]``), which the later
repair stages took back on r08.
