Tatoosh-TSA interface specification
===================================

``tatoosh_tsa`` takes two symbols per cycle on ``s_axis``, delivers the selected
frames derotated and gain-scaled on ``m_axis`` and is configured over APB4. The
arithmetic and the frame format are defined in the Tatoosh-TSA specification, and
the reference model computes every delivered symbol from them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active, asynchronous assert, released on ``clk``
   * - ``s_axis_tdata``
     - in
     - 48
     - ``clk``
     - ``{Q1, I1, Q0, I0}``, 12-bit signed, lane 0 first in time
   * - ``s_axis_tkeep``
     - in
     - 2
     - ``clk``
     - one bit per lane, a low bit is a hole
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - low makes the whole beat a hole, and there is no TREADY
   * - ``m_axis_tdata``
     - out
     - 48
     - ``clk``
     - derotated and scaled symbols, same packing
   * - ``m_axis_tkeep``
     - out
     - 2
     - ``clk``
     - 2'b11 on every valid beat except the last beat of a truncated frame, which
       has 2'b01
   * - ``m_axis_tuser``
     - out
     - 15
     - ``clk``
     - ``{PLS code[6:0], slice identifier[7:0]}``, constant over a frame
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, up to 50 MHz, asynchronous to ``clk`` (section APB)
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active, asynchronous assert, released on ``pclk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     -
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - byte strobes, honoured on every writable register
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - valid in the access phase of a read with ``apb_pready`` high
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - low only for the waits listed below
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - valid with ``apb_pready`` high
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``clk``
     - core scan chains
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - 1
     - ``pclk``
     - APB scan chain

Symbol input
------------

A beat is sampled at every rising edge of ``clk``. Lane ``l`` holds a symbol when
``s_axis_tvalid`` and ``s_axis_tkeep[l]`` are both 1. Symbols are indexed in the
order lane 0, lane 1, beat after beat. Any pattern of holes is accepted, at two
symbols per cycle sustained, with no backpressure.

Egress
------

``m_axis`` follows AXI4-Stream, and a presented beat stays unchanged until it
transfers. ``m_axis_tdata`` lane 0 carries frame symbol ``2i`` and lane 1 symbol
``2i + 1`` of the frame's ``i``-th beat. A delivered frame is every symbol of the
frame, header included, in order. With ``m_axis_tready`` high
and the egress empty, a beat is first presented right after the rising edge 532
cycles after the edge that sampled the later of its two symbols. Frames are
delivered in the order they arrive, and a frame is delivered whole, truncated or not
at all.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - frame not selected, or invalid PLS code
     - not delivered
   * - selected frame whose decision is presented fewer than 8 cycles before its
       first symbol is read from the replay buffer
     - not delivered, ``FRAMES_LATE`` counts it
   * - selected frame finds four frames waiting (admitted, TLAST beat not yet
       transferred), or fewer than two free FIFO rows
     - not delivered, ``FRAMES_DROPPED`` counts it
   * - only the reserved FIFO row free at an even frame index ``m`` of an admitted
       frame
     - symbols 0 to ``m`` delivered, the last beat has TKEEP 2'b01 and TLAST,
       ``FRAMES_TRUNCATED`` counts it and ``STATUS.OVERFLOW`` is set
   * - ``m_axis_tready`` low for up to 512 cycles at full input with every frame
       selected
     - nothing is lost

APB
---

The clock crossings between ``pclk`` and ``clk`` work at any ``pclk`` frequency up
to 50 MHz, with no relation to ``clk``. That is their functional range, and timing is
signed off at 50 MHz only.

Every access completes in two cycles (no wait state), except in the cases below,
where ``apb_pready`` stays low:

- A write to a configuration register or to ``COMMIT`` while a commit or a reload
  is in flight waits until the core has acknowledged the load.
- Any access after ``presetn`` rises waits until the staged registers have been
  cleared and a status copy taken after the reset has arrived, or until the core is
  seen in reset (about 10 ``pclk`` cycles).
- A ``COMMIT`` with bit 0 set also waits while the link to the core is down and the
  core still runs on loaded shadow registers. This is the case after ``presetn``
  until the core has acknowledged the link again.

``apb_pslverr`` is 1 for an address not in the table or not word aligned, a write
to a read-only register, and a read of a core status register (offset 0x080 and
above) while the APB side sees the core in reset or has not yet received a status
copy taken after the core's reset ended. Such a write changes nothing, and such a
read returns 0. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are registered, and
the access completes in the cycle after its setup phase.

Registers
~~~~~~~~~

