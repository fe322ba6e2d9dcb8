r47: release 2.0, the RTL revision laid out anew
=================================================

Run r47 lays out the revised RTL with the flow of release 1.0, unchanged: ``make gds
THREADS=8`` in a scratch copy of the working tree at commit ``e2b23be`` (whose flow
inputs are those of ``335844d``), then ``make signoff THREADS=8`` from a clean clone of
``335844d`` with ``build`` linked to that build, which found every stage up to date and
ran the views, the sign-off command with ``--record``, the layout checks and the RTL
checks. Two defects of the released RTL are mended in it. Both change logic, so the
layout is new rather than an ECO of release 1.2.

Miss limit
----------

After the ``MISS_LIMIT``-th consecutive miss in LOCK, frame sync returned to SEARCH and
took peaks again once that header's decision had passed. When a loss of signal was
followed by a new frame timing, the first SOF of the new timing lay inside the frame
of the header at the limit, which was already selected and being derotated. Its header
was decoded, counted in ``FRAMES_DECODED`` and selected, and ``tsa_loops`` then dropped
the decision without a count, because a frame whose start passes while another frame is
active is counted late only when it was armed. The stimulus of the new case
``tests/cases/miss_limit`` (``MISS_LIMIT`` 1, four frames, 746 zero symbols, four
frames of a new timing from index 6,718) read ``FRAMES_DECODED`` 9 and
``FRAMES_DELIVERED`` 8 on the released RTL.

Frame sync now holds off SEARCH peaks after a selected header at the limit until the
position reaches the end of its frame (``limit_hold``, set when the PLS code is decoded
valid and cleared at ``p + N``, or at the decision when the header is not selected). The
model follows the same rule. On the case the counters now agree (8 and 8 after the first
part, 15 and 15 at the end), and the released frame sync fails it:

.. code-block:: text

   check-miss-limit PASS: the bench passes +test=miss_limit, rtl/tsa_frame_sync.sv, build 50 s, run 0.261 s
   check-miss-limit-unmended PASS: the bench fails +test=miss_limit with 'FRAMES_DECODED read differs
     (cycle 4218)', .../miss_limit_unmended/tsa_frame_sync.sv, build 46 s, run 0.071 s

The first draft held off peaks after every header at the limit. With it the model lost
two real frames of ``test=invalid``, whose limit header decodes as an unselected
3,530-symbol frame over noise, so the hold was narrowed to selected headers, with
which all twelve cases are as before.

Derotation fanout
-----------------

``make check-fanout`` chose its registers by unit name (``u_carrier``,
``u_hyp_rotator``, ``u_correlator``), so the loops' registers that present the phase at
the derotation's second stage were never checked. The check now finds the pipelines
from the netlist: every register within 15 register stages upstream of the write data
of the egress FIFOs (found from the ``m_axis_tdata`` ports), and every register
upstream of the correlator's position records, in both cases stopping at registers that
feed back to themselves, which hold state rather than a stage. On the released RTL's
placed database (synthesis to placement of ``c0ffd3b`` at eight threads) it fails:

.. code-block:: text

   1645 derotation registers (2 egress FIFOs, 15 stages up from their write data), 2178 correlation
     registers (up from 182 position record bits)
      56  derotation  u_loops.carrier_index\[4\]_reg
      53  derotation  u_loops.carrier_index\[10\]_reg
      47  derotation  u_loops.carrier_index\[3\]_reg
      45  derotation  u_loops.carrier_phase\[12\]_reg
   check-fanout FAIL: largest fanout 56 sinks at u_loops.carrier_index\[4\]_reg, 3823 pipeline
     flip-flops checked (limit 24), 14 over the limit

