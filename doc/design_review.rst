Design review
=============

The plan was reviewed before design work from the requirements and the plan alone,
and again later from the same two documents. Each row is a case that failed against
the plan, worked through step by step, with the change that followed and the test or
run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame whose SOF lands in lane 1, or after a one-symbol beat, has every later
       boundary inside a beat. Sent as whole beats, a symbol leaves under the wrong
       TUSER and TLAST. Split, each frame needs one beat more than it has cycles, and
       the FIFO fills.
     - high
     - Symbols keep their lanes up to the FIFO write. Each kept symbol is steered by
       its frame index (even to FIFO 0, odd to FIFO 1) with a write pointer per FIFO,
       and both FIFOs are read at one address. The delay lines shift by the kept count.
     - bench ``test=lane1`` (lane-1 starts and one-symbol beats in SOF, header and
       payload, all slices selected, 16-cycle latency and bit-exact output for every
       symbol)
   * - R2
     - One domain reset alone upsets the commit toggle. ``presetn`` after an odd count
       of commits looks like a commit of cleared values, and ``rst_n`` after an even
       count leaves a written value unloaded while APB reads it back.
     - high
     - Each domain's reset state is synchronized into the other, the receiver ignores
       the sender in reset and re-baselines on release, the core reloads every shadow
       after ``rst_n`` before its first decision, and status reads during ``rst_n``
       return PSLVERR.
     - bench reset runs, each reset alone in mid-traffic after odd and even commit
       counts, with an access in the first cycle after the reset ends
   * - R3
     - After a long absence a wrapping age counter gives a wrong restored phase, and
       the first pilot block comes after the 1,440-symbol bound.
     - high
     - The stored phase is referred to the 24-bit symbol index, which is exact for any
       absence. Every frame starts from its own header phase and relocks at its header
       block.
     - bench ``test=relock`` (long absences, a 180-degree phase jump), ``FIGURE
       relock_symbols``
   * - R4
     - The header is decoded with no carrier reference. At 90 degrees the pi/2-BPSK
       soft values vanish, and midway between hypotheses the identifier's correlation
       falls by 34 dB.
     - high
     - Phase from the SOF segment sums and fine frequency from the angle of their
       differential product are removed from the 192 soft values before descrambling.
     - bench ``test=carrier`` (offsets midway between hypotheses, phases 0, 90 and
       180 degrees)
   * - R5
     - With one 64-point transform for the slice identifier, the pair sums are zero
       when the pair bit is set, and half the identifiers decode at random.
     - high
     - Pair sums and pair differences are both transformed and the maximum is taken
       over all 256 codewords, on one shared engine.
     - bench ``test=carrier`` (every slice identifier and every supported PLS code)
   * - R6
     - A two-entry skid buffer behind the FIFO read loop either loses beats when
       TREADY falls or limits reads to 2/5 beat per cycle.
     - high
     - An output queue of ten beats beside the east pins, filled by credits from
       registered state. TREADY drives only its select and enables.
     - bench ``test=workload`` (TREADY high, throughput figure) and
       ``test=backpressure`` (one, two and random-cycle drops)
   * - R7
     - Under backpressure every frame can shrink to one TLAST beat, so the descriptor
       queue would need 511 entries, and an overflow with the reserve in use has no
       entry for TLAST.
     - medium
     - Four descriptors. A frame is admitted only with a free descriptor and room for
       its first row and a reserved last row, else dropped whole and counted.
     - bench ``test=overflow`` (TREADY pulsing once per frame, long holds)
   * - R8
     - Configuration lands word by word at unpredictable cycles, for example a loop
       gain mid-frame, or a mask half old and half new at a decision.
     - medium
     - Staged registers and one commit handshake. The mask applies at the next
       decision, and loop settings at the next frame start at the derotator.
     - bench ``test=config``, mask and loop gains changed in mid-traffic, bit-exact
   * - R9
     - The unit budgets lie below their arithmetic. The total is about 42,000 cells at
       ``N_HYP`` = 3, and ``N_HYP`` = 2 saves only about 4,300.
     - medium
     - Budgets re-derived, one shared transform engine, outline sized from the first
       synthesis, ``N_HYP`` chosen from the measured count.
     - run r01 (85,702 cells at 3, 77,208 at 2, ``N_HYP`` = 2 chosen)
   * - R10
     - About 500 core-clock registers of the APB block in the far northeast leave under
       0.2 ns of insertion margin.
     - medium
     - Only the ``pclk`` side sits in the northeast, and the core side sits in the
       centre beside its consumers, in a fence of its own. The first region stopped
       timing-driven placement (run r04), so the nets of over 1,000 loads are now left
       unbuffered until placement ends.
     - run r06, with every one of the 743 core-side registers inside the centre
       (``make check-floorplan``), and ``make check-clock`` over every ``clk`` sink
   * - R11
     - Each derotator I and Q bit feeds two 12x14 multipliers (28 inputs), over the
       24-sink limit.
     - medium
     - I and Q are registered once per multiplier in the transport stage before it.
     - ``make check-fanout`` over every register of the derotation and correlation
       pipelines, chosen by stage (run r47, at most 23 sinks)
   * - C1
     - The SOF-only frequency estimate is noisy. The identifier's mean phase lies about
       141 symbols from the SOF centre, so at 5 dB about 28% of headers turn by over
       90 degrees and decode to another valid identifier.
     - high
     - The PLS code is decoded first with the SOF estimate. A second estimate over the
       90 known symbols (the SOF and the PLS code, modulated again from the decoded
       code) gives the phase and frequency for the identifier and for the frame start.
       The decision comes 60 cycles after the last header symbol. The header decode is
       supported from 10 dB Es/N0, with a header error rate of 5.1e-4 there.
     - bench ``test=header_noise`` (50 headers at 10 dB across the acquisition range and
       every phase quadrant, TUSER against what was sent)
   * - C2
     - An SOF threshold or step committed wrongly stops detection, and a corrected
       value waits for a frame start at the derotator that can never come.
     - high
     - Correlator settings apply at once while frame sync searches, otherwise at the
       next predicted frame position. Only loop settings wait for the derotator.
     - bench ``test=config`` (threshold too high, corrected while searching)
   * - C3
     - With holes in the input, a header can take longer than the replay delay allows,
       so the frame leaves the replay buffer before its decision.
     - high
     - The longest header duration is stated in the specification, section Derotation
       and gain. A frame whose decision misses its first symbol at the replay output is
       dropped whole and counted in ``FRAMES_LATE``.
     - bench ``test=gaps`` (sparse input and a long gap inside a header)
   * - C4
     - With ``presetn`` alone, the cleared toggle can reach the core one cycle before
       the reset state, which then loads staged registers that the reset has cleared.
     - high
     - The staged registers and the toggle are cleared on ``pclk`` only after the core
       has acknowledged the APB reset and blocked loads, and the toggle passes one more
       stage than the reset state.
     - bench reset runs. The synchronizer skew itself does not occur in simulation, so
       the fix rests on the structure stated here.
   * - C5
     - A core reset alone reloads from staged registers that software is half-way
       through writing, so a mixed mask is used until the next commit.
     - high
     - A ``pclk`` flag set by any staged write and cleared by commit holds the reload
       until the next commit, and no decision is made until the reload.
     - bench reset runs (``rst_n`` with uncommitted staged writes)
   * - C6
     - Overflow in a frame that starts in lane 1 can leave the two FIFOs a row apart,
       and every later frame pairs symbols from different rows.
     - high
     - Truncation is decided only at even frame indices, the odd partner of an accepted
       even symbol is always written, and the truncated frame ends in the reserved row
       with TKEEP 2'b01.
     - bench ``test=overflow``
   * - C7
     - At the reset loop gains about a third of a slice's early revisits end their frame
       unlocked, because the frequency stored after a short frame was corrected only at
       the header block and the first visit started from the SOF-only estimate. The
       relock run passed only with ``LOCK_SHIFT`` 2 and warm-up visits.
     - high
     - Every frame starts from the second header estimate's phase. It takes the stored
       frequency only when the stored frame locked at its header block and ended its
       last block with a positive in-phase sum, and the second estimate's frequency
       otherwise. ``LOOP_KP`` resets to 3072. Frames with exactly one pilot block that
       start from the header's frequency still end unlocked in some cases (7.4% without
       noise), as the specification's relock table states.
     - bench ``test=relock`` at the reset configuration with no warm-up visits,
       revisits after the shortest and longest frames and after 180-degree phase turns