Configuration registers are staged on ``pclk`` and reach the core only through
``COMMIT``. A read returns the staged value. A write with ``apb_pstrb`` 0 changes
nothing and does not set ``COMMIT`` bit 1. Status registers are copies on ``pclk``
that the core refreshes continuously. When a status read completes, its copy is at
most 9 ``pclk`` cycles plus 5 ``clk`` cycles old (0.22 us at 50 MHz), which is within
1 us for any ``pclk`` from 10 MHz up. Each status copy is taken in one ``clk`` cycle,
so the fields of one read belong together.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5453_4131
     - block identifier
   * - 0x004
     - ``COMMIT``
     - RW
     - 0
     - Written, bit 0 commits and bit 1 (with bit 0) clears the sticky status. Read,
       bit 0 is a commit or reload in flight, bit 1 is staged registers written since
       the last commit, and bit 2 is the core out of reset and waiting for a commit to
       reload.
   * - 0x008
     - ``SOF_THRESHOLD``
     - RW
     - 3600
     - [20:0] peak threshold on ``Mbest``
   * - 0x00C
     - ``HYP_STEP``
     - RW
     - 0x0400
     - [15:0] half hypothesis spacing, signed, 2^-16 cycle per symbol
   * - 0x010
     - ``SYNC_CTRL``
     - RW
     - 0x0000_4803
     - [3:0] ``MISS_LIMIT`` (0 acts as 1), [15:8] ``MAX_SLOTS``
   * - 0x014
     - ``LOOP_KP``
     - RW
     - 3072
     - [15:0] phase gain
   * - 0x018
     - ``LOOP_KF``
     - RW
     - 64
     - [15:0] frequency gain
   * - 0x01C
     - ``LOOP_KA``
     - RW
     - 900
     - [15:0] amplitude gain
   * - 0x020
     - ``GAIN_INIT``
     - RW
     - 1024
     - [11:0] gain of a slice with no valid context
   * - 0x024
     - ``TARGET``
     - RW
     - 1024
     - [11:0] delivered pilot amplitude
   * - 0x028
     - ``LOCK_SHIFT``
     - RW
     - 3
     - [2:0] lock window, ``S.re > 0`` and ``|S.im| << LOCK_SHIFT <= S.re``
   * - 0x040 to 0x05C
     - ``MASK0`` to ``MASK7``
     - RW
     - 0
     - ``MASKk`` bit ``i`` selects slice ``32k + i``
   * - 0x080
     - ``STATUS``
     - RO
     - 0
     - [1:0] sync state (0 SEARCH, 1 VERIFY, 2 LOCK), [2] a superframe start has
       been seen, [3] lock flag of the current or last frame at the derotator,
       [4] sticky overflow, [5] shadow configuration loaded since core reset
   * - 0x084
     - ``SUPERFRAME``
     - RO
     - 0
     - [15:0] superframe count, [31:16] frame within the superframe
   * - 0x088
     - ``FRAMES_DECODED``
     - RO
     - 0
     - [15:0] decoded frames
   * - 0x08C
     - ``FRAMES_DELIVERED``
     - RO
     - 0
     - [15:0] frames admitted to the egress
   * - 0x090
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - [15:0] selected frames not admitted
   * - 0x094
     - ``FRAMES_TRUNCATED``
     - RO
     - 0
     - [15:0]
   * - 0x098
     - ``HEADERS_INVALID``
     - RO
     - 0
     - [15:0]
   * - 0x09C
     - ``FRAMES_LATE``
     - RO
     - 0
     - [15:0]
   * - 0x0A0
     - ``LAST_HEADER``
     - RO
     - 0
     - [6:0] PLS code, [15:8] slice identifier, [16] selected, of the last decision
   * - 0x0A4
     - ``DECISION_LATENCY``
     - RO
     - 0
     - [7:0] last, [15:8] largest since core reset, in cycles from the sample of
       header symbol 217 to the decision
   * - 0x0A8
     - ``RELOCK``
     - RO
     - 0
     - [15:0] relock symbols of the last frame that started from a valid context
       (0xFFFF if it ended unlocked), [31:16] its restored phase error
   * - 0x0AC
     - ``FREQUENCY``
     - RO
     - 0
     - [23:0] ``F`` at the end of the last frame that left the derotator, whether
       or not the egress admitted it
   * - 0x0B0
     - ``GAIN``
     - RO
     - 0
     - [11:0] ``G`` and [22:12] age at the end of the last frame that left the
       derotator, whether or not the egress admitted it

Counters wrap and are cleared only by core reset. ``FRAMES_DECODED``,
``HEADERS_INVALID``, ``LAST_HEADER`` and ``DECISION_LATENCY`` change at the select
decision (an invalid header is counted in the cycle in which its decision would
come). ``SUPERFRAME`` and ``STATUS[2]`` change when the PLS code is decoded, as given
in the Tatoosh-TSA specification, section Decision timing.

Commit and reload
~~~~~~~~~~~~~~~~~

