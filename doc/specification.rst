Minerva-DEM datapath specification
==================================

Minerva-DEM turns the I/Q samples of one burst into 5-bit max-log LLRs. Acquisition finds the
symbol timing and the carrier offset on the preamble. From the first training symbol on, every
symbol (two samples) is stored in the symbol buffer. The stored training symbols are replayed a
configured number of times to train a T/2 FFE with a DFE, and the payload symbols then pass the
derotator, the equalizer and the demapper in order, first from the backlog and then live.

The arithmetic below is that of the bit-accurate model (``model/minerva_model.py``), bit for bit,
and the named constants of the model carry the values quoted here. Ports, registers, the register
ring and the cycle-level behaviour at the pins are given in the interface specification.

The RTL is frozen at commit f36f8bc, with four MAC lanes, and this note describes that RTL. A later
change to the RTL needs a reason from a report, a review finding or a failing test, and the change is
recorded with its reason in the run records.

Notation
--------

All arithmetic is on two's complement integers. ``>>>`` is an arithmetic right shift, which rounds
towards minus infinity. ``sat_n(v)`` clamps v to the n-bit signed range. A complex value is written
``(i, q)``, and ``conj`` negates q. Products of complex values are exact before any shift.

Word formats
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - scale
   * - sample i, q
     - 10-bit signed
     - ADC counts
   * - gain index
     - 4-bit unsigned
     - 1.5 dB per step in the front end
   * - held sample
     - 24 bits ``{gain[3:0], q[9:0], i[9:0]}``
     -
   * - stored symbol word
     - 48 bits ``{b_q, b_i, a_q, a_i}``, the normalized samples of a pair
     -
   * - normalized, derotated sample ``x``
     - 12-bit signed per axis
     - 64-QAM grid unit 128 (training level 640)
   * - slicer input ``z``, decision ``d``, error ``e``
     - 12-bit signed per axis
     - as ``x``
   * - FFE tap ``w_j``, DFE tap ``b_k``
     - 18-bit signed per axis
     - 1.0 = 2^15
   * - preset
     - 16-bit signed per axis
     - tap = preset << 2, 1.0 = 0x2000
   * - phase ``acc``, frequency ``f``, ``cfo``
     - 20-bit, modulo 2^20
     - 2^-20 turn (per sample for ``f`` and ``cfo``)
   * - phase error ``pe``
     - 24-bit signed
     - squared grid units
   * - LLR
     - 5-bit signed, -15 to 15
     - positive when the bit is 0
   * - LLR word
     - 30 bits, six or four LLRs
     - see Demapper

Preamble and training sequence
------------------------------

A burst starts with the preamble, six repetitions of the word A (8 QPSK symbols), then the sync
word B (8 QPSK symbols), then N training symbols and the payload. The preamble and training
symbols are sent at +-640 per axis in 64-QAM grid units. Where sample_burst_start may fall in
the preamble is given in the interface specification (section Sample port).

.. list-table::
   :header-rows: 1

   * - symbol
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A
     - (+,+)
     - (+,+)
     - (-,+)
     - (+,-)
     - (-,-)
     - (-,-)
     - (+,-)
     - (-,+)
   * - B
     - (+,+)
     - (+,+)
     - (-,+)
     - (-,+)
     - (-,-)
     - (+,-)
     - (+,-)
     - (-,-)

The training reference comes from a PN9 generator (x^9 + x^5 + 1) with a 9-bit state loaded
with 0x1FF. Each step outputs ``state[8]`` and then shifts ``{state[7:0], state[8] ^ state[4]}``
into the state, so the output obeys ``o[k] = o[k-9] ^ o[k-5]`` and repeats every 511 bits.
Training symbol k takes bits 2k (I) and 2k+1 (Q), and a bit 0 gives +640, a bit 1 gives -640.
The generator restarts at every pass start, and the transmitter sends the same sequence.
The first eight training symbols are therefore (-,-) four times, (-,+), (+,+), (+,+), (-,-).

Acquisition
-----------

Acquisition works on the raw 10-bit samples ``r[n]``, with n = 0 at the burst-start sample. The
gain index is ignored. The unit clears its state on its first cycle in Acquire and then takes one
sample per sample strobe.

Carrier offset
~~~~~~~~~~~~~~

The delay-and-correlate sum over one A word is

    ``P = sum over n = 16 .. 47 of r[n] * conj(r[n-16])``

