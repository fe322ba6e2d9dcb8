Tatoosh-TSA specification
=========================

Tatoosh-TSA is the time-slice acquisition front end of a DVB-S2X wideband receiver.
It takes two symbols per cycle from the tuner front end, finds every frame header,
decodes the header's PLS code and slice identifier, decides from a 256-bit mask
whether the demapper wants the frame, and delivers the wanted frames derotated and
gain-scaled on an AXI4-Stream port. Raw symbols wait in a replay buffer until their
frame has been decided, so every delivered frame is derotated from its first symbol.

The block is one flat level, ``tatoosh_tsa``, on IHP SG13G2. The core runs on ``clk``
at 120 MHz (the 960 MS/s ADC clock divided by eight, 240 Msym/s). The control port is
APB4 on ``pclk`` at 50 MHz, asynchronous to the core. The behaviour at the ports and
registers is specified in the Tatoosh-TSA interface specification. The reference
model (``model/tsa_model.py``) is the executable form of the arithmetic defined here,
and where the two disagree, this document is corrected first.

Frame format
------------

Symbols are numbered by a free-running 24-bit index ``T`` that counts kept input
symbols from the end of core reset (lane 0 before lane 1 within a beat). A frame
occupies consecutive indices. Frames are contiguous, so frame ``f + 1`` starts at
``T_f + N_f``.

A frame is a 218-symbol header followed by ``S`` slots of 90 payload symbols. After
every 16th slot that is not the last slot, a 36-symbol pilot block is inserted.

.. code-block:: text

   N = 218 + 90 * S + 36 * floor((S - 1) / 16)
   S = 12 + 4 * L             (L = PLS code bits 3..0)

So the shortest frame is 1,298 symbols (649 cycles at two symbols per cycle) and the
longest 6,842. Every frame length is even.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - frame index ``m``
     - field
     - content
   * - 0 to 25
     - start of frame (SOF)
     - 26 fixed bits, ``sof[m]`` = bit ``25 - m`` of 26'h18D2E82
   * - 26 to 89
     - PLS code
     - 7 bits, (64,7) biorthogonal code with pair repetition, scrambled
   * - 90 to 217
     - slice identifier
     - 8 bits, (128,8) biorthogonal code with pair repetition, scrambled

Every header symbol is pi/2-BPSK on the axes. A header bit ``u`` at frame index ``m``
is sent as ``(1 - 2u) * j^(m mod 2)`` times the signal amplitude. For ``m`` of 26 and
above, ``u[m] = c[m] XOR scr[m - 26]``, where ``c`` is the code bit and ``scr`` the
scrambling sequence. ``scr`` is the output of a 15-bit shift register ``r`` loaded
with 15'h4A3D at ``m = 26``. Each step computes ``b = r[14] XOR r[13]``, shifts
``r = {r[13:0], b}`` and outputs ``b``. ``scr[0]`` is the output of the first step
after the load.

The PLS code ``p[6:0]`` is encoded from ``q = p[6]``, ``s = p[5]`` and ``w = p[4:0]``
as 32 Reed-Muller bits ``a[i] = s XOR parity(w AND i)`` (``i`` = 0 to 31), each
sent twice as the pair ``(a[i], a[i] XOR q)`` at header indices ``26 + 2i`` and
``27 + 2i``. The slice identifier ``d[7:0]`` is encoded the same way from
``q = d[7]``, ``s = d[6]`` and ``w = d[5:0]`` over 64 Reed-Muller bits, at header
indices ``90 + 2i`` and ``91 + 2i``.

PLS code fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 6
     - superframe start
     - 1 on the first frame of a superframe
   * - 5 to 4
     - modulation
     - 0 QPSK, 1 8PSK, 2 16APSK, 3 not supported
   * - 3 to 0
     - length code ``L``
     - ``S = 12 + 4L`` slots

A PLS code with modulation 3, or whose ``S`` exceeds the programmed slot limit
(``SYNC_CTRL.MAX_SLOTS``), is invalid.

Payload and pilots
~~~~~~~~~~~~~~~~~~

Payload symbols are passed through without interpretation. Pilot symbols are
unmodulated, each ``+1`` on the real axis times the signal amplitude.

Data flow
---------

Symbols enter in lanes. Lane 0 carries the first symbol of a beat and lane 1 the
second, and each keeps its TKEEP bit. A beat with TVALID low, or with a TKEEP bit
low, carries a hole. Holes are never symbols and never take an index. Every unit
runs at a fixed rate of one beat per cycle, so every latency below is a fixed number
of cycles, whatever the holes.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``tsa_input``
     - registers the beat, masks the keep bits in reset, counts ``T``, fans the
       beat out to the replay buffer, the rotators and the header collector
   * - ``tsa_replay``
     - one 512x32 two-port SRAM a lane, written every cycle and read 511 cycles later
   * - ``tsa_hyp_rotator``
     - rotates every symbol by the phase ramp of each frequency hypothesis
   * - ``tsa_correlator``
     - SOF segment sums, differential metric, best hypothesis and peak picking at
       every symbol position
   * - ``tsa_frame_sync``
     - search, verify and lock, flywheel, superframe counter
   * - ``tsa_header_collect``
     - first estimate from the correlator sums, second estimate over the known
       header symbols, header soft values
   * - ``tsa_slice_decoder``
     - fast Hadamard transforms, maximum search, mask test, select decision
   * - ``tsa_context``
     - context SRAM, slice valid bits, same-slice forwarding, port arbitration
   * - ``tsa_carrier``
     - per-lane NCO with sin and cos, derotation, gain scaling
   * - ``tsa_loops``
     - frame tracking at the replay output, pilot-aided and header-aided loops,
       lock, write-back
   * - ``tsa_egress``
     - steering into two 512x32 FIFOs, admission, descriptors, output queue
   * - ``tsa_apb_regs``
     - APB4 slave, staged registers, commit handshake, core shadows and status

Numbers and rounding
--------------------

All values are two's complement unless stated. ``rnd(x, k)`` is
``floor((x + 2^(k-1)) / 2^k)`` (round half up), and ``sat_n(x)`` clamps ``x`` to
``[-2^(n-1), 2^(n-1) - 1]``. Phase is 16 bits, in units of 2^-16 cycle. Carrier phase
accumulators and frequencies are 24 bits, in units of 2^-24 cycle (per symbol for a
frequency), and their top 16 bits are the phase. Arithmetic on them is modulo 2^24.
``>>>`` is an arithmetic shift (floor).

Sine and cosine
~~~~~~~~~~~~~~~

The carrier generates 14-bit sine and cosine from a 16-bit phase ``ph`` with a
65-entry table and a first-order correction:

.. code-block:: text

   TS[i] = round(8191 * sin(2 pi i / 256))                    i = 0..64
   TD[i] = round(8191 * (2 pi / 256) * cos(2 pi i / 256))     i = 0..64
   quadrant = ph[15:14], i = ph[13:8], b = ph[7:0]
   s = clamp(TS[i]      + rnd(b * TD[i], 8),      -8191, 8191)
   c = clamp(TS[64 - i] - rnd(b * TD[64 - i], 8), -8191, 8191)
   (sin, cos) = (s, c), (c, -s), (-s, -c), (-c, s)   for quadrant 0, 1, 2, 3

``round`` here is to nearest with halves away from zero. ``scripts/gen_sincos.py``
generates the RTL table module from these formulas. The largest error
against the exact values is 3.54 LSB.

Coarse rotation
~~~~~~~~~~~~~~~

The acquisition path rotates by a 16-point table:
``CR[c] = round(127 cos(2 pi c / 16))``, ``CI[c] = round(127 sin(2 pi c / 16))``,
with ``c = ((ph + 2048) >> 12) mod 16`` for a 16-bit phase ``ph``.
``rot(x, c) = x * (CR[c] - j CI[c])`` on integer components.

