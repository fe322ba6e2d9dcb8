r07: operand and mask selects off the slow paths (stopped)
==========================================================

Commit ``c38bc70`` (RTL of ``e5335f7``, register arrays mapped before synthesis),
``make THREADS=6 gds`` into ``build/flow_r07``. It was stopped in detailed routing,
once r06's sign-off run and r07's global route had shown the egress admission path as
the worst left, and run r08 carried its RTL fix.

The two RTL changes took the paths that led after the tree in r06 off the list:

.. list-table::
   :header-rows: 1

   * - stage
     - r06 setup WNS (ns)
     - r07 setup WNS (ns)
     - r07 worst endpoint
   * - placement
     - -0.054
     - -0.019
     - ``u_header_collect.rotate_coefficient``
   * - clock tree
     - -0.159
     - -0.034
     - ``u_header_collect.rotate_coefficient``
   * - global route, before repair
     - -0.954
     - -1.246
     - ``u_egress.descriptor_user``, from ``even_row``
   * - global route, after repair
     - -0.652
     - -0.623
     -

The clock tree estimate was 2.495 ns of insertion and 0.316 ns of skew over 11,750
sinks. At global routing the unit table was:

.. code-block:: text

   unit                    wns  count        tns  worst path
   u_carrier            -0.814     44    -15.487  u_loops.carrier_phase[12]_reg/Q -> u_carrier.g_lane[0].sine_magnitude[12]_reg/D
   u_egress             -1.246     82    -66.193  u_egress.even_row[0]_reg/Q -> u_egress.descriptor_user[33]_reg/D
   u_header_collect     -0.842     42    -17.619  u_header_collect.setup_step[0]_reg/Q -> u_header_collect.difference_y[16]_reg/D
   u_slice_decoder      -0.624     11     -2.530  u_slice_decoder.best_magnitude[0][0]_reg/Q -> u_slice_decoder.pls_length[10]_reg/D

The egress admission logic subtracted the read row from the write row, compared the
difference and fed the result to every admission register in one cycle
(``even_row`` and ``read_row`` to ``row_open``, ``even_row`` and the descriptors). In
``1d7069d`` the count of rows in use and the room test are registers of their own.