Twelve of the 14 are the table index bits (``ph[13:8]``) of both lanes, each of which
feeds a whole 64-entry sine or cosine table. The other two are the copy of the start and
update flags that selects lane 0's gain, 24 sinks at synthesis and 25 once the scan
chain is stitched. The revised carrier reads each table in seven parts of its output
bits, each part from its own copy of the index (13 copies a lane, with the phase
register's own bits), and lane 0's gain select takes two flag copies. The copies carry
``keep`` and are loaded from one expression, and the sign-off's equivalence check
proves the netlist against this RTL. The derotation is still 16 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - released RTL
     - r47
   * - largest fanout of a pipeline register after placement
     - 56 (``u_loops.carrier_index[4]``), 14 over 24
     - 23 (``u_carrier.g_lane[0].is_sine[13]``)
   * - registers checked (derotation, correlation)
     - 1,645 and 2,178
     - 1,791 and 2,178
   * - logic cells synthesized; flip-flops
     - 92,043; 14,806
     - 91,814; 14,953

Layout
------

The flow ran in 1 h 43 min at eight threads, beside other jobs for part of it. Its
figures are on the kit's cell Liberty, with the flow's own estimates and extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - r47
     - r33 (its record)
   * - synthesis, scan, floorplan, grid
     - 1.7
     - 91,814 cells, 14,953 flip-flops
     - 92,043 cells, 14,806 flip-flops
   * - global placement, detailed placement
     - 10.1 and 2.3
     - -0.027 ns (a recovery path of the reset tree, repaired later)
     - -0.022 ns
   * - clock tree
     - 3.7
     - -0.004 ns
     - -0.016 ns
   * - global routing with its repair
     - 10.6
     - -0.018 ns, no overflow, 70% of the core; worst CORDIC path +0.004 ns
     - -0.015 ns; CORDIC +0.004 ns
   * - detailed routing
     - 28.0
     - no violation, 5,158,839 um of wire
     - no violation, 5,192,411 um
   * - routed repair with its extraction
     - 26.9
     - -0.708 ns before it, -0.398 ns after it (margin estimate)
     - -1.500 and -0.954 ns
   * - recovery with its extraction
     - 18.4
     - 5 nets cut, 163 cells made stronger in three rounds, -0.587 ns at the margin
     - -1.009 ns
   * - final database and GDS
     - 1.7
     - +0.102 ns setup, +0.047 ns hold at the fast corner, 119,469 cells, 71% of the core
     - -0.035 ns, 119,353 cells, 70%

The final report's worst setup path is ``u_header_collect.header_frequency[1]`` to
``stream_phase[23]``. The worst setup with the kit's Liberty is positive without the
timing ECO that release 1.0 needed, so release 2.0 is the flow's database as it stands.
The clock tree reads 2.391 ns of insertion and 0.463 ns of skew on the final database's
slow extraction (``make check-clock``), against 2.206 ns and 0.383 ns for release 1.0.

Sign-off
--------

The sign-off command ran on the build from 04:09 to 05:20 (71 minutes, the kit's extra
DRC deck 57 of them), with the views and the own checks beside it, and wrote 18
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 497 s
   PASS  power        4 of 4 items passed, 588 s
   PASS  lvs          11 of 11 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 4226 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tatoosh_tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r40)
     - r47
   * - worst setup, sign-off (func, slow)
     - +0.298 ns
     - +0.343 ns, a replay SRAM output to its capture register
   * - worst setup with the kit's Liberty, sign-off's parasitics
     - +0.069 ns
     - +0.102 ns (``runs/r47_port_report.txt``)
   * - worst CORDIC path at sign-off
     - +0.511 ns (r33)
     - +0.528 ns
   * - hold at the fast corner; with the kit's Liberty (estimate)
     - +0.075 ns; +0.052 ns
     - +0.064 ns; +0.047 ns, a replay SRAM data input
   * - port register skew from the mean, slow corner (clk, pclk)
     - 0.126 and 0.238 ns
     - 0.302 and 0.252 ns
   * - clock slew, typical corner
     - 76.2 ps
     - 87.9 ps
   * - static IR drop (VDD, VSS)
     - 0.152% and 0.136%
     - 0.184% and 0.106%
   * - workload power
     - 156.657 mW
     - 158.618 mW (``runs/r47_power_report.txt``)
   * - coverage, lines and branches
     - 99.7% and 98.3%
     - 99.7% and 98.4% (98.3% on the twelve runs alone)
   * - mutants
     - 27 of 30 and 16 of 20
     - 26 of 30 and 16 of 20

