r10: the second header estimate misses setup in the header collector (stopped)
==============================================================================

Commit ``f68665e`` (RTL of ``b92fdb5`` and ``a5adc50`` with the second header estimate,
flow of ``c9859fa``), ``make signoff THREADS=8`` from a clean checkout with an empty
``build/``. It was stopped in detailed routing, once placement and global routing had
shown that the setup misses of the new logic in ``u_header_collect`` were too long for
repair.

Synthesis gave 89,124 cells (``u_header_collect`` 21,715 of them, with its two
``tsa_header_angle`` units of 2,517 and 2,389), and the fixed outline came to 61.98%
at the floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - endpoints over, by unit
   * - placement
     - -1.198 / -11.0
     - ``u_header_collect`` 30
   * - clock tree
     - -1.393 / -12.8
     - ``u_header_collect`` 29, ``u_carrier`` 1
   * - global route, before repair
     - -1.971 / -163.1
     - ``u_header_collect`` 419, ``u_carrier`` 45, ``u_slice_decoder`` 38, ``u_loops`` 33
   * - global route, after repair
     - -1.854 / -57.1
     - ``u_header_collect`` 107, ``u_carrier`` 22, ``u_slice_decoder`` 19, ``u_loops`` 6

Global routing had no overflow (28.9% of the resources, Metal2 at 59%). The worst
paths after the repair at global route, with their start and end units and the
Manhattan length from pin to pin along the path:

.. code-block:: text

   slack from               to                    length  startpoint -> endpoint
  -1.854 u_header_collect   u_header_collect     2608 um  u_header_collect.rotate_coefficient[1][1]_reg/Q -> u_header_collect.u_frequency_angle.start_zero_reg/D
  -1.533 u_header_collect   u_header_collect     2512 um  u_header_collect.rotate_coefficient[1][1]_reg/Q -> u_header_collect.u_frequency_angle.y[15]_reg/D
  -1.450 u_header_collect   u_header_collect     1407 um  u_header_collect.u_frequency_angle.cycle_turn[0]_reg/Q -> u_header_collect.u_frequency_angle.y[16]_reg/D
  -1.166 u_header_collect   u_header_collect     1836 um  u_header_collect.header_frequency[1]_reg/Q -> u_header_collect.rotate_coefficient[1][10]_reg/D
  -1.074 u_header_collect   u_header_collect     2655 um  u_header_collect.rotate_coefficient[1][1]_reg/Q -> u_header_collect.product_sum[1][15]_reg/D

Three causes were read from the placed paths (``report_checks`` on ``3_2_place.odb``):

- The product ``D = S1 * conj(S0)`` went from the rotation multipliers straight into
  the frequency CORDIC's start registers and into the zero test of its start value
  (``start_zero``), a Booth multiply, a select and a 17-bit zero test in one cycle.
- The lane-1 multiplier added ``S1.re`` as a variable offset in the candidate cycle,
  where lane 0 adds only a constant, so its adder tree was one operand deeper.
- The lane-1 coefficient table sat behind the 24-bit sum ``stream_phase +
  header_frequency``, a ripple of about 4 ns at the slow corner.

The fix is in RTL commit ``cefae7b`` (run r11). The CORDIC loop itself
(``cycle_turn`` to ``y``) also shows at global route, at 1.3 to 1.4 mm of path, and is
left to the repair stages, as on r08.