Review of the header estimate change
------------------------------------

The change for cases C1 and C7 was reviewed in the same way, independently of its
design, from the requirements, the changed specification sections and, for their
definitions, the unchanged sections on the frame format, number formats and
acquisition. The review worked headers at the floor and across the acquisition range,
holes around the decision, fixed-point widths, and restored slices through it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A frame with exactly one pilot block (20 to 32 slots) that starts from the
       header's frequency keeps most of that estimate's error until its pilot block,
       about 1,331 times the frequency error in phase, so at 26 dB 57% of them end
       unlocked, and so does about a third of first revisits of a slice first seen in
       such a frame.
     - high
     - The stored frequency is now trusted when its frame locked at the header block and
       ended its last block with a positive in-phase sum, which includes frames without
       a pilot block. Of four start rules compared on 18,000 revisits at each Es/N0,
       this one had the fewest failures (556 at 26 dB against 1,756 before). One-pilot
       frames that start from the header's frequency still end unlocked in some cases,
       which the relock table in the specification states.
     - bench ``test=relock`` and the specification's relock table
   * - H2
     - With frames of one slice back to back, the next frame's start values seemed to
       need a write-back that comes after the previous frame's last symbol.
     - high as read
     - Not a fault of the design. The start values are taken from the previous frame's
       live loop registers, or from its retire registers while its write-back is
       pending, and they are final at least 26 symbols before its last symbol. The
       context store text now says so.
     - bench ``test=gaps`` (back-to-back frames of one slice, bit-exact)
   * - H3
     - The start phase is carried back to index 0 with the header's frequency but
       carried forward with the stored one, which adds phase error at the header block
       of a restored slice.
     - low
     - Not changed. A start phase corrected by 45 times the difference of the two
       frequencies gave no fewer failures in the comparison of H1 (15 relock misses at
       22 dB with and without it).
     - the comparison of H1
   * - H4
     - If ``25 * f24 + 1`` were wrapped to 24 bits before the shift, a fine frequency
       beyond 93.6 degrees a symbol would give a phase 180 degrees off.
     - low
     - The specification states a 25-bit signed intermediate, which the model and the
       RTL already use.
     - bench ``test=header_noise`` and ``test=carrier`` (offsets at the range edges)