in exact integers. Each term is at most 2 * 512^2 = 2^19 per axis, and P fits 26 bits. The
CORDIC takes ``x = P_i >>> 9`` and ``y = P_q >>> 9`` (at most 2^15 in magnitude) and works as
follows.

- Pre-rotation into the right half plane. If x < 0 and y >= 0, (x, y) becomes (y, -x) and the
  angle starts at 0x4000. If x < 0 and y < 0, (x, y) becomes (-y, x) and the angle starts at
  -0x4000. Otherwise the angle starts at 0.
- Iterations i = 0 to 13, one every two cycles. If y >= 0, ``x' = x + (y >>> i)``,
  ``y' = y - (x >>> i)`` and the angle adds ``ATAN[i]``. Otherwise ``x' = x - (y >>> i)``,
  ``y' = y + (x >>> i)`` and the angle subtracts ``ATAN[i]``. Both updates use the old x and y.
- x and y are 18-bit signed. The largest magnitude is 2^15 * sqrt(2) * 1.647 = 76,312, which is
  below 2^17 and needs no saturation. The angle is 16 bits in 2^-16 turn and wraps.

``ATAN[i] = round(2^16 * atan(2^-i) / (2 pi))`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
20, 10, 5, 3, 1.

The angle z is the phase advance over 16 samples in 2^-16 turn, which is the advance per sample
in 2^-20 turn. ``cfo`` is therefore z sign-extended to 20 bits. The estimate ranges over +-125 kHz at
4 Msps (+-0.5 turn over 16 samples). It is ready about 30 cycles after sample 47, long before
the first training symbol is replayed. A burst start on the first four preamble samples puts
the pulse ramp into the window, and the model then shows estimate errors up to about 200 (0.8 kHz),
which the phase loop takes out.

Symbol timing
~~~~~~~~~~~~~

With ``c[k] = b[k+1] * conj(b[k]) / 2`` for the sync word B, which gives
c = 1, j, 1, j, j, 1, -j for k = 0 to 6, acquisition computes for each sample

- ``D[n] = (r[n] * conj(r[n-2])) >>> 7`` per axis (zero for n < 2), 14-bit signed,
- ``X[n] = sum over k = 0 .. 6 of D[n-2k] * conj(c[6-k])`` (zero for n < 14), 16-bit signed,
- ``M[n] = |X_i[n]| + |X_q[n]|``, 16-bit unsigned.

Multiplying by conj(c) only swaps and negates the axes. The peak p is the first n >= 64 with
``M[p] >= TIMING_THRESHOLD << 4``, ``M[p] >= M[p-1]`` and ``M[p] > M[p+1]``. It is decided while
sample p+1 is processed, and timing_found pulses while sample p+1 is still held. Sample p+1 is
the first sample of training symbol 0, and its index counted from the burst-start sample is the
timing index of the test cases. If no peak has been decided when sample 160 is processed, timeout
pulses instead. A peak decided while sample 160 is processed is not taken, and timeout pulses instead.
Timing found and timeout are never both given for one burst.

At the nominal input level a training symbol reaches +-160 per axis, which puts the peak near
7 * 2 * 160^2 / 128 = 2,800. The differential code of B has aperiodic sidelobes of at most 1
against the peak of 7, and the 8-symbol A word was chosen among all QPSK words so that the metric
inside the repeated A words and on the way into B stays low at all sample phases. With
``python3 model/minerva_ber.py --acquisition`` (4 channels, 6 timing offsets, 3 carrier offsets,
3 burst-start positions and 4 seeds at 30 dB) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - threshold (default 128 << 4)
     - 2,048
   * - lowest peak M[p]
     - 2,313 (+1.0 dB)
   * - highest M ahead of p-2
     - 1,814 (-1.0 dB)
   * - timing found on the expected sample
     - 864 of 864

The margin is about 1 dB on both sides. A strong echo one symbol late (0.35 of the first path)
sets the upper figure, and a timing offset near half a sample the lower one.

Derotator
---------

Symbol m arrives as two samples, a (first) and b (second), each with a gain index g.

Gain normalization gives ``x = (v * G[g] + 16) >>> 5`` for each axis v. It is applied as the
symbol is written to the symbol buffer (edge 1), and the buffer holds x. G undoes the 1.5 dB gain
steps of the front end, ``G[g] = round(128 * 10^(-1.5 g / 20))``:

.. list-table::
   :header-rows: 1

   * - g
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - G[g]
     - 128
     - 108
     - 91
     - 76
     - 64
     - 54
     - 45
     - 38
     - 32
     - 27
     - 23
     - 19
     - 16
     - 14
     - 11
     - 10

Because G is at most 128, x lies in -2048 .. 2044 and needs no saturation.

The phase state is the accumulator ``acc`` and the frequency correction ``f``. For symbol m:

1. At a pass start (tag pass_start), acc = 0 and the pending phase errors are discarded. f is
   kept.
2. If the phase error pe of symbol m-4 (the fourth symbol before m in processing order) is
   pending, ``f = f + (pe >>> phase_ki)`` and then ``acc = acc + (pe >>> phase_kp)``.
3. ``theta_a = acc`` and ``theta_b = acc + cfo + f``.
4. After the symbol, ``acc = acc + 2 * (cfo + f)``.

All of acc, f and the sums are taken modulo 2^20. At burst start acc = 0, f = 0 and nothing is
pending. The rule holds in Train, Replay and Track alike, because it counts symbols, not cycles.

Each sample is multiplied by e^(-j theta). The table index is
``k = ((theta + 2^11) >> 12) mod 256`` with theta read as unsigned, and
``C[k] = round(1023 cos(2 pi k / 256))``, ``S[k] = round(1023 sin(2 pi k / 256))``. No entry
lies within 0.01 of a tie. For example C[0] = 1023, C[16] = 945, C[32] = 723 and S[16] = 391.

- ``out_i = sat_12((x_i * C + x_q * S + 512) >>> 10)``
- ``out_q = sat_12((x_q * C - x_i * S + 512) >>> 10)``

The products are registered at edge 5, and the sums, rounding and saturation at edge 6, where
both samples enter the FFE delay line. The saturation acts only above 2047 per axis, which the
nominal signal does not reach (the largest derotated value in the test cases is 1,494).

Equalizer
---------

The delay line holds 20 complex samples, newest first. After symbol n has entered,
x0 = b_n, x1 = a_n, x2 = b_{n-1} and so on. The FFE uses x0 to x15, and x16 to x19 hold the
regressor of the delayed LMS update. The decision delay is 0, which makes the output of symbol n
the decision for symbol n, and acquisition places the peak of each symbol on its second sample.

Slicer input
~~~~~~~~~~~~

With ``wq_j = w_j >>> 6`` and ``bq_k = b_k >>> 6`` (12 bits, 1.0 = 512):

    ``z_acc = sum over j = 0 .. 15 of wq_j * x_j  -  sum over k = 1 .. 4 of bq_k * d_{n-k}``

    ``z = sat_12((z_acc + 256) >>> 9)`` per axis

Each FFE product is at most 2 * 2048^2 = 2^23 per axis and 16 of them 2^27. The DFE adds at most
4 * 2 * 2048 * 896, and z_acc fits 29 bits. z is registered at edge 11 and goes to the demapper.

Decision, error and phase error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A training symbol takes the training reference as its decision, ``d = t_n``. A payload symbol is
sliced per axis:

- 64-QAM: ``q = clamp(z >>> 8, -4, 3)``, ``d = (2q + 1) * 128``
- 16-QAM: ``q = clamp(z >>> 9, -2, 1)``, ``d = (2q + 1) * 256``

Then ``e = sat_12(d - z)`` per axis and ``pe = z_q * d_i - z_i * d_q``. pe is at most
2 * 2048 * 896 in magnitude and fits 23 bits of its 24. Decision, error and the demapper
distances are registered at edge 12.

LMS
~~~

The update from symbol n is

- ``w_j = sat_18(w_j + ((e_n * conj(x_{n,j})) >>> mu_ffe))`` for j = 0 .. 15,
- ``b_k = sat_18(b_k - ((e_n * conj(d_{n-k})) >>> mu_dfe))`` for k = 1 .. 4,

per axis, where x_{n,j} is the sample that symbol n used at tap j and d_{n-k} the decisions that
it used. ``e * conj(x)`` is ``(e_i x_i + e_q x_q, e_q x_i - e_i x_q)`` and reaches 2^23 per
axis (25 bits signed).

The update from e_n is applied immediately before symbol n+2 reads the taps. Symbol n+1 still
uses the taps without it, and symbol n+2 is the first to use it. When the update is made, one or
two symbols have entered the delay line since symbol n. x_{n,j} is then found at x_{j+2} or
x_{j+4}, which the four extra samples cover.

Pass start and burst start
~~~~~~~~~~~~~~~~~~~~~~~~~~

- At a pass start symbol s, the delay line and the decision history are zero before s enters,
  and the updates from e_{s-2} and e_{s-1} are discarded. The taps are kept.
- At burst start the taps are loaded as ``w_j = preset_j << 2`` and ``b_k = preset_k << 2``, and
  the delay line, the decision history and the pending updates are cleared.

Demapper
--------

For each axis v of z the distances are

- 64-QAM: ``L0 = v``, ``L1 = 512 - |v|``, ``L2 = 256 - ||v| - 512|``,
- 16-QAM: ``L0 = v``, ``L1 = 512 - |v|``,

registered at edge 12, and each LLR is ``clamp((L * llr_scale + 128) >>> 8, -15, 15)``,
registered at edge 13. ``L * llr_scale`` is at most 2048 * 255 in magnitude (21 bits signed).

.. list-table:: LLR word (llr_mod = 2 for 64-QAM, 1 for 16-QAM)
   :header-rows: 1

   * - bits
     - 64-QAM
     - 16-QAM
   * - [4:0]
     - I.L0
     - I.L0
   * - [9:5]
     - I.L1
     - I.L1
   * - [14:10]
     - I.L2
     - Q.L0
   * - [19:15]
     - Q.L0
     - Q.L1
   * - [24:20]
     - Q.L1
     - 0
   * - [29:25]
     - Q.L2
     - 0

The bit order gives a Gray mapping per axis. In grid units of 128 (64-QAM) the levels
+7, +5, +3, +1, -1, -3, -5, -7 carry the bits (L0 L1 L2) 011, 010, 000, 001, 101, 100, 110, 111.
In units of 256 (16-QAM) the levels +3, +1, -1, -3 carry (L0 L1) 01, 00, 10, 11. With the
default llr_scale of 8, the weakest bit of a constellation point gives an LLR of 4 for 64-QAM
and 8 for 16-QAM.

Burst behaviour
---------------

From the timing found, symbol k of the burst is the sample pair starting at sample p+1+2k, and
a trailing odd sample is dropped. Symbols 0 to N-1 are the training symbols, and symbols from N on
are the payload. The symbols from training symbol 0 on are written to the symbol buffer until the
burst ends (interface specification, section Burst end and Drain) or the buffer overflows.

The datapath processes symbols in this order:

1. Once N symbols are stored, training symbols 0 to N-1, TRAIN_PASSES times. Symbol 0 of each
   pass carries pass_start, and each training symbol carries training.
2. Payload symbols N, N+1 and so on, in order, first from the backlog (Replay) and then each
   right after it is stored (Track).

Only payload symbols give LLR words, one each, in this order. With TRAIN_PASSES = 0 the payload
follows without training, and with TRAIN_LENGTH = 0 symbol 0 is the first payload symbol. A burst
that ends before N symbols are stored gives no LLR word. The LLR values depend only on the
symbols and this order, not on the cycle at which a symbol is read, because the delayed rules
above count symbols.

When 1,024 stored symbols wait to be read, capture stops for the rest of the burst. The words
given are then a prefix of this stream, whose length the interface specification gives
(section Overflow).

Pipeline
--------

The live path runs from the input register that holds a symbol's second sample (edge 0) to the
east output register (edge 17), at 4 MAC lanes with the LLR buffer empty and llr_ready high.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - registered quantity
   * - 0
     - west input register holds the second sample
     - held sample, pair word
   * - 1
     - gain normalization, symbol buffer write
     - x of both samples of symbol k in bank k mod 4 at address (k / 4) mod 256
   * - 2
     - symbol buffer read, address captured
     -
   * - 3
     - read data register at the SRAM pins
     - stored symbol word with its tag
   * - 4
     - bank select, phase and table index
     - x of both samples, C and S
   * - 5
     - derotator products
     -
   * - 6
     - derotator sums, rounding, saturation
     - both samples enter the delay line
   * - 7 to 10
     - FFE multiply-accumulate, one tap per lane per cycle
     - lane products, as save and carry vectors for lanes 0 and 1
   * - 11
     - lane adder tree and DFE subtraction
     - z
   * - 12
     - decision, error, phase error, demapper distances
     - d, e, pe, L
   * - 13
     - LLR scaling and saturation
     - LLR word
   * - 14
     - LLR buffer write
     -
   * - 15
     - LLR buffer read
     -
   * - 16
     - read data register at the SRAM pins
     -
   * - 17
     - east output register
     - llr_data, llr_mod, llr_valid

The limit is 18 cycles, which leaves one stage spare. The loops close as follows, with a replay
interval of ``R = ceil(16 / MAC_LANES)`` cycles (4 at 4 lanes, 6 at 3, 8 at 2).

- DFE loop. d_n is registered at edge 12, its product with b_1 at 13 and the DFE sum at 14, and
  the slicer input of symbol n+1 at 15 = 11 + R. The loop has R registers, four at 4 lanes.
- LMS. e_n and d_n are held until symbol n+1 has read each tap. With back-to-back symbols the
  update of the taps read in MAC cycle j is multiplied in cycle 12+j and added in cycle 13+j,
  ahead of the read by symbol n+2 in cycle 14+j. In Track and at replay gaps the same update
  waits for the read by symbol n+1, and the rule in symbols still holds.
- Phase loop. pe_n, registered at edge 12, reaches acc and f before symbol n+4 forms its phase at
  edge 4, which at 4 lanes is 4R + 4 - 12 = 8 cycles later.

Replay and buffer budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol arrives every 72 cycles and replay takes one every R cycles. Replay therefore runs
18 times (R = 4) to 9 times (R = 8) faster than the symbols arrive.

- Training with the defaults takes N * TRAIN_PASSES * R = 64 * 4 * 4 = 1,024 cycles, during which
  ceil(1,024 / 72) = 15 payload symbols arrive. Replay clears that backlog in about
  15 * 4 * 72 / 68 = 64 cycles and then tracks.
- The worst configuration (N = 255, 7 passes, R = 8) trains for 14,280 cycles. At most
  255 + ceil(14,280 / 72) = 454 symbols then wait, 44% of the 1,024-symbol buffer.
- With the decoder stalled, the 512-word LLR buffer and the 1,024-symbol buffer together hold
  about 1,536 symbols, 768 us at 2 Msym/s, before capture stops.

Defaults
--------

The reset values of the configuration registers are the model's defaults. With these the
equalizer starts from zero taps and learns gain, phase and channel in the training passes.

.. list-table::
   :header-rows: 1

   * - name
     - register
     - default
     - meaning
   * - modulation
     - CONTROL[1:0]
     - 2
     - 64-QAM (1 is 16-QAM)
   * - TRAIN_LENGTH
     - TRAIN_LENGTH
     - 64
     - training symbols N
   * - TRAIN_PASSES
     - TRAIN_PASSES[2:0]
     - 4
     - replays of the training symbols
   * - TIMING_THRESHOLD
     - TIMING_THRESHOLD
     - 128
     - peak threshold 128 << 4 = 2,048
   * - mu_ffe
     - STEP[3:0]
     - 10
     - FFE step 2^-10
   * - mu_dfe
     - STEP[7:4]
     - 10
     - DFE step 2^-10
   * - phase_kp
     - PHASE_GAIN[3:0]
     - 6
     - proportional shift
   * - phase_ki
     - PHASE_GAIN[7:4]
     - 13
     - integral shift
   * - llr_scale
     - LLR_SCALE
     - 8
     - LLR = L * 8 / 256
   * - FFE presets
     - 0x20 to 0x5F
     - 0
     - all FFE taps start at 0
   * - DFE presets
     - 0x60 to 0x6F
     - 0
     - all DFE taps start at 0

Zero presets were chosen because the T/2 FFE converges slowly in the part of the band that the
pulse leaves nearly empty. From a single tap at 1.0 the taps must turn through the unknown
carrier phase, and that start has a large component in those slow modes. From zero taps the
LMS reaches the same solution through the well-excited modes only. The phase loop gains are low
enough that it does not fight the LMS at each pass start, where acc returns to zero.

Bit error rate
--------------

The channel model (``model/minerva_channel.py``) sends the preamble, the training symbols and a
Gray-mapped random payload with a raised-cosine response of rolloff 1 at 2 samples per symbol
(root raised cosine in the transmitter and the front end). It adds a short multipath channel
with the first path strongest, a carrier offset, AWGN shaped by the front-end filter, the gain
step of the AGC and 10-bit quantization with saturation. The model then runs the whole burst
from acquisition on, with the default configuration, and the LLR signs are compared with the
transmitted bits. SNR is Es/N0 at the symbol instants.

The figures below come from ``python3 model/minerva_ber.py`` and
``python3 model/minerva_ber.py --snr 26``: 16 bursts per modulation (4 channels, 4 seeds), each
with 2,000 payload symbols, carrier offsets from -35 to +30 kHz and levels from 0 to -3 dB.

.. list-table::
   :header-rows: 1

   * - modulation
     - SNR (dB)
     - bits
     - errors
     - BER
   * - 64-QAM
     - 30
     - 192,000
     - 7
     - 3.6e-5
   * - 16-QAM
     - 30
     - 128,000
     - 0
     - below 1e-5
   * - 64-QAM
     - 26
     - 192,000
     - 116
     - 6.0e-4
   * - 16-QAM
     - 26
     - 128,000
     - 0
     - below 1e-5

Known limits:

- The defaults hold only for a wide pulse. With ``--rolloff 0.5`` the same run gives a 64-QAM
  BER of 9.3e-2 (16-QAM still error-free), and with ``--rolloff 0.35`` four of the 16 bursts per
  modulation are not acquired and the BER is 0.29 (64-QAM) and 0.12 (16-QAM). The T/2 FFE then
  converges too slowly within 256 training updates, and the A and B words were chosen for the
  rolloff-1 metric. A front end with a narrower pulse needs longer training and a new look at
  the preamble words and the timing threshold.
- The acquisition margin is about 1 dB (see Symbol timing).
- The channel model has no timing drift, no phase noise and no DC offset.

Test cases
----------

``model/make_cases.py`` writes the cases into tests/cases/, and the file formats are given in
Testbench cases. Each case is one burst at 30 dB with the default configuration unless noted. The
LLR stream of the model reproduces the transmitted bits without error in all cases but these:

- dfe_limit, pass_restart, dfe_cross and ffe_limit, which are stress cases for saturation and short
  training and decode with many errors on purpose,
- no_training, whose first symbol meets an empty delay line (two bit errors).

.. list-table::
   :header-rows: 1

   * - case
     - modulation
     - payload
     - channel
     - offset (kHz)
     - timing offset (samples)
     - burst start (preamble sample)
     - gain index
     - notes
   * - qam64_basic
     - 64-QAM
     - 300
     - mild
     - +20
     - 0.1
     - 5
     - 0
     -
   * - qam16_basic
     - 16-QAM
     - 300
     - other
     - -35
     - -0.2
     - 11
     - 1
     - trailing odd sample
   * - workload
     - 64-QAM
     - 900
     - mild
     - +12
     - 0
     - 0
     - 2
     -
   * - short_burst
     - 64-QAM
     - 4
     - echo
     - -8
     - 0.2
     - 9
     - 0
     - payload shorter than the training backlog
   * - offset_a
     - 16-QAM
     - 60
     - mild
     - +27
     - 0.3
     - 2
     - 1
     - played before offset_b
   * - offset_b
     - 16-QAM
     - 60
     - echo
     - -16
     - -0.35
     - 14
     - 0
     - trailing odd sample
   * - overflow
     - 64-QAM
     - 1,700
     - other
     - +5
     - 0
     - 7
     - 0
     - bench holds llr_ready low, checks the prefix
   * - config_mid
     - 64-QAM
     - 120
     - echo
     - +31
     - 0.15
     - 3
     - 1
     - STEP 0xB9, PHASE_GAIN 0xB5, LLR_SCALE 12, presets
   * - qam16_long
     - 16-QAM
     - 500
     - other
     - +40
     - 0.25
     - 15
     - 2
     -
   * - dfe_limit
     - 64-QAM
     - 80
     - mild
     - -12
     - 0.1
     - 6
     - 0
     - mu_dfe 6 and presets near the limit, so DFE tap 1 saturates on both axes
   * - pass_restart
     - 16-QAM
     - 60
     - other
     - +18
     - -0.1
     - 8
     - 0
     - N = 12, two passes, mu_ffe 8, LLR_SCALE 11, three FFE presets
   * - late_sync
     - 16-QAM
     - 40
     - mild
     - -20
     - 8
     - 0
     - 0
     - also played flagged on sample 0, where the sync word falls on the timeout sample
   * - dfe_cross
     - 64-QAM
     - 80
     - mild
     - -12
     - 0.1
     - 6
     - 0
     - mu_dfe 4 and presets, so DFE tap 2 crosses its positive limit on the real axis from below
   * - no_passes
     - 16-QAM
     - 60
     - mild
     - +95
     - 0.1
     - 4
     - 0
     - TRAIN_PASSES 0, mu_ffe 8, trained presets
   * - no_training
     - 64-QAM
     - 60
     - echo
     - -95
     - -0.15
     - 10
     - 1
     - TRAIN_LENGTH 0, mu_ffe 9, trained presets
   * - strong_input
     - 64-QAM
     - 80
     - mild
     - +15
     - 0.1
     - 5
     - 0
     - 3 dB over the nominal level, so derotated samples reach -1,537 and below, TIMING_THRESHOLD 240
   * - ffe_limit
     - 64-QAM
     - 80
     - other
     - +22
     - -0.25
     - 12
     - 0
     - mu_ffe 4, so every FFE tap passes both of its limits on both axes

.. list-table:: Channel paths (delay in samples, gain, phase in degrees)
   :header-rows: 1

   * - channel
     - first path
     - second path
     - third path
   * - mild
     - (0, 1, 0)
     - (1, 0.25, 60)
     - (3, 0.10, -120)
   * - other
     - (0, 1, 0)
     - (1.5, 0.30, -45)
     - (4, 0.15, 150)
   * - echo
     - (0, 1, 0)
     - (2, 0.35, 100)
     - (5.5, 0.12, -30)

config_mid sets FFE tap 0 to (0x0800, -0x0400), FFE tap 1 to (0x0100, 0x0080) and DFE tap 1 to
(-0x0200, 0x0100) as presets (real, imaginary). dfe_limit sets FFE tap 0 to (0x2000, 0), FFE tap 2 to
(0, 0x7FFF) and DFE tap 1 to (0x7FFF, 0). pass_restart sets FFE taps 0 to 2 to (0x1000, 0x0800),
(0x0400, -0x0200) and (-0x0200, 0x0300). dfe_cross sets FFE tap 0 to (0x2000, 0), FFE tap 4 to
(0x5000, 0) and DFE tap 2 to (0x6000, 0).

The trained presets of no_passes and no_training are the taps that the default training reaches
on a burst over the same channel, read by its first payload symbol and turned back by the
derotator phase of that symbol, because a burst without passes starts its phase from zero. no_training
sends no training symbols, and its burst has another carrier phase than the one trained on. The
FFE presets are then turned in steps of 1/16 turn, and the turn with the fewest bit errors is
kept.

Model traces
------------

``python3 model/minerva_model.py tests/cases/NAME [--dump DIR]`` runs one case, compares it with
its llr.hex and writes per-sample and per-symbol traces as hex text, by default to
/var/cache/minerva-dem/work/model/dump/NAME. Each line is one value, with the fields packed from
the least significant bit in the order listed. Symbol files have one line per processed symbol, in
processing order (all training passes, then the payload).

.. list-table::
   :header-rows: 1

   * - file
     - line
     - fields from bit 0
   * - acquire.hex
     - sample n from the burst start
     - D_i, D_q (16 bits each), X_i, X_q, M (20 bits each)
   * - cordic.hex
     - after pre-rotation, then after each iteration
     - x, y (18 bits each), angle (16 bits)
   * - acquire_result.hex
     - four lines
     - P_i, P_q (32 bits), cfo, timing index
   * - tag.hex
     - symbol
     - pass_start, training, valid, 0, symbol index (16 bits)
   * - normalized.hex
     - symbol
     - a_i, a_q, b_i, b_q (12 bits each)
   * - derotated.hex
     - symbol
     - a_i, a_q, b_i, b_q (12 bits each), theta_a, theta_b, f (20 bits each)
   * - slicer.hex
     - symbol
     - z_i, z_q, d_i, d_q, e_i, e_q (12 bits each), pe (24 bits)
   * - taps.hex
     - symbol
     - taps read by the symbol (after the update from e_{n-2}): w_0 to w_15, then b_1 to b_4,
       each real and imaginary (18 bits each)
   * - llr.hex
     - payload symbol
     - LLR word with llr_mod, as in the cases

Changes after RTL freeze
------------------------

- Gate enables. Synthesis merged the equal enable registers of the symbol-buffer gate and both equalizer
  gates into one, and it built the bank enable, which was set in reset, from a clear flop with an inverter
  ahead of its gate. Each gate must take its enable straight from a separate register. The enable registers
  are therefore kept apart in synthesis, and the bank enable has no reset and loads 1 while the reset is
  held.