Angle
~~~~~

``angle(x, y)`` is the 16-bit phase of the vector ``(x, y)`` by a 14-step CORDIC.
If ``x < 0``, the vector is negated and the start angle is 32768, else 0. Then for
``i`` = 0 to 13: when ``y >= 0``, ``(x, y) = (x + (y >>> i), y - (x >>> i))`` and
the angle gains ``A[i]``, else ``(x, y) = (x - (y >>> i), y + (x >>> i))`` and the
angle loses ``A[i]``. ``A`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, 3, 1. The result is taken modulo 2^16. The inputs are at most 24 bits signed,
and the working width must hold their growth (26 bits).

Acquisition
-----------

Hypothesis rotation
~~~~~~~~~~~~~~~~~~~

``N_HYP`` hypotheses (2 to 4) are searched at once. Hypothesis ``k`` (0 to
``N_HYP - 1``) rotates the symbol with index ``n`` by the 16-bit phase

.. code-block:: text

   theta[k](n) = ((2k - (N_HYP - 1)) * HYP_STEP * n)  mod 2^16

where ``HYP_STEP`` is the programmed half spacing, signed, in 2^-16 cycle per symbol,
and ``step[k] = (2k - (N_HYP - 1)) * HYP_STEP`` is the hypothesis frequency. The phase
is a function of the index alone, so a change of ``HYP_STEP`` leaves no history.
Positions whose 26 symbols include one sampled within 64 cycles after a ``HYP_STEP``
that differs from the one in force takes effect, and positions ``p < 26`` after core
reset, are not evaluated. Their ``Mbest`` is 0, and they are never peaks.

Each symbol ``y = (I, Q)`` is reduced to ``yq = (I >>> 4, Q >>> 4)`` and rotated:
``r = rot(yq, c(theta[k](n)))``, then ``rq = (clamp(rnd(r.re, 11), -8, 7),
clamp(rnd(r.im, 11), -8, 7))``.

Correlation
~~~~~~~~~~~

For every position ``p`` (the index of a candidate first SOF symbol) and every
hypothesis, the SOF is split into two coherent segments of 13 symbols. With
``v(i) = (1 - 2 sof[i]) * rq(p + i) * (-j)^(i mod 2)``:

.. code-block:: text

   S0 = sum of v(i), i = 0..12
   S1 = sum of v(i), i = 13..25
   D  = S1 * conj(S0)
   M  = |D.re| + |D.im|

The best hypothesis at ``p`` is the lowest ``k`` with the largest ``M``, and its
metric is ``Mbest(p)``. Position ``p`` is a peak when ``Mbest(p) >= SOF_THRESHOLD``,
``Mbest(p) > Mbest(p - 1)`` and ``Mbest(p) >= Mbest(p + 1)``. The correlator also
reports, for the best hypothesis, ``S0``, ``S1`` and ``theta_ref = theta[k](p)``.
``Mbest(-1)`` is 0.

Frame synchronisation
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - accepts a header at
     - next state
   * - SEARCH
     - a peak, when no header is being decoded, and after a selected header at the
       ``MISS_LIMIT``-th miss only from that header's ``p + N`` on
     - VERIFY if the PLS code is valid, else SEARCH
   * - VERIFY
     - the predicted position ``p + N``
     - LOCK if ``Mbest >= SOF_THRESHOLD`` there and the PLS code is valid, else SEARCH
   * - LOCK
     - the predicted position
     - SEARCH after ``MISS_LIMIT`` consecutive positions below the threshold, or
       at an invalid PLS code, else LOCK

A header with a valid PLS code is a decoded frame (``FRAMES_DECODED``) and goes to
the select decision. In SEARCH, peaks are ignored from the accepted peak until its
header's decision. In LOCK the header at the predicted position is decoded whatever
its metric (the flywheel). A header whose PLS code is invalid is counted
(``HEADERS_INVALID``) and dropped. In VERIFY a position below the threshold drops that
frame and returns to SEARCH. The superframe counter increments at every decoded frame
whose PLS code has bit 6 set, and the frame counter within the superframe is cleared
there and incremented at every other decoded frame.

The header at the ``MISS_LIMIT``-th consecutive miss is decoded like any flywheel
header, and frame sync is in SEARCH from that predicted position on. ``STATUS[1:0]``
therefore reads SEARCH before that header's decision, at full input density 70 to 150
cycles before it. When that header is selected, no peak is taken before the end of its
frame at ``p + N``, the position that the flywheel would predict next, because the
frame is derotated whatever follows it. A peak at ``p + N`` itself can be taken. When
the header is not selected, peaks are taken again from the cycle after its decision,
and when its PLS code is invalid, from its decision on, as after any invalid header.

Header estimates
~~~~~~~~~~~~~~~~

The header is decoded with two carrier estimates. The first comes from the SOF
segment sums and serves the PLS code. The second is taken over the 90 known symbols,
which are the SOF and the PLS code re-modulated from its decoded value, and serves the
slice identifier and the carrier.

The first estimate, for the accepted position ``p`` with best hypothesis ``k``:

.. code-block:: text

   aD  = angle(D.re, D.im)
   aS  = angle(S0.re + S1.re, S0.im + S1.im)
   f24 = rnd(aD * 5041, 8)          (fine frequency, aD / 13, aD taken as signed)
   F_acq = (sign-extended step[k] << 8) + f24      mod 2^24
   PHI0  = ((theta_ref + aS) << 8) - ((25 * f24 + 1) >> 1)   mod 2^24
   PH(m) = PHI0 + F_acq * m                        mod 2^24

``F_acq`` is the acquisition frequency and ``PHI0`` the carrier phase at frame index 0,
both in 24-bit units. ``f24`` lies within plus and minus 645,248, and ``25 * f24 + 1``
is formed as a 25-bit signed value and shifted without a wrap to 24 bits. A wrap
before the shift would turn ``PHI0`` by 180 degrees whenever ``|f24|`` exceeds
335,544.

For the second estimate, each known symbol ``m`` = 0 to 89 gives three values, with
``ph = PH(m)[23:8]`` and the raw symbol ``(I, Q)`` at index ``p + m``:

.. code-block:: text

   h      = rot((I >>> 4, Q >>> 4), c(ph))
   (x, y) = (h.re, h.im) if m is even, else (h.im, -h.re)
   t      = 1 - 2 sof[m] if m < 26, else 1 - 2 scr[m - 26]
   value  = sat_8(rnd(t * x, 8))
   qvalue = sat_8(rnd(t * y, 8))
   err    = ((ph + 2048) mod 4096) - 2048

For ``m`` of 26 and above, ``value`` is the soft value of the next section. ``err``
is ``ph`` less the angle ``4096 * c(ph)`` of the coarse rotation. Once the PLS code
is decoded, ``k[m] = 1 - 2 c[m]`` for ``m`` = 26 to 89, where ``c[m]`` is the code
bit that the decoded code places at index ``m`` before scrambling, and ``k[m] = 1``
for the SOF. Then:

.. code-block:: text

   H1 = sum over m = 0..45  of k[m] * (value, qvalue)
   H2 = sum over m = 46..89 of k[m] * (value, qvalue)
   E1 = sum over m = 0..45  of err
   E2 = sum over m = 46..89 of err
   b1 = angle(H1.re, H1.im) - rnd(E1 * 1425, 16)          mod 2^16
   b2 = angle(H2.re, H2.im) - rnd(E2 * 1489, 16)          mod 2^16
   d  = b2 - b1                      mod 2^16, taken as signed
   nu = rnd(d * 1456, 8)
   F_hdr   = F_acq + nu                                    mod 2^24
   PHI_hdr = PHI0 + (b1 << 8) + (d << 7) - 45 * nu         mod 2^24

``b1`` and ``b2`` are the phases that the first estimate leaves at the centres of the
two halves (indices 22.5 and 67.5). ``nu`` is their difference over 45 symbols in
24-bit units, and ``PHI_hdr`` puts their mean at index 45. ``H1`` and ``H2`` need 14
bits and ``E1`` and ``E2`` 18 bits. Note that ``H1.re + H2.re`` equals the sum of
``value`` over the SOF plus ``|W|`` of the winning PLS term.

The coarse rotation turns each symbol back by ``4096 * c(ph)``, which falls short of
``ph`` by ``err`` (up to 11.25 degrees), so the angles of ``H1`` and ``H2`` contain
the mean of ``err``. When ``F_acq`` is small this error does not average out over a
half, and its mean over each half (1425 and 1489 are 2^16 / 46 and 2^16 / 44) is
therefore taken off the angle. Left in, it biases the phase by several degrees at
high Es/N0, and the extrapolation to the header block multiplies the bias by about
four.

Header soft values
~~~~~~~~~~~~~~~~~~

For ``m`` = 26 to 217, with the raw symbol ``(I, Q)`` at index ``p + m``, the phase
``P(m)`` is ``PH(m)`` for the PLS code (``m`` up to 89) and ``PHI_hdr + F_hdr * m``
(mod 2^24) for the slice identifier (``m`` from 90), and ``ph = P(m)[23:8]``:

.. code-block:: text

   h     = rot((I >>> 4, Q >>> 4), c(ph))
   soft  = h.re if m is even, else h.im
   value = sat_8(rnd((1 - 2 scr[m - 26]) * soft, 8))

Slice decoding
~~~~~~~~~~~~~~

For a field of ``2K`` values ``v`` (``K`` = 32 for the PLS code, 64 for the slice
identifier), the pair sums ``e[i] = v[2i] + v[2i+1]`` and pair differences
``o[i] = v[2i] - v[2i+1]`` are each transformed:
``W(w) = sum over i of x[i] * (-1)^parity(w AND i)``. The candidates are ordered with
all ``W_e(w)`` (w = 0 up) before all ``W_o(w)``. The winner is the first candidate
with the largest ``|W|``. ``q`` is 1 if the winner is a pair-difference term, ``s``
is 1 if the winner's ``W`` is negative, and ``w`` is its index. The PLS code is
``{q, s, w[4:0]}`` and the slice identifier ``{q, s, w[5:0]}``.

The PLS code is decoded first, from the values of ``m`` = 26 to 89. The second
estimate is then formed with it, and the slice identifier is decoded from the values
of ``m`` = 90 to 217.

The frame is selected when its PLS code is valid and ``MASK`` bit ``slice`` is 1.
The decision is made at most 64 cycles after the last header symbol (index 217) is
sampled at the input, whatever the holes around it. The design measures this
latency for every decision and reports it in ``DECISION_LATENCY``.

Decision timing
~~~~~~~~~~~~~~~

The header collector delays the input beats in a line of registers with two taps.
A PLS symbol reaches the rotation from the first tap 20 cycles after it is sampled,
and an identifier symbol from the second tap 43 cycles after. Each step below
therefore runs a fixed number of cycles after the symbol that it waits for, and the
decision comes 60 cycles after header symbol 217 is sampled, whatever the holes.
Symbol 90 cannot be sampled before symbol 89, so the second estimate is ready
whenever symbol 90 reaches the second tap. The PLS stream leaves the first tap 23
cycles before the identifier stream can reach the second, so both share the rotation
and the transform engine.

.. list-table::
   :header-rows: 1

   * - step
     - symbol sampled at edge 0
     - registered at edge
   * - position record of ``p``
     - ``p + 26``
     - 8
   * - candidate in frame sync, then in the collector
     - ``p + 26``
     - 9, 10
   * - ``D``
     - ``p + 26``
     - 11
   * - CORDIC start values from ``D`` and ``S0 + S1``
     - ``p + 26``
     - 12
   * - ``aD`` and ``aS``, two CORDIC steps a cycle
     - ``p + 26``
     - 13 to 19
   * - ``F_acq`` and ``PH(26)`` for the PLS stream
     - ``p + 26``
     - 20
   * - PLS symbol at the first tap
     - that symbol
     - 20
   * - rotation, pair, inner transform
     - 89
     - 21 to 24
   * - four outer rows, maximum search
     - 89
     - 25 to 31
   * - PLS code
     - 89
     - 32
   * - ``H1`` and ``H2``, two adder stages
     - 89
     - 33, 34
   * - ``angle(H1)`` and ``angle(H2)``, two CORDIC steps a cycle
     - 89
     - 35 to 41
   * - ``d``, ``nu`` and ``F_hdr``
     - 89
     - 42
   * - ``P(90)`` for the identifier stream
     - 89
     - 43
   * - identifier symbol at the second tap
     - that symbol
     - 43
   * - rotation, pair, inner transform
     - 217
     - 44 to 47
   * - eight outer rows, maximum search
     - 217
     - 48 to 58
   * - slice identifier, then the select decision
     - 217
     - 59, 60

The 26 SOF symbols are held as reduced symbols when symbol 26 reaches the first tap,
and are rotated one a cycle on their own multipliers once ``PH(0)`` is known. Their
sums are complete at least 10 cycles before ``H1`` is formed. The CORDICs fold the
start negation into their first step, and keep whether the vector was negated and the
direction of each cycle's first turn in registers, set from the next ``y``, so that a
cycle's two steps start from registers. The second step does not wait for the first
step's sum. A first sum shifted right by ``k = 2c + 1`` equals the sum of its operands
shifted by ``k`` plus the carry into bit ``k``, so both outcomes of the second step are
summed from the registers, and the first sum's sign picks one. This holds while the
first sums fit the working width, which every loaded vector gives, because its
magnitude is at most ``2^(WIDTH-2)`` and the CORDIC gain is below 1.65. The CORDICs
of the second estimate start from the mean of ``err`` and carry 1456 times their angle
alongside, as the first estimate carries 5041 times ``aD``, so that ``nu`` needs no
multiplier after them. The first
estimate's CORDICs finish before the second estimate's start, so the same units can
serve both. ``D`` is registered before the CORDICs take it, because the product and the
start value's zero test do not fit one cycle together, and the next symbol's stream
phase is kept in a register of its own, so that no adder lies ahead of the
coefficient table of lane 1. The 64-cycle bound leaves 4 cycles of margin.

Header decode floor
~~~~~~~~~~~~~~~~~~~

Es/N0 is referred to the input format as ``A^2 / (2 sigma^2)``, where ``A`` = 1400 is
the amplitude of a header symbol in LSB of the 12-bit I and Q and ``sigma`` the
standard deviation of the noise on each of I and Q in LSB (10 dB is ``sigma`` = 313).
The figures hold at the reset ``SOF_THRESHOLD`` and ``HYP_STEP`` with ``N_HYP`` = 2,
over carrier offsets across the acquisition range (plus and minus two ``HYP_STEP``,
0.031 cycle per symbol) and carrier phases in all four quadrants.

The header decode is supported down to an Es/N0 of 10 dB. A header is in error when
its SOF is not a peak at or above the threshold, or its PLS code or slice identifier
is wrong. At 10 dB this happens to 5.1 headers in 10,000 (510 of 1,000,000 simulated,
95% interval 4.7 to 5.6). The rate is highest at the edges of the acquisition range,
at 1.2 in 1,000. A testbench run of 48 headers at the floor therefore expects 0.025
header errors with offsets spread over the range, and 0.06 with all offsets at an
edge. The figures come from the arithmetic of this specification run on 12-bit
symbols with Gaussian noise, rounded and clipped as at the input.

The rate follows from the variance of each estimate's phase at the centre of the
field that it serves. The first estimate takes its frequency between two 13-symbol
segments 13 symbols apart and its phase over 26 symbols, the second between two
halves of about 45 symbols 45 apart and its phase over 90:

.. code-block:: text

   first:   var(f) = 1 / (13^3 Es/N0)       var(phase at 12.5) = 1 / (52 Es/N0)
   second:  var(f) = 2 / (90 45^2 Es/N0)    var(phase at 45)   = 1 / (180 Es/N0)
   at a field centred at c, from an estimate centred at e:
            var(phase at c) = var(phase at e) + (c - e)^2 var(f)

Frequencies are in radians per symbol and phases in radians. The 4-bit correlator
symbols raise the first estimate's standard deviations by about 8%. A field of either
biorthogonal code is decoded wrongly roughly when the phase error at its centre
passes 67 degrees, where the phase ramp across the field lets another codeword
overtake the sent one. Its error rate is then close to ``2 Q(67 / sigma_c)``, where
``sigma_c`` is the rms phase error at its centre in degrees. This matches the
simulated PLS code rates from 6 to 12 dB within 30%. The PLS code (centre 57.5) is
decoded with the first estimate and sets the floor. The identifier (centre 153.5) is
decoded with the second, and its rms phase error of 6.7 degrees at 10 dB puts its
rate far below that of the PLS code. With the first estimate alone the error would be
58 degrees, and 21% of identifiers would be wrong. Noise alone would cause negligible
errors, because the union bound over the minimum distances of 32 symbols (PLS code)
and 64 symbols (identifier) lies below 10^-100 at the floor.

The SOF is missed when the metric falls below the threshold. At 10 dB the metric at
offsets close to a hypothesis, the weakest case, averages 5,530 with a standard
deviation of 620, which is 3.1 deviations above the threshold of 3,600. On QPSK
payload at 10 dB the metric forms a peak above the threshold at about 6 positions in
1,000,000, which matters only while frame sync searches.

Rates per header, each from 1,000,000 simulated headers with random valid PLS codes
and identifiers:

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - rms phase error at the PLS code, first estimate (degrees)
     - rms phase error at the identifier, second estimate (degrees)
     - SOF missed
     - PLS code wrong
     - identifier wrong
     - header error rate
   * - 6
     - 29.5
     - 10.7
     - 2.9e-3
     - 2.4e-2
     - 0
     - 2.7e-2
   * - 7
     - 26.2
     - 9.6
     - 1.1e-3
     - 1.2e-2
     - 0
     - 1.3e-2
   * - 8
     - 23.6
     - 8.5
     - 4.0e-4
     - 4.9e-3
     - 0
     - 5.2e-3
   * - 9
     - 21.0
     - 7.6
     - 1.2e-4
     - 1.7e-3
     - 0
     - 1.8e-3
   * - 10
     - 19.0
     - 6.7
     - 2.0e-5
     - 4.9e-4
     - 0
     - 5.1e-4
   * - 11
     - 17.1
     - 6.0
     - 3e-6
     - 1.2e-4
     - 0
     - 1.3e-4
   * - 12
     - 15.5
     - 5.3
     - 1e-6
     - 1.7e-5
     - 0
     - 1.8e-5

Derotation and gain
-------------------

The replay buffer delays every beat by 511 cycles of the SRAM. A selected frame is
derotated from its first symbol when that symbol leaves the replay buffer. The
context read and the start values need 8 cycles, so a selected frame whose decision
is presented fewer than 8 cycles before its first symbol is read from the replay
buffer is late. It is not delivered and is counted in ``FRAMES_LATE``. A selected
decision that arrives while another selected frame still waits for its first symbol,
or whose first symbol lies inside the frame being derotated, is not delivered and not
counted, and frame synchronisation never produces one. A frame's first symbol is read
from the replay buffer 512 cycles after it is sampled, and its decision comes 60
cycles after header symbol 217 is sampled (section Decision timing). A selected frame
is therefore late when symbol 217 is sampled more than 512 - 8 - 60 = 444 cycles after
symbol 0. At full input density it is sampled 108 cycles after symbol 0 in a frame
that starts in lane 0 and 109 cycles after in one that starts in lane 1, so the header
may take at most 336 or 335 cycles more than at full density.

Carrier state
~~~~~~~~~~~~~

Each selected frame has a 24-bit phase accumulator ``ACC``, a 24-bit frequency
``F`` and a 12-bit unsigned gain ``G`` (1024 is unity). The symbol at frame index
``m`` is derotated by ``ph = ACC(m)[23:8]``, where ``ACC(0) = PHI_hdr`` and
``ACC(m + 1) = ACC(m) + F`` with the ``F`` in force at ``m``. Note that lane 1's
phase in a beat with both symbols kept is ``ACC + F``, so each lane advances by the
kept symbols before it.

At the first symbol of a frame:

.. list-table::
   :header-rows: 1

   * - slice context
     - ``F``
     - ``G``
   * - valid (written since core reset), frequency flag set
     - stored frequency
     - stored gain
   * - valid, frequency flag clear
     - ``F_hdr``
     - stored gain
   * - not valid
     - ``F_hdr``
     - ``GAIN_INIT``

The phase always starts from ``PHI_hdr``, because every frame has its own header. The
frequency flag of the context word is set when the frame locked at its header block
and had ``S.re`` > 0 at its last block, which is the header block in a frame without
pilot blocks. The last update of such a frame corrected a phase error of less than
90 degrees, so its frequency is a better start than ``F_hdr`` even when that block
missed the lock window. Any other frame gives its gain but not its frequency.

Derotation of the symbol ``(I, Q)`` with ``(sin, cos)`` of ``ph``:

.. code-block:: text

   yr = sat_12(rnd(I * cos + Q * sin, 13))
   yi = sat_12(rnd(Q * cos - I * sin, 13))
   zr = sat_12(rnd(yr * G, 10))
   zi = sat_12(rnd(yi * G, 10))

``(zr, zi)`` is the delivered symbol.

Loops
~~~~~

A frame has a header block, frame indices 182 to 217, and one pilot block after
every 16th slot that is not the last. Each block has 36 symbols with known
references, ``(1 - 2u[m]) * j^(m mod 2)`` in the header block and ``+1`` for pilots.
At the end of block ``b`` (last index ``e``), with ``z`` the delivered symbols:

.. code-block:: text

   S   = sum over the block of z * conj(reference)          (S.re, S.im: 18 bits)
   lock_b = S.re > 0 and (|S.im| << LOCK_SHIFT) <= S.re
   ACC += rnd(S.im * KP, 6)
   F   += rnd(S.im * KF, 10)
   G    = clamp(G + rnd((36 * TARGET - S.re) * KA, 16), 0, 4095)

``KP``, ``KF`` and ``KA`` are unsigned 16-bit loop gains. The new ``F`` and ``G``, and
the added phase, apply from frame index ``e + 64``. ``ACC(e + 64)`` is the old
``ACC(e + 63) + F_old`` plus the phase step, and ``F_new`` is used from there on. The
64-symbol delay covers the loop arithmetic (at least 32 cycles). Every pilot block
is followed by at least one slot, so every update lands inside its frame.

With a delivered amplitude ``a`` and a small phase error ``theta`` (radians) at a
block, ``S.im`` is about ``36 a theta``. One update then removes the fraction
``kp = 36 a KP 2 pi / 2^30`` of the phase error, and the frequency step adds up to
``ki = 36 a KF 1476 2 pi / 2^34`` of it over the 1,476 symbols to the next block.
The error left at successive blocks follows the poles of
``z^2 - (2 - kp - ki) z + (1 - kp)``. At the reset gains and ``a`` = ``TARGET``
(1024):

.. list-table::
   :header-rows: 1

   * - gain
     - reset value
     - at ``a`` = 1024
   * - ``KP``
     - 3072
     - ``kp`` = 0.66
   * - ``KF``
     - 64
     - ``ki`` = 1.27
   * - ``LOCK_SHIFT``
     - 3
     - lock window of 7.1 degrees

The poles are a complex pair of radius 0.58, so the error shrinks by that factor
from block to block. The loop is stable while ``kp`` < 2 and ``2 kp + ki`` < 4,
which at the reset gains holds up to a delivered amplitude of 1.54 times ``TARGET``.
A first visit at ``GAIN_INIT`` (unity) stays inside this limit for input amplitudes
up to 1,576 LSB, and the gain loop then brings the amplitude towards ``TARGET``. If
``TARGET`` is raised, ``KP`` and ``KF`` must be lowered in proportion. ``KP`` = 3072
takes two thirds of the phase error per block (4636 would take all of it), which
keeps long frames locked at their last pilot block down to 24 dB and still leaves
that margin in amplitude.

The frame's lock flag is cleared at its first symbol and takes ``lock_b`` at the end
of every block. The relock time of a frame is ``e + 1`` for the first block that sets
the lock flag. A restored slice must relock within 1,440 symbols, and the first pilot
block of any frame ends at index 1,693, so the slice meets the bound only by locking
at its header block (relock time 218). The phase there is ``PHI_hdr`` carried forward
by the frame's frequency from index 0.

The relock bound holds at the reset configuration from 26 dB up. Frames without a
pilot block or with two or more also end locked from 26 dB up. A frame with exactly
one pilot block (``S`` = 20 to 32, 2,054 to 3,134 symbols) has only that block to
correct the frequency that it starts from, and its phase error there is about 1,330
times the start error in radians per symbol. ``F_hdr`` has an error of 5.6e-5 rad
per symbol rms without noise and 1.7e-4 at 26 dB, so a one-pilot frame started from
it ends unlocked on 7% of first visits without noise and on 56% at 26 dB. No Es/N0
makes every one-pilot frame end locked. A one-pilot revisit after a frame with pilot
blocks starts from a frequency that a pilot update has corrected, and from 36 dB up
fewer than 2 in 10,000 of them end unlocked.

The table covers slices at offsets across the acquisition range, with no warm-up
visits. Each slice is visited four times, with frames of 1,298 (``S`` = 12, no pilot
block), 2,054 (``S`` = 20), 3,134 (``S`` = 32) and 6,842 symbols (``S`` = 72, four
pilot blocks), either of one length or alternating between two, after absences of
up to 2^25 symbols (so ``T`` wraps). Half of the slices turn their phase by 180
degrees at every revisit. Es/N0 is referred to the input as in the header decode
floor.

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - revisits not locked by symbol 1,440 (of 18,000)
     - ended unlocked, one-pilot revisit after a frame without pilots (of 1,800)
     - ended unlocked, one-pilot revisit after a frame with pilots (of 6,600)
     - ended unlocked, other revisits (of 9,600)
     - ended unlocked, one-pilot first visits (of 3,600)
     - ended unlocked, other first visits (of 2,400)
   * - no noise
     - 0
     - 23
     - 1
     - 0
     - 268
     - 0
   * - 48
     - 0
     - 25
     - 0
     - 0
     - 275
     - 0
   * - 40
     - 0
     - 29
     - 0
     - 0
     - 366
     - 0
   * - 36
     - 0
     - 62
     - 1
     - 0
     - 687
     - 0
   * - 30
     - 0
     - 185
     - 33
     - 0
     - 1,435
     - 0
   * - 26
     - 0
     - 320
     - 236
     - 0
     - 2,010
     - 0
   * - 24
     - 2
     - 430
     - 395
     - 1
     - 2,322
     - 2
   * - 22
     - 10
     - 582
     - 553
     - 3
     - 2,563
     - 7

Context store
~~~~~~~~~~~~~

The context SRAM (256x64, single port) holds one word per slice:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63 to 40
     - frequency ``F``
   * - 39 to 24
     - phase referred to ``T``, ``(ACC_end - F * T_end)[23:8]``
   * - 23 to 12
     - gain ``G``
   * - 11
     - frequency flag, set when the frame locked at its header block and had
       ``S.re`` > 0 at its last block
   * - 10 to 0
     - age, 0 if the frame ended unlocked, else the stored age plus 1 (saturating at
       2047), or 1 if the slice had no valid word

``ACC_end`` is the accumulator after the frame's last symbol and ``T_end`` the index
that follows it. ``F`` is the frequency after the frame's last update. A word is
written when the last symbol of a selected frame has left the loops. Writing sets
the slice's valid bit, which core reset clears. The age counts the frames of the
slice that ended locked in a row, because a stored age is 0 exactly when its frame
ended unlocked.

At the first symbol of a frame with a valid word, the stored phase is referred
forward with the stored frequency ``F_s``, ``P_rest = (phase << 8) + F_s * T_f`` (mod
2^24), and ``PHI_hdr[23:8] - P_rest[23:8]`` is reported as the restored phase error.
``F_s`` is used whether or not the frequency flag is set. Because ``T`` wraps at 2^24
and ``F`` has 24 bits, this is exact for any absence.

The word used by a frame is the one written back by the last earlier frame of its
slice that was derotated, whether or not the egress admitted it. A late frame is not
derotated and writes nothing back. The SRAM is read at the select decision, and a
write-back of the same slice that comes before the frame's first symbol replaces the
read result. A read and a write in the same cycle are ordered write first, and the
read follows one cycle later.

The previous frame of the slice may still be in the loops at the select decision, or
may have ended with its write-back still pending. This is always the case for a frame
that directly follows one of its own slice. Such a frame takes ``F``, ``G``, the
frequency flag and the age that the previous frame will write from that frame's loop
state at its own first symbol. These are final by then, because the last update of a
frame lands at least 26 symbols before its last symbol. The phase field is formed
only at write-back, so the restored phase error of such a frame is computed after its
first symbol, from the previous frame's ``ACC_end`` through that field, exactly as from
a stored word. Like every restored phase error, it is reported in ``RELOCK`` at the
end of the frame.

Egress
------

Every kept symbol of a delivered frame is written to FIFO ``m mod 2`` (``m`` its
frame index) at that FIFO's own write pointer. Both FIFOs are read at one address,
so every output frame starts in lane 0 and holes are squeezed out. Each FIFO row
holds a symbol and its last flag, and lane 0 also a flag for a row whose lane 1 is
empty.

.. list-table::
   :header-rows: 1

   * - event
     - action
   * - first symbol of a selected frame
     - admitted if one of four descriptors is free and at least two FIFO rows are
       free (its first row and a reserved last row), else the whole frame is dropped
       (``FRAMES_DROPPED``)
   * - even ``m`` with only the reserved row free
     - symbol ``m`` goes to the reserved row with TLAST and TKEEP 2'b01, the rest of
       the frame is dropped (``FRAMES_TRUNCATED``, sticky overflow status)
   * - odd ``m`` of an admitted pair
     - always written beside its even partner
   * - last symbol
     - TLAST on its row

So truncation is decided only at even frame indices, the two FIFOs never lose row
alignment, and TKEEP is 2'b01 only on the last beat of a truncated frame. TUSER
carries ``{PLS code, slice identifier}`` on every beat of the frame.

The read side keeps an output queue of ten beats beside the east pins (nine slots and
the output register), filled by credits counted from registered state.
``m_axis_tready`` drives only the queue's read select and enables. With TREADY high
one beat leaves every cycle. About seven beats are in flight between the FIFO write
register and a transfer, so a hold of ``H`` cycles at full input keeps ``H + 7 - C``
rows in use for a queue of ``C`` beats, one more for frames that start in lane 1.
Ten is the least that rides out 512 cycles of TREADY low at full input in either lane
alignment. In the lane 0 entry, a set last flag also marks lane 1 empty when the
frame ends in lane 0, and a truncation in the cycle of a sticky clear leaves
``STATUS.OVERFLOW`` set.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - input sample to replay write
     - 1
   * - replay write to replay read
     - 511
   * - replay read to egress FIFO write (derotate and scale)
     - exactly 16
   * - FIFO write of a row to that beat on ``m_axis``, TREADY high and egress empty
     - 4
   * - input sample of the later symbol of a beat to that beat on ``m_axis``
     - 532
   * - last header symbol to the select decision
     - at most 64
   * - select decision to the frame's first symbol at the replay output
     - at least 300 at full input density

The 16 cycles of derotation are: SRAM read, capture beside the SRAM, two transport
stages, a duplicate register per multiplier, three stages of complex multiply (half
products, sum, rounding), saturation, three stages of gain multiply (half products,
sum, rounding), saturation, two transport stages and the FIFO write register. The
loops present the phase, gain and frame flags of each lane at the second stage, and
the sine and cosine are computed in the two stages after it. Loop settings in force
when a frame's first symbol reaches the derotator apply to that frame
(``GAIN_INIT`` is sampled one cycle earlier).

Configuration and resets
------------------------

Software writes staged registers on ``pclk`` and then writes ``COMMIT``. One toggle
handshake then loads every core shadow register in one cycle. The settings take
effect as follows:

.. list-table::
   :header-rows: 1

   * - settings
     - take effect
   * - ``MASK``
     - at the next select decision
   * - ``SOF_THRESHOLD``, ``HYP_STEP``, ``SYNC_CTRL``
     - At once while frame sync is in SEARCH. Otherwise they are latched at the next
       predicted frame position, which is still judged with the old values, and apply
       to the positions after it
   * - ``KP``, ``KF``, ``KA``, ``TARGET``, ``GAIN_INIT``, ``LOCK_SHIFT``
     - at the next frame start at the derotator

Keeping the correlator settings off the derotator boundary means that a wrong
threshold or step can always be corrected while nothing is detected.

Both handshakes stop while either side recovers from its reset, and the core loads
and captures status only after it has seen the APB side close and reopen the link
since its own reset. Each reset resets only its own domain. Its state is synchronized
into the other domain, which ignores the reset domain's handshake while that state is
set and takes the other side's toggle as its new baseline when it clears, so a reset
never looks like a request. The staged registers and the request toggle are cleared
on ``pclk`` only after the core has acknowledged the APB reset and blocked loads, so
a load can never sample them while they change. A reset of the core alone reloads
every shadow register from the staged registers once it ends, and no frame is
selected until then. If software has written a staged register since the last commit,
the reload waits for the next commit, so that no half-written configuration is
loaded. The interface specification gives every outcome at the ports.

Test
----

All flip-flops are scan flip-flops in nine chains, eight on ``clk`` (``scan_in[7:0]``
to ``scan_out[7:0]``) and one on ``pclk`` (``scan_in[8]`` to ``scan_out[8]``), so no
chain mixes clocks. In mode ``shift`` both clocks run at 25 MHz, ``test_mode`` and
``scan_en`` are 1, the reset synchronizers pass the reset ports straight through, and
every SRAM's memory enables are held off. Clock gates (``sg13g2_slgcp_1``, test
enable from ``scan_en``) sit on the correlator delay lines, the transform registers,
the loop state and the APB configuration, status and read-data banks. No chain ends
on a synchronizer's first stage.

Unit boundaries
---------------

Every signal below belongs to ``clk`` and is a flip-flop output of the sending unit,
except ``replay_out_keep``, which is the captured keep bit gated by a register that
marks rows written since reset. Lane ``l`` is 0 or 1, ``j`` is 0 or 1 for the two
correlator positions of a cycle in index order, and ``k`` is the hypothesis.

Input fan-out
~~~~~~~~~~~~~

``tsa_input`` drives one registered copy of the beat to each consumer, so that the
three destinations do not share a driver.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``replay_data``, ``rotator_data``, ``header_data``
     - 48
     - the sampled beat, port packing
   * - ``replay_keep``, ``rotator_keep``, ``header_keep``
     - 2
     - lane holds a symbol (TVALID and TKEEP, 0 in reset)
   * - ``rotator_index``, ``header_index``
     - 24
     - index ``T`` of the first symbol held by the beat

Rotator to correlator
~~~~~~~~~~~~~~~~~~~~~

``tsa_hyp_rotator`` sends each beat to ``tsa_correlator`` as two symbol slots. The
newer slot holds the later kept symbol of the beat (lane 1 when it is kept), and the
older slot holds lane 0 when the beat has two symbols. The shift controls arrive as
registered copies (``rotated_two``), and each slot has its own blanking flag and
phase.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rotated_new[k]``, ``rotated_old[k]``
     - 8 (``N_HYP`` of them)
     - ``rq`` of the slot's symbol under hypothesis ``k``, ``{im, re}`` of 4 bits each
   * - ``rotated_any``
     - 1
     - the beat holds at least one symbol
   * - ``rotated_two``
     - ``26 * N_HYP + 3``
     - copies of "the beat holds two symbols", one per group of delay-line registers
   * - ``rotated_blank_new``, ``rotated_blank_old``
     - 1
     - the position that ends at the slot's symbol is blanked (after a ``HYP_STEP``
       change or core reset)
   * - ``rotated_start_new``, ``rotated_start_old``
     - 16
     - ``HYP_STEP * p`` for the position ``p`` that ends at the slot's symbol, from
       which ``theta_ref`` is formed

Correlator positions
~~~~~~~~~~~~~~~~~~~~

``tsa_correlator`` reports every position once, in index order, at most two a cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``position_valid[j]``
     - 1
     - record ``j`` is present
   * - ``position_index[j]``
     - 24
     - ``p``
   * - ``position_metric[j]``
     - 17
     - ``Mbest(p)``
   * - ``position_peak[j]``
     - 1
     - ``p`` is a peak against the active threshold
   * - ``position_hyp[j]``
     - 2
     - best hypothesis
   * - ``position_s0_re[j]``, ``position_s0_im[j]``, ``position_s1_re[j]``, ``position_s1_im[j]``
     - 8
     - segment sums of the best hypothesis
   * - ``position_theta[j]``
     - 16
     - ``theta_ref`` of the best hypothesis

The record of position ``p`` is written at the eighth edge after the edge that
samples symbol ``p + 26``, and ``tsa_header_collect`` relies on that latency (its
parameter ``POSITION_LATENCY``). Slot 0 is always filled first. A blanked position
reports metric 0, no peak and hypothesis 0.

Frame sync
~~~~~~~~~~

``tsa_frame_sync`` drives the active settings, which follow the shadow registers
under the rule of the configuration table, and hands each accepted position to
``tsa_header_collect`` as a candidate. The collector registers the candidate once
more on arrival, because frame sync is placed away from it, and loads the operands
of ``D`` into its multiplier registers as the candidate arrives.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``active_sof_threshold``
     - 21
     - ``SOF_THRESHOLD`` in force at the correlator
   * - ``active_hyp_step``
     - 16
     - ``HYP_STEP`` in force at the rotator
   * - ``active_max_slots``
     - 8
     - ``MAX_SLOTS`` in force when the header was accepted, which judges its PLS code
       in ``tsa_slice_decoder``
   * - ``candidate_valid``
     - 1
     - one-cycle strobe, a position is accepted
   * - ``candidate_index``
     - 24
     - ``p``
   * - ``candidate_hyp``
     - 2
     - best hypothesis ``k``
   * - ``candidate_step``
     - 16
     - the ``HYP_STEP`` that rotated the position's symbols (the previous one for 64
       cycles after a change)
   * - ``candidate_s0_re``, ``candidate_s0_im``, ``candidate_s1_re``, ``candidate_s1_im``
     - 8
     - ``S0`` and ``S1`` of the best hypothesis
   * - ``candidate_theta``
     - 16
     - ``theta_ref``

Header collector and slice decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tsa_header_collect`` streams the pair sums and differences of the header to
``tsa_slice_decoder``, with the frame's ``PHI_hdr``, ``F_hdr`` and position.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pair_valid``
     - 1
     - a pair is present
   * - ``pair_index``
     - 7
     - pair ``i`` of the header, 0 to 31 for the PLS code and 32 to 95 for the slice
       identifier
   * - ``pair_sum``, ``pair_difference``
     - 9, 9
     - ``e[i]`` and ``o[i]``, signed
   * - ``header_last_sampled``
     - 1
     - one-cycle strobe, one edge after the edge that samples header symbol 217
   * - ``header_position``
     - 24
     - ``T_f``, the accepted position ``p``
   * - ``header_phase``
     - 24
     - ``PHI_hdr``
   * - ``header_frequency``
     - 24
     - ``F_hdr``, and ``F_acq`` until the second estimate is formed

The decoder returns the PLS code 31 cycles after header symbol 89 is sampled. Frame
sync predicts the next position from it, and the collector forms the second estimate
from it.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pls_done``
     - 1
     - one-cycle strobe, the PLS code is decoded (to frame sync and the collector)
   * - ``pls_valid``
     - 1
     - the PLS code is valid against ``active_max_slots`` (to frame sync)
   * - ``pls_code``
     - 7
     - the decoded PLS code (bit 6 to frame sync, every bit to the collector)
   * - ``pls_length``
     - 13
     - ``N`` in symbols (to frame sync)
   * - ``pls_magnitude``
     - 14
     - ``|W|`` of the winning PLS code term less ``pls_code[5]``, loaded with
       ``pls_done`` (to the collector, which adds ``pls_code[5]`` back in
       ``H1.re + H2.re``)
   * - ``header_done``
     - 1
     - one-cycle strobe of every decoded header, one cycle before its select decision
       or its invalid-header event (to frame sync, which then takes SEARCH peaks again)

Decision
~~~~~~~~

``tsa_slice_decoder`` sends one record for every decoded frame with a valid PLS code.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``decision_valid``
     - 1
     - one-cycle strobe
   * - ``decision_index``
     - 24
     - ``T_f``, index of frame symbol 0
   * - ``decision_length``
     - 13
     - ``N`` in symbols
   * - ``decision_code``, ``decision_slice``
     - 7, 8
     - PLS code and slice identifier
   * - ``decision_selected``
     - 1
     - mask bit set and shadow configuration loaded
   * - ``decision_phase``, ``decision_frequency``
     - 24, 24
     - ``PHI_hdr`` and ``F_hdr``

Replay output
~~~~~~~~~~~~~

``tsa_replay`` drives the beat read 511 cycles after it was written, from the capture
registers beside the SRAMs.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``replay_out_data``
     - 48
     - the delayed beat, port packing (to ``tsa_carrier``)
   * - ``replay_out_keep``
     - 2
     - lane holds a symbol, 0 for rows not written since reset (to ``tsa_loops``)

Context port
~~~~~~~~~~~~

``tsa_loops`` reads and writes the context store through ``tsa_context``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``context_request``
     - 1
     - one-cycle strobe, read for a select decision that the loops take
   * - ``context_slice``
     - 8
     - slice to read
   * - ``writeback_valid``
     - 1
     - one-cycle strobe, write of a context word
   * - ``writeback_slice``
     - 8
     - slice to write
   * - ``writeback_word``
     - 64
     - context word, fields as in the context store table
   * - ``context_ready``
     - 1
     - the result of the latest request is present (from ``tsa_context``)
   * - ``context_valid``
     - 1
     - the slice has a word written since core reset, or a write-back of that slice
       has been forwarded (from ``tsa_context``)
   * - ``context_word``
     - 64
     - stored or forwarded word (from ``tsa_context``)

Loops to carrier
~~~~~~~~~~~~~~~~

``tsa_loops`` drives these two cycles after the replay read.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``carrier_phase[l]``
     - 16
     - ``ph`` of the lane's symbol
   * - ``carrier_index[l][c]``
     - 13 x 6
     - copies of the table index ``ph[13:8]``, one for each part of the sine and cosine
       tables that the phase register does not feed
   * - ``carrier_gain[l]``
     - 12
     - ``G``
   * - ``carrier_valid[l]``, ``carrier_first[l]``, ``carrier_last[l]``, ``carrier_odd[l]``
     - 1
     - frame flags of the lane
   * - ``carrier_user``
     - 15
     - ``{PLS code, slice identifier}``, changed only at a frame start

Derotated symbols
~~~~~~~~~~~~~~~~~

``tsa_carrier`` drives one lane record a cycle to ``tsa_egress``, registered 14 cycles
after the replay read, so that the egress write register is the 15th stage and the
FIFO write the 16th. ``symbol_data`` also goes back to ``tsa_loops``, which forms the
block sums ``S`` from it.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``symbol_valid[l]``
     - 1
     - lane holds a symbol of a frame to deliver
   * - ``symbol_data[l]``
     - 24
     - ``{zi, zr}``
   * - ``symbol_first[l]``, ``symbol_last[l]``, ``symbol_odd[l]``
     - 1
     - ``m = 0``, ``m = N - 1``, ``m`` odd
   * - ``symbol_user[l]``
     - 15
     - ``{PLS code, slice identifier}`` of the symbol's frame

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``tsa_apb_regs`` drives the shadow registers as ``config_<name>`` (for example
``config_sof_threshold``, ``config_mask``). It also drives ``config_load``, which is
high for one cycle, the first in which the shadows hold the new values,
``config_clear_sticky`` with it (to ``tsa_egress``), and ``config_loaded``, which is
set once a load has happened since core reset (to ``tsa_slice_decoder``).

It takes live status from the units as ``status_sync_state``,
``status_superframe_seen``, ``status_superframe_count``, ``status_superframe_frame``,
``status_carrier_lock``, ``status_overflow``, ``status_last_code``,
``status_last_slice``, ``status_last_selected``, ``status_decision_latency``,
``status_relock``, ``status_phase_error``, ``status_frequency``, ``status_gain`` and
``status_age``. The one-cycle events ``event_decoded``, ``event_delivered``,
``event_dropped``, ``event_truncated``, ``event_invalid``, ``event_late`` and
``event_decision`` (with ``status_decision_latency``) feed the counters and the
largest latency, which are kept in ``tsa_apb_regs``.

Size
----

The block is planned at 92,000 logic cells and 15,000 flip-flops with ``N_HYP`` = 2,
the count of the release runs' synthesis (runs r33 and r47). This corrects the figure
of 64,000 in the limits, which the sign-off size check allows up to 1.5 times (96,000).
The table gives each unit at the first synthesis (run r01, with the mapper's buffers),
at the RTL freeze (commit ``0e96054`` of run r08, synthesized again, without them) and
in runs r33 and r47, whose flow removes them.

.. list-table::
   :header-rows: 1

   * - unit
     - r01
     - r08
     - r33
     - r47
   * - ``tsa_correlator``
     - 15,344
     - 12,302
     - 12,302
     - 12,302
   * - ``tsa_carrier``
     - 18,461
     - 17,972
     - 18,123
     - 18,265
   * - ``tsa_header_collect`` with its two angle units
     - 8,338
     - 7,615
     - 29,473
     - 29,473
   * - ``tsa_slice_decoder``
     - 9,330
     - 8,679
     - 8,762
     - 8,762
   * - ``tsa_loops``
     - 9,898
     - 8,494
     - 8,608
     - 8,741
   * - ``tsa_hyp_rotator``
     - 5,170
     - 4,699
     - 4,709
     - 4,669
   * - ``tsa_egress``
     - 3,312
     - 3,041
     - 3,039
     - 3,039
   * - ``tsa_apb_regs``
     - 2,708
     - 2,780
     - 2,651
     - 2,651
   * - ``tsa_context``
     - 2,174
     - 1,996
     - 1,947
     - 1,947
   * - ``tsa_frame_sync``
     - 2,009
     - 1,732
     - 1,929
     - 1,465
   * - ``tsa_input``, ``tsa_replay``, reset synchronizers
     - 464
     - 465
     - 465
     - 465
   * - total
     - 77,208
     - 69,775
     - 92,008
     - 91,779

Almost all of the growth since the freeze is in the header collector (7,615 to
29,473 cells, 1,469 to 3,805 flip-flops). The second header estimate of review case
C1 added about 14,700 cells when it was first built (run r10, 89,124 cells against
r08's 74,422, both with the mapper's buffers): the held SOF symbols and their
rotation, the PLS code's partial sums and the sums ``H1`` and ``H2``, and the scaled
angle sums that the second estimate carries. Later timing changes in the collector (the registered product of run
r11 among them) and the carry-save angle step (about 2,000 cells in both units) make
up the rest. No function was added to reach a size.

Floorplan
---------

The block is a rectangle at 1.6:1, long side east-west. The outline was sized for
54% utilisation (standard cells and macros over the core area) at the floorplan of
run r08, which was built from the RTL declared frozen, and is fixed from there on.
The core is 2455.68 x 1534.68 um (1.600:1) and the die 2475.84 x 1557.36 um
(3,855,773 um2), with a margin of 21 sites on each side and 3 rows at the bottom
and top. The Makefile sets these sizes (``CORE_WIDTH``, ``CORE_HEIGHT``), so the
floorplan no longer derives the outline from the cell area, and the floorplan
check holds the core and die to them. The second header estimate (review case C1)
added about 15,000 cells after the freeze, which takes the same outline to 62.3% at
the floorplan (run r11). Global routing took it without overflow, and the floorplan
check accepts 53% to 64.5%.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - place
     - orientation
   * - replay lane 0
     - ``u_replay.u_lane0_ram.u_macro``
     - southwest, lower of a face-to-face pair, 100 um in from the west edge
     - MX (pins up)
   * - replay lane 1
     - ``u_replay.u_lane1_ram.u_macro``
     - above lane 0 across a 100 um channel
     - R0 (pins down)
   * - egress lane 0
     - ``u_egress.u_lane0_ram.u_macro``
     - southeast, lower of a pair, flush with the east edge
     - MX (pins up)
   * - egress lane 1
     - ``u_egress.u_lane1_ram.u_macro``
     - above egress lane 0 across a 100 um channel
     - R0 (pins down)
   * - context
     - ``u_context.u_ram.u_macro``
     - north edge, west of centre
     - R0 (pins down)

Every pin of the 2P 512x32 and 1P 256x64 macros lies on the bottom edge of the R0
view, so each pair faces its pins into its channel, where the SRAM input and capture
registers sit. The symbol input pins sit on the west edge above the replay pair and
the egress pins on the east edge above the egress pair. ``clk`` and ``rst_n`` enter at
the southwest corner. The APB pins, ``pclk``, ``presetn`` and the APB scan chain are
on the north edge, and ``test_mode``, ``scan_en`` and the eight core scan chains on
the south edge between the macro pairs.

The correlator, the largest unit, fills the west half of the middle band. Frame sync,
the header collector, the slice decoder, the context controller and the loops sit in
the centre below the context SRAM. The derotation pipeline runs east between the two
macro pairs. Only the ``pclk`` side of the APB block sits in the northeast. Its core
side sits in the centre beside its consumers, so that no ``clk`` sink lies in the far
corner. Its registers are held there by an exclusive fence, 1.5:1 and sized for them
at half density, centred at half the core width and 55% of its height.

Signals are routed on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
straps that also cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), and TopMetal1 straps that carry the block's supply pins. TopMetal2 is
left to the chip.

Clocking and timing budgets
---------------------------

``clk`` is 8.333 ns in mode ``func``. Setup is judged at the slow corner (1.08 V,
125 C) with 5% derates early and late and 250 ps of uncertainty, hold at the slow and
fast corners with 50 ps. ``pclk`` is 20 ns with 600 ps of setup uncertainty. In mode
``shift`` both clocks are 40 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read data to its capture register
     - 8.333 - 6.56 x 1.05 (access at the slow corner, derated) - 0.25 - about 0.2 of
       setup = about 0.99 ns for the wire and clock skew, so every SRAM output goes
       straight to a register placed beside its pin, and the SRAM clock pin may be
       tapped up to 0.5 ns ahead of that register
   * - register to SRAM input, hold
     - the SRAMs need up to 1.03 ns of hold on data and 0.85 ns on address at the slow
       corner, more than a register's clock-to-output, so hold buffers are placed on
       those inputs, and an early SRAM clock tap reduces them
   * - ``s_axis`` input, 3.3 ns after the clock
     - 8.333 - 3.3 - 0.25 = 4.8 ns before derates, straight into the input register
   * - ``m_axis`` output, 4.2 ns before the clock
     - 8.333 - 4.2 - 0.25 = 3.9 ns from the output register's clock
   * - APB, 9 ns each way on 20 ns
     - 20 - 9 - 0.6 = 10.4 ns for the address decode and the read multiplexer, and
       ``apb_prdata`` leaves from a register
   * - ``clk`` and ``pclk`` crossings
     - Bounded to 8.333 ns with hold cut. The commit toggle passes three stages, so
       the held data is stable for at least two ``clk`` periods before it is loaded

The clock tree is designed rather than stock. The kit's fanout limit of 8 binds clock
buffers too, so the number of buffer stages, not the wire, sets most of the insertion
delay, and the tree is built to the least depth. A trunk of ``sg13g2_buf_16`` runs
from the port buffer at the southwest corner north beside the replay pair and east
above the macro pairs to the weighted middle of the sinks, with a repeater about every
1,000 um. Below it the sinks are halved across the longer side of their spread until
each group fits one buffer of eight loads, and every level has the same count of
stages, so every register is the same number of buffers below the port. Each clock
gate drives one buffer beside it, which drives the gate's own tree, and joins the
main tree as many levels up as its tree is deep. The SRAM clock pins join one level
up, so they are clocked one stage (about 0.2 ns) ahead of their register banks. Early
branches then get delay buffers ahead of their root until they lie within 0.3 ns of
the latest. Clock nets are routed on Metal4 and Metal5, whose resistance per micron
is a quarter of Metal2's. ``pclk`` has the stock tree below its port buffer and its
clock gates.

The limits are 2.7 ns of insertion delay and 0.6 ns of skew over every ``clk`` sink,
SRAM clock pins included, measured at the slow corner. The 2.7 ns cap matches the
front end's launch registers, so the tree cannot grow to reach far loads, and the
core side of the APB block is fenced in the centre for that reason.

Power grid
----------

The specification's limit of 2.5% static IR drop on each rail holds from the chip's
supply to every cell, so the block's own drop and the chip grid's drop above
TopMetal1 must add up to at most 2.5%. The block is allotted 0.5% on each rail,
measured on the sustained workload's activity at the typical corner with the block
fed from its TopMetal1 pins, and the chip's grid keeps 2.0%. Run r12 measured
0.156% on VDD and 0.104% on VSS.