Closure review
--------------

The sign-off run r32 left one miss, and its record gave two further cases. Both are
changes of implementation, not of arithmetic or schedule, so the specification's
behaviour and tables stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The header CORDIC's step takes two micro-rotations a cycle through two
       carry-propagate adders in series, with the first sum's sign steering the
       second. The path is 43 to 50 cells deep, near zero slack after the clock tree
       stage and 0.262 ns short at sign-off after six physical attempts.
     - high
     - Both outcomes of the second micro-rotation are summed from the registers in
       carry-save rows, since a first sum shifted right by k equals its shifted operands'
       sum plus the carry into bit k. The first sum's sign and that carry pick the
       result, so one carry-propagate adder remains on each path. The decision latency
       is unchanged.
     - ``make check-angle-proof`` (one step equal to the frozen step for every state
       whose first sums fit the working width, both widths, every cycle),
       ``make check-angle-bench`` (unit bench against the frozen module), the
       placement and global-route trials of run record r33, sign-off ``slack`` of run r33
       (+0.511 ns on the units' worst path)
   * - D2
     - The clock tree stage predicts the global-routed slack of the worst paths about
       1 ns too kindly, so ideas judged at placement are misjudged.
     - medium
     - The router's estimate joins every pin to its gcell centre (about 3.7 um of
       Metal2 a pin), which the detailed routes do not have. The extracted capacitance
       of r32's worst paths equals the placement estimate's. Placement now estimates
       wires at the slow corner's capacitance, and the global-route stage is timed and
       repaired on that estimate, with the router's own estimate reported beside it.
     - run record r33 (one path at both stages before and after, and the 20 worst
       endpoints against sign-off)

Release review
--------------

