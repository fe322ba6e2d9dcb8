r46: one make signoff over releases 1.0, 1.1 and 1.2 from a clean checkout
==========================================================================

``make signoff THREADS=8`` from a clean clone of ``8b05e0f``, with ``build/`` a link to
an empty folder under /var/cache and the project's parent folder beside the clone. The
target rebuilt release 1.0's flow, the timing ECO of release 1.1 and the power ECO of
release 1.2, ran the sign-off command with ``--record`` on each release one after
another, the own checks of each release's layout and views beside them, and the RTL
checks once. It started at 08:52 and ended at 13:48, a wall time of **4 h 55 min 43 s (17,743 s)**
against the limit of five and a half hours, and exited 0.

.. list-table::
   :header-rows: 1

   * - configuration
     - release
     - verdict
   * - ``signoff/tatoosh_tsa.toml``
     - 1.0
     - **SIGNOFF PASS**, 29 passed, N/A: frozen, rebuilt, levels, faults, record
   * - ``signoff/tatoosh_tsa_eco.toml``
     - 1.1
     - **SIGNOFF PASS**, 30 passed, N/A: rebuilt, levels, faults, record
   * - ``signoff/tatoosh_tsa_power.toml``
     - 1.2
     - **SIGNOFF OPEN** (not signed off), 29 passed, open: ``goals``

Release 1.2's only open item is its power goal, listed in ``signoff/pending`` since
r45: ``power_mw`` 156.34 against at most 151.96. The target's condition of SIGNOFF PASS
on every configuration therefore holds for releases 1.0 and 1.1 and not for release 1.2,
whose verdict is OPEN at best while that goal stays listed. Every own script passed on
every release.

Every stage came out as in the runs that made the releases: the netlists of the three
final databases and the three routed layout pictures are byte-identical to those of
r37 (release 1.0), r40 (release 1.1) and r45 (release 1.2), and every recorded figure
is equal to the one in ``runs/signoff.csv`` before the run.

Schedule
--------

A sign-off run holds up to 39 GiB in its first half hour, mainly Yosys (19 GiB) beside
the command's own process (20 GiB), and about 28 GiB after it, when its single-threaded
extra DRC deck is the last part. An ECO stage takes 8.4 GiB. In ``make signoff`` the
three sign-off runs therefore follow one another, release 1.1's run waits for the power
ECO stage, and each ECO stage starts only when 14 GiB have stayed free for eight minutes
(``flow/wait_for_memory.sh``, new at ``8b05e0f``). ``make -j 3`` runs the builds, views
and own checks beside them.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - RTL checks (angle proof and bench, counter bench, four-state check, their self-tests)
     - 08:52
     - 09:12
     - beside the flow
   * - release 1.0 flow, synthesis to GDS
     - 08:52
     - 10:34
     - 102
   * - release 1.0 sign-off run
     - 10:34
     - 11:30
     - 56
   * - release 1.0 views and layout checks
     - 10:34
     - 10:58
     - beside the sign-off run
   * - timing ECO stage (waited 37 minutes for memory), finish and GDS
     - 11:12
     - 11:27
     - 15
   * - power ECO stage (waited 8 minutes), finish and GDS
     - 11:35
     - 11:53
     - 18
   * - release 1.1 sign-off run
     - 11:51
     - 12:50
     - 58
   * - release 1.2 sign-off run
     - 12:50
     - 13:47
     - 57

The largest memory in use was 42.4 GiB (43,404 MiB at 10:44:56), in release 1.0's
sign-off run with its layout checks beside it and no ECO stage: the command's process
held 19.7 GiB and two KLayout decks 7 GiB, and an own layout check in OpenROAD had
taken 5 GiB two minutes before. The gate
held the timing ECO stage until 11:11, in that run's last part; an ECO stage beside the
peak would have needed about 51 GiB of the machine's 47.2.

Release 1.1's sign-off run waited 21 minutes after release 1.0's for the power ECO
stage, which the memory gate had kept back for 8 minutes and which then took 16. Starting
the power ECO stage beside release 1.0's sign-off run, as soon as release 1.1's database
exists, would save most of that.

Flow stages of release 1.0
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r46, minutes at 8 threads
     - r37, minutes at 8 threads (its record)
   * - synthesis, scan, floorplan and grid
     - 1.3
     - 0.9 for synthesis
   * - global placement and its repair, detailed placement
     - 8.5 and 2.7
     - 8.3 and 1.9
   * - clock tree
     - 2.2
     - 1.7
   * - global routing with its repair
     - 8.6
     - 7.9
   * - detailed routing
     - 22.9
     - 22
   * - routed repair with its extraction
     - 29.4
     - 22.5
   * - recovery with its extraction
     - 23.6
     - 21.8
   * - final database and GDS
     - 1.6
     - 1.2

The routed repair took 7 minutes longer than in r37 with nothing beside it, and its log
reports the same repairs and slack.

Sign-off
--------

::

   SIGNOFF PASS tatoosh_tsa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tatoosh_tsa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   OPEN  goals        9 of 10 items passed, 0 s
           fail power_mw: 156.34 (at most 151.96) [open: 156.335 mW at sign-off (run r45), ...]
   SIGNOFF OPEN tatoosh_tsa_power (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

DRC (the kit's main and extra decks) and LVS passed on all three, DRC in 3,398, 3,491
and 3,434 seconds, most of each run. The 54 recorded figures that it wrote
to ``runs/signoff.csv`` leave the file as it was, with r33's, r40's and r45's figures: setup
+0.205, +0.298 and +0.297 ns, hold at the fast corner +0.075, +0.075 and +0.071 ns,
power 156.657, 156.657 and 156.335 mW.

Own checks
----------

Every own script passed on each release, with the same figures as in r37, r40 and r45:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
     - release 1.2
   * - scan shift, nine chains at 25 MHz
     - 15,382 bits intact
     - 15,382 bits intact
     - 15,382 bits intact
   * - fanout after placement (limit 24)
     - 23
     - 23
     - 23
   * - clock insertion and skew over 14,135 ``clk`` sinks
     - 2.206 ns and 0.383 ns
     - 2.206 ns and 0.383 ns
     - 2.210 ns and 0.387 ns
   * - floorplan on the final database (placed database)
     - 62.91% (62.89%)
     - 62.91%
     - 62.85%
   * - views against the netlist and SPEF (limit 0.020 ns)
     - 10 of 10 rows
     - 10 of 10 rows
     - 10 of 10 rows
   * - self-tests of the fanout, clock, scan and views checks
     - fail on their bad inputs, as they must
     - as release 1.0
     - as release 1.0

The RTL checks ran once: the four-state reset check (no unknown control output over
735 ``clk`` and 307 ``pclk`` cycles), the header angle unit's proof (16 of 16 cases) and
bench (0 mismatches over 20.7 million cycles), the counter unit bench, and their
self-tests and mutant replays, each failing on its bad input.

Not run: the release bars. They need runs of their own (``make release``,
``make timing-eco-release``, ``make power-eco-release``), and were last applied in r37,
r40 and r45.