The power rose by 1.96 mW: the registers draw 71.5 mW against 70.3 mW and the clock tree
35.1 mW against 34.3 mW, for 147 more flip-flops (the index and flag copies and the
hold). The new survivor of the mutant draw is caught by the step proof of the header
angle unit (verification notes, section Surviving mutants). The release bars
(``make release``, at ``335844d`` on the same build, 28 minutes without the kit's extra
DRC rules, which the command leaves out for a release of over 10,000 cells) ran after
the recording run and gave **SIGNOFF PASS**, 30 passed, record 20 of 20 within its
bars.

Own checks
----------

``make signoff`` ended with exit 2, because three own checks failed on faults of their
own, not of the design:

- ``check-fanout`` and its self-test stopped with ``cannot run, no macro drives
  m_axis_tdata within 8 register stages``. With the SRAM Liberty loaded, as make loads
  it, ``all_registers`` returns the SRAM macros too, and the check took them for
  registers. It now tests for a macro first (``8bad075``).
- ``check-miss-limit-unmended`` stopped with ``without_limit_hold.patch does not apply``,
  because ``patch -o`` refuses an output path through a symbolic link, and ``build`` was
  a link to the cache folder. It now writes through standard output (``6ec7351``).

A first start of the run, at ``a1291e7``, was stopped after seconds because
``check-xprop`` could not compile ``tsa_carrier`` under Icarus 13 (``sorry: packed
array parameters are not supported yet``). The check now reads a copy with flat tables
that Yosys proves equal to the source (``check-xprop-copy-selftest`` fails on a changed
copy). A second start was stopped because the RTL checks held make's three job slots
ahead of the sign-off run, which now starts first.

The three checks passed on the same build from a clean clone of ``8bad075``, and every
other own script passed in the run. ``make layout-checks-release rtl-checks`` then ran
every own script and self-test again on that build at ``8bad075`` (four threads) and
exited 0, with these lines among its 25 passes and the floorplan check's on both databases:

.. code-block:: text

   check-fanout PASS: largest fanout 23 sinks at u_carrier.g_lane\[0\].is_sine\[13\]_reg, 3969 pipeline
     flip-flops checked (limit 24)
   check-miss-limit-unmended PASS: the bench fails +test=miss_limit with 'FRAMES_DECODED read differs
     (cycle 4218)'
   check-clock PASS: insertion 2.391 ns (limit 2.700), skew 0.463 ns (limit 0.600) over 14282 clk sinks
   check-scan PASS: 9 chains shifted 15529 bits intact at 25 MHz, 14953 flip-flops
   check-views PASS: all 10 rows within 0.020 ns
   check-angle-proof PASS: one step equals the frozen step's next state in all 16 cases
   check-xprop PASS: no unknown control or valid data output over 735 clk and 307 pclk cycles after reset
   check-miss-limit PASS: the bench passes +test=miss_limit, rtl/tsa_frame_sync.sv
   check-angle-proof-mutant PASS: width16_cycle6: the next state differs from the frozen step's
   pass  utilization at floorplan 63.10 % (54 % at rtl freeze, 53 to 64.5 % in the fixed outline)

Not run or open
---------------

- The ``make signoff`` run itself did not end with exit 0. Its sign-off command gave
  SIGNOFF PASS, and the checks that failed in it passed afterwards on the same build.
- The margin of +0.42 ns after global route on the CORDIC paths is missed as before
  (+0.004 ns).
- The power goal of release 1.2 does not bind release 2.0's configuration and is not
  met (158.618 mW against 151.96 mW).
- Hold with the kit's Liberty at the fast corner, +0.047 ns, is an estimate on the kit's
  -55 C SRAM view.