Writing 1 to ``COMMIT`` bit 0 starts one handshake that loads every core shadow
register from the staged registers in one ``clk`` cycle. Bit 1 written with it
clears the sticky overflow at that load. Staged writes wait while the commit is in
flight, so the load always sees one consistent set. A commit written while another is
in flight waits, then starts its own.

A ``COMMIT`` written while the APB side sees the core in reset completes at once
without a handshake, and the reload when ``rst_n`` ends loads those values.
When ``rst_n`` is released, the core asks for a reload. If no staged register has
been written since the last commit, the staged values are loaded at once. Otherwise
the reload waits for the next ``COMMIT`` (``COMMIT`` bit 2 reads 1), so that a
half-written configuration is never loaded. Until the reload the core runs on the
registers' reset values, and no frame is selected. Headers decoded before it are still
counted and reported in ``LAST_HEADER``, with the selected bit 0.

The APB side takes the reload request between 5 ``pclk`` plus 7 ``clk`` cycles and
13 ``pclk`` plus 9 ``clk`` cycles after ``rst_n`` rises (8 to 17 ``pclk`` cycles at
50 MHz). A staged write made before then does not wait. It counts as written since the
last commit, so the reload waits for the next ``COMMIT``. Otherwise the reload starts
then, and later staged writes wait until it is loaded.

``presetn`` leaves the staged registers at their reset values and not written since
the last commit. A later ``rst_n`` alone therefore reloads the reset values, unless a
staged register is written first. ``MASK`` is then 0, ``STATUS[5]`` reads 1 and
``COMMIT`` reads 0, and no frame is selected until software commits. A ``presetn``
between the release of ``rst_n`` and the reload has the same effect, unless the reload
was in flight and the core loaded it before it saw the reset.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a commit loads in the cycle of a select decision
     - the decision uses the old mask, and the next decision uses the new one
   * - a commit while frame sync is in SEARCH
     - correlator settings apply from the cycle after the load
   * - a commit while frame sync is in VERIFY or LOCK
     - Correlator settings are latched at the next predicted frame position, which is
       still judged with the old values, and apply to the positions after it.
   * - a commit while a frame is at the derotator
     - the frame keeps its loop settings, and the new ones apply from the next frame
       start at the derotator
   * - two frames of one slice back to back
     - the second starts from the word that the first writes back (forwarded)
   * - context read and write-back in one cycle
     - the write goes first and the read follows one cycle later
   * - the FIFOs fill during an admitted frame
     - truncation at the next even frame index, as in the egress table
   * - ``rst_n`` asserted
     - Input beats are ignored, ``m_axis_tvalid`` is low and the waiting frames are
       lost. Once the APB side sees the reset (within four ``pclk`` cycles of the
       assertion), status reads return ``apb_pslverr``. Configuration reads and writes
       work, and a ``COMMIT`` completes at once.
   * - ``rst_n`` asserted while a frame is leaving on ``m_axis``
     - ``m_axis_tvalid`` and ``m_axis_tlast`` fall with the assertion, without waiting
       for ``m_axis_tready``, so the frame ends without a TLAST beat. Beats that
       transferred before the assertion stand. The rest of that frame, every frame
       waiting in the FIFOs and every descriptor are lost and never presented. The
       receiver must discard a frame that is open when ``rst_n`` is asserted.
   * - first frame delivered after ``rst_n`` rises
     - Its SOF is sampled after the release, and its select decision comes after the
       reload of the shadow configuration. It is delivered whole from its first symbol
       with its own TUSER and TLAST, and it starts from its own header's ``PHI_hdr``
       and ``F_hdr`` and from ``GAIN_INIT``, because the reset clears every slice's
       context. FIFOs and descriptors start empty, and the frame counters start from 0.
   * - first cycles after ``rst_n`` rises
     - Beats sampled at the first two rising edges are ignored, and the first kept
       symbol from the third edge on gets index 0. A status read returns
       ``apb_pslverr`` until the APB side has seen the release, then status from after
       the reset, never from before it.
   * - ``presetn`` asserted
     - The core keeps running on its shadow configuration until the next ``COMMIT``,
       or the reload after a later ``rst_n``, which loads the reset values (section
       Commit and reload). It keeps delivering frames, and no handshake starts or
       completes while ``presetn`` is low.
   * - first access after ``presetn`` rises
     - It waits until the staged registers are cleared and reads their reset values.
       Status reads return a copy taken after the reset.
   * - ``presetn`` during a commit in flight
     - the commit is either loaded whole before the core sees the reset, or not at
       all, and a cleared staged value is never loaded. The core keeps the shadow
       configuration that it had after that choice, old or new as a whole, and keeps
       deciding and delivering frames with it without a gap. After the release,
       ``COMMIT`` bit 0 reads 0, the staged registers read their reset values and the
       core does not load them until the next ``COMMIT``, or the reload after a later
       ``rst_n``.