Release 1.0 (run r33, release bars in r37) was read again as a chip team would read
the hand-off. The review gave three cases. None changes the specification, the RTL or
the base flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The block is signed off on the platform's copy of the cell Liberty (revision
       0.1.3), while the flow and the views read the kit's current one (revision 0.1.4),
       about 3% slower. On release 1.0's layout the worst setup path at the slow corner,
       ``u_slice_decoder.level_magnitude[0][31]`` to ``row_best_magnitude[0][6]``, has
       -0.035 ns with the kit's Liberty on the flow's extraction, so a chip team that
       times the block with that Liberty finds it failing at 120 MHz.
     - high
     - Release 1.1, a timing ECO on release 1.0's routed database that only sizes cells
       and adds buffers (``make timing-eco``), with its own sign-off configuration, a
       frozen table against release 1.0's database and its own goals.
     - run r40: sign-off of the ECO configuration (SIGNOFF PASS, worst setup +0.298 ns),
       ``make timing-eco-port-report`` (worst setup with the kit's Liberty +0.069 ns on
       that run's parasitics), the release bars on it; run record r39 for the first
       attempt (+0.015 ns)
   * - E2
     - ``make check-clock`` read the clock tree stage's database without parasitics by
       default and gave 2.888 ns of insertion and 0.621 ns of skew, over both limits,
       against 2.206 ns and 0.383 ns on the final database with its slow SPEF.
     - medium
     - The check's estimate took the platform's clock wire (2.49 ohm a micron) while the
       tree is built and routed on Metal4 (0.63). On the longest clock path the six long
       trunk and branch nets account for 0.52 ns of the 0.76 ns. The check now reads the
       final database and its slow SPEF by default, and estimates clock wires on Metal4
       where there are no routes (2.254 ns and 0.310 ns on the clock tree stage).
     - ``make check-clock`` as ``make signoff`` runs it; run record r38 (the clock path
       under both estimates and extracted)
   * - E3
     - Two mutants survive in high counter bits (``frames_delivered[15]`` stuck at 0,
       bit 12 of the ``frames_truncated`` increment stuck at 0), which the system
       testbench cannot reach in its budget.
     - low
     - A unit bench of ``tsa_apb_regs`` that drives the counters past both bits and
       reads them over APB.
     - ``make check-counter-bench`` and its two mutant targets (in CI), which fail the
       mutants with 6,940 and 9,643 mismatches

Release 1.1 review
------------------

Release 1.1 (run r40) was read in the same way. The review gave five cases, none of
which changes the RTL, the constraints or the base flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The floorplan check stops on release 1.1's routed database. It counts fill, tree
       and repair cells as utilization (92.65%) and then fails on a routed wire, so
       ``make timing-eco-signoff`` and with it ``make signoff`` end FAILED, and the 32
       cells that the ECO moved are never held to the floorplan targets.
     - medium
     - The check counts only the cells that placement counts, with repair buffers, ties,
       tree buffers, hold delay cells and physical-only cells left out, traces the
       chains through hold delay cells, and reads no routed wire. Routed signal layers
       stay with the sign-off's ``routing`` check. ``make check-floorplan`` takes the
       database in ``CHECK_FLOORPLAN_DB``, and ``make signoff`` runs it on each
       release's final database.
     - ``make check-floorplan`` on release 1.0's placed and final databases (62.89% and
       62.91%) and on release 1.1's final database (62.91%), every item passing;
       ``make check-floorplan-bad`` still failing; run record r40
   * - F2
     - The README's tables of views, commands and folders, and release 1.0's table of
       open items, had rows with one cell more than their header, so they did not
       render.
     - low
     - The tables are mended, and what release 1.1 changed is said below each table.
     - reading the README
   * - F3
     - The integration notes, section Limits of the views, still said that the release
       run had given no verdict on r33's build.
     - low
     - The section gives the release runs r37 and r40 and what was not run on either.
     - reading the notes
   * - F4
     - The Liberty views are never timed against the netlist and SPEF that they stand
       for, and the sign-off command does not judge a block's Liberty against its
       layout, while a chip team times the block with the views.
     - medium
     - An own check, ``make check-views``, times the worst setup and hold slack of every
       interface at each corner once flat and once on the Liberty views in a wrapper
       under the same constraints, and fails on a difference over 20 ps. On the first
       views it failed at the outputs by up to 0.148 ns: the clock-to-output arcs held
       the constraints' port loads, and one arc cannot carry the early and the late
       clock-to-output. The views are now written without port loads, with an early
       view beside the late one at each corner.
     - ``make check-views`` on release 1.2's views in run r45, every interface within
       0.001 ns; ``make check-views-selftest``, which reads the fast views as the slow
       ones and the late views for hold, and fails on 10 and 4 of 10 rows
   * - F5
     - Both constraint files load ``m_axis_*`` with 25 fF, which also matches the input
       ``m_axis_tready``. The modelled driver of that input then drives 31.97 fF in
       place of 6.97 fF, so setup from the port is timed 0.052 ns pessimistically and
       hold 0.040 ns optimistically at the slow corner.
     - low
     - The frozen constraints stay. The next base-layer revision loads only the 67
       egress outputs.
     - the paths from ``m_axis_tready`` on r40's sign-off layout and parasitics with
       the frozen constraints and with outputs loaded only (integration notes, section
       Constraints): setup 1.096 against 1.148 ns and hold 0.654 against 0.613 ns at
       the slow corner, 2.802 against 2.821 ns and 0.203 against 0.186 ns at the fast
       corner

F1 to F5 are fixed or measured in the work for release 1.2 (runs r40 and r45).
