Demodulator
===========

The demodulator (``cid_demod``) turns a stored burst of the QPSK host into a
replica of that host and a phase estimate. It streams the burst as the slice
receives it, at one sample per cycle at most, and needs no second pass. The
burst carries 128 symbols at 4 samples per symbol, shaped with a fixed
root-raised-cosine pulse. We run a matched filter over every sample, pick one
strobe per symbol (sample-select timing), derotate the strobe with a
decision-directed carrier loop, slice it, and rebuild the host from the
decisions. The reference model is ``cid.demod`` and it is bit-exact with the
RTL. Every rule below is written per symbol or per sample, so the outputs
depend on the sample values and the settings alone, never on gaps in the
stream.

Pulse and matched filter
------------------------

The pulse is a root-raised cosine with a roll-off of 0.5, cut at 4 symbols
(17 taps at 4 samples per symbol, centre tap 8). The transmit taps
(``RRC_TAPS``) have a peak of 256 and the matched-filter taps
(``MATCHED_TAPS``) a peak of 32. Both are ``floor(scale * p(t) + 0.5)`` of the
pulse ``p(t)`` normalized to 1 at its centre, with t = (m - 8) / 4 symbols.

.. list-table::
   :header-rows: 1

   * - Taps
     - Values (m = 0 to 16)
   * - ``RRC_TAPS``
     - 10, 3, -17, -35, -24, 35, 130, 219, 256, 219, 130, 35, -24, -35, -17, 3, 10
   * - ``MATCHED_TAPS``
     - 1, 0, -2, -4, -3, 4, 16, 27, 32, 27, 16, 4, -3, -4, -2, 0, 1

The coarse matched-filter taps cost few adders and give ISI below -45 dB after
the filter, far under the noise at which the slicer works. The fine taps are
used only by the remodulator, where their error goes straight into the
residual.

For sample index n (samples before 0 and from the burst's length on are
zero), the filter output is ``y[n] = sum over m of MATCHED_TAPS[m] * x[n-m]``,
shifted right by 6 (arithmetic) and saturated to 12 bits, for I and Q
alike. A symbol centred on sample c peaks at y[c + 8].

Transmitter model. ``cid.waveform.shape(symbols, timing_phase)`` centres
symbol k on sample ``4k + timing_phase``, multiplies each rail by
``RRC_TAPS``, divides by 256 with rounding to nearest and saturates to 12 bits,
so a symbol a + jb gives a pulse of peak a + jb. ``cid.waveform.pulse(t)`` is
the same pulse unquantized, for stimulus with fractional timing.

Symbol loop
-----------

Symbol k (from 0) is taken at strobe index s[k] of the filter output.
s[0] = 8 + the initial timing phase, and s[k+1] = s[k] + 4 + a timing step
(-1, 0 or +1, see below). For every symbol, in this order:

#. NCO. ``theta[k] = theta[k-1] + step[k-2]`` modulo 2^20, with
   ``theta[-1] = 0`` and ``step[-1] = step[-2] = 0``. The table index is
   ``theta[k] >> 11`` (512 points a turn).
#. Table. c and s are the cosine and sine of that index from a quarter-wave
   table of ``floor(2047 cos(2 pi j / 512) + 0.5)``, j = 0 to 128, folded by
   quadrant.
#. Rotator. ``zI = (yI c + yQ s) >>> 11``, ``zQ = (yQ c - yI s) >>> 11``.
#. Slicer. ``dI`` is -1 when zI is negative and +1 otherwise, dQ likewise.
#. Phase detector. ``e = dI zQ - dQ zI``.
#. Loop filter. ``f = f + ((e << 8) >>> Ki)`` (only from symbol 16 on), and
   ``step[k] = f + ((e << 8) >>> Kp)``, both wrapped to 20 bits signed.
   Before symbol 16 only even symbols compute a step, and ``step[k] = 0``
   for odd k.
#. Amplitude. ``m = |zI| + |zQ|``. For k < 3, ``A = m``. After that,
   ``A = A + ((m - A) >>> Ka)``.
#. Timing. The Mueller-Muller error is
   ``t = dI[k-1] zI[k] + dQ[k-1] zQ[k] - dI[k] zI[k-1] - dQ[k] zQ[k-1]``.
   Symbols 0 to 15 are not used. Otherwise t is added to a 20-bit sum T, and
   when T reaches +threshold (or -threshold), the timing phase steps by +1
   (or -1), T is cleared, and the next three symbols are not used. A step
   decided at symbol k moves the strobe of symbol k+3, so
   ``s[k+3] = s[k+2] + 4 +/- 1``. The timing phase stays within -8 to +7.

Once a strobe lies past the burst (s[k] of 512 or more), its filter window
holds zero samples, so the phase error and the timing error are taken as 0 and
A is held. The decisions still feed the replica.

Symbol k is the last one when ``s[k+1] - 16`` is 512 or more. A burst has
130 or 131 symbols, because the pulses of the symbols after the 128th still
reach the last samples.

We use decisions for both loops. With sample-select timing the strobe is
always one of the filter outputs, so timing recovery costs no multiplier, and
the Mueller-Muller detector works on the derotated strobes at one sample per
symbol. Its pull-in covers an initial timing phase that is up to about one
sample off. From one to two samples off, the strobe can settle one symbol
away, which moves the unique word by one symbol, and the word search below
still finds it. The carrier loop gets a head start of 16 symbols as a
first-order loop before its integrator and the timing loop start. Without
that, the phase transient at the start of a burst upset the timing detector
and wound up the integrator.

The head start updates the NCO on even symbols only. A step reaches the
rotator two symbols after its own symbol, through two registers used in turn,
so a full-rate loop that starts about 45 degrees from the carrier can lock
into a period-two oscillation across the slicer boundary. For example, a
host at 45 degrees left theta alternating between +5 and -5 degrees for the
whole burst. The even and odd steps each pushed their own symbols away from
the boundary and cancelled each other, and the unique word was lost. With
one update every two symbols, each step is computed at the phase that the
step before it left, so the loop simply moves off the boundary.

Loop latency
~~~~~~~~~~~~

The carrier loop has 7 registers: the NCO phase, the table output, the first
pair of products, the second pair of products together with zI, zQ, the phase
error, and the loop filter output. The rotator of symbol k always uses
``step[k-2]``, even when gaps would have let ``step[k-1]`` be ready. Two
filter registers, selected by the parity of k, hold the last two steps.
Strobes can be 3 samples apart right after a timing step, and the hold of
three symbols after a step keeps any two consecutive spacings at 7 cycles or
more, so ``step[k-2]`` is always ready. The timing step of symbol k is
needed by the strobe of k+3, at least 11 cycles later.

Each 12 by 12 multiply has a cycle of its own. Two multipliers serve the
rotator (two cycles a symbol) and the replica gain (one cycle a symbol), so
three of any four cycles are used.

Remodulation
------------

The replica is ``(Gc + j Gs)(a[n] + j b[n])`` with
``a[n] = sum of dI[k] RRC_TAPS[n - s[k] + 16]`` and b[n] the same with dQ,
over the symbols whose tap index falls in 0 to 16. Each rail is
``(product + 256) >> 9`` saturated to 12 bits. The gain of symbol k is

* ``G = min(2047, (A * 672) >> 10)``, with A after symbol k-1,
* ``Gc = (G c) >>> 11`` and ``Gs = (G s) >>> 11``, with c and s of symbol k.

672 / 1024 is the ratio of the transmit pulse to the matched filter's output,
so that G is twice the received rail amplitude. Symbol k releases the samples
from ``s[k] - 16`` (at least 0) up to ``s[k+1] - 17``, and the last symbol
releases everything up to 511. Released samples use the gain of the symbol
that released them. With a frequency offset this gain is about three symbols
ahead of the sample's own, which costs little at the offsets a TDMA burst can
carry.

The replica is written at address n, one word a cycle in increasing order,
each address exactly once. Only the newest five decided symbols can reach a
released sample, so the hardware keeps five slots. The model checks that no
older symbol reaches one.

Unique word and estimate
------------------------

A decision-directed QPSK loop settles at the carrier phase plus a multiple of
90 degrees, and the strobe may settle one symbol away from the word's own
position. The decisions are therefore compared with the pattern at three
alignments, with the word starting at symbol P (the unique word position),
P-1 or P+1, and at four rotations of 0, 90, 180 and 270 degrees (symbol
(i, q) rotated by 90 degrees is (-q, i)). At alignment P+a, decision k is
compared with pattern symbol k - P - a when that lies in 0 to 15. Of the 12
counts, taken in the order P, P-1, P+1 and within each alignment by rising
rotation, the first maximum wins, so a later count must be strictly greater
to replace it. Its rotation is r, and the burst is unlocked when its count
is below the minimum.

The estimate is the cosine and sine of ``theta[P+8]``, the middle of the
unique word at its expected position whichever alignment wins, rotated by r
times 90 degrees: ``(c, s) -> (-s, c)`` for each quarter turn. With the
default position 56 this is the middle of the burst, which is the best single
point when there is a frequency offset. Note that P must not exceed 112. The
late alignment then ends by symbol 128, which every burst reaches.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset
   * - 2
     - 31:0
     - unique word pattern, symbol k in bits [2k+1:2k]
     - 0x1ACFFC1D
   * - 3
     - 6:0
     - unique word position P (symbol index, 0 to 112)
     - 56
   * - 3
     - 9:8
     - initial timing phase
     - 0
   * - 3
     - 20:16
     - minimum matching symbols
     - 14
   * - 4
     - 3:0
     - proportional shift Kp
     - 3
   * - 4
     - 11:8
     - integral shift Ki
     - 6
   * - 5
     - 15:0
     - timing threshold
     - 600
   * - 6
     - 3:0
     - amplitude average shift Ka
     - 3
   * - 7
     - 31:0
     - not used
     - 0

The reset words are 0x1ACFFC1D, 0x000E0038, 0x00000603, 0x00000258,
0x00000003 and 0x00000000. Other bits are ignored. The loop gains scale with
the signal level because the detectors are not normalized. The defaults are
set for a host of about 600 (amplitude of the complex symbol at the pulse
peak), and they work from about 300 to 1000.

Stream and timing of the outputs
--------------------------------

``start`` clears every loop and the filter and takes the first sample. The
first 512 samples after it count, and later ones are ignored. When 512
samples have been taken, or at ``sample_end``, the input is complete and the
demodulator feeds zero samples, one per cycle, until the last symbol has been
taken. ``done`` is a one-cycle pulse in the cycle after the last replica
write, with ``estimate_cos``, ``estimate_sin`` and ``unlock``, which hold until
the next ``done``. After reset they are 0.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles from ``sample_end`` (or the 512th sample) to ``done``
   * - full burst
     - at most 60
   * - short burst of L samples
     - at most 512 - L + 60

A full burst takes 33 cycles in the unit testbench (28 to 30 when
``sample_end`` comes a few cycles after the last sample). A short burst
cannot finish within 100 cycles, because its 512 - L missing addresses still
take one write each. It is marked bad by the slice, and its time to ``done``
counts against that burst alone (245 cycles for L = 300).

Acquisition
-----------

``tests/acquisition.py`` measures how often the model locks, over bursts
drawn uniformly over the ranges below (4,000 bursts from seed 1 unless told
otherwise). It fails when a burst within 1 sample of the initial timing phase
does not lock, or when fewer than 99% lock from 1 to 2 samples.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - carrier phase
     - 0 to 360 degrees
   * - symbol timing, from the initial timing phase
     - -2 to +2 samples
   * - host amplitude
     - 300 to 1,000
   * - Es/N0
     - 25 to 42 dB

Es/N0 is the host's symbol energy over twice the noise variance of a rail,
and a host of amplitude A has a symbol energy of 3.09 A^2 (the squared pulse
summed at 4 samples a symbol). The cases' host of 600 with noise of 6 a rail
is at 42 dB. A burst is sure to lock only within 1 sample of the initial
timing phase, so the channelizer and that setting together must place the
bursts there, or the loss rate from 1 to 2 samples applies.

.. list-table::
   :header-rows: 1

   * - Bursts
     - Drawn
     - Locked before
     - Locked after
   * - all
     - 4,000
     - 3,613 (90.3%)
     - 3,994 (99.85%)
   * - timing within 1 sample
     - 1,948
     - 1,940 (99.6%)
     - 1,948 (100%)
   * - timing 1 to 2 samples
     - 2,052
     - 1,673 (81.5%)
     - 2,046 (99.7%)
   * - carrier phase within 5 degrees of 45, modulo 90
     - 482
     - 425 (88.2%)
     - 482 (100%)

"Before" is the model of commit c7d2aa8, with the head start at full rate and
the word sought at P alone. "After" is the model of the commit that adds this
table. Both were run with the script's defaults. A further
run of 10,000 bursts from seed 20001 locked all 5,017 bursts within 1 sample
and 4,968 of 4,983 (99.7%) from 1 to 2 samples.

Every burst still lost in these runs lies more than 1.3 samples off. With the strobe near the
middle between two symbols, the decisions are poor for both loops at once,
so the carrier can slip while the word passes, or the timing phase runs two
symbols away. Below the range the timing loop wanders on noise. From 14 to
20 dB (``--es-n0 14 20``), 1,923 of 1,948 bursts within 1 sample locked,
against 1,901 before the change.

Implementation
--------------

The RTL is split into four modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Cells
   * - ``cid_demod``
     - input and flush, strobe selection, carrier, timing and amplitude
       loops, unique word at three alignments, two shared 12 by 12
       multipliers
     - 5,912
   * - ``cid_demod_filter``
     - 17-tap matched filter, symmetric pairs, three pipeline stages
     - 3,889
   * - ``cid_demod_remod``
     - five decision slots, tap sums and three multipliers for the complex
       gain (c(a + b), a(s - c), b(c + s))
     - 4,817
   * - ``cid_sincos``
     - quarter-wave table of 129 entries
     - 636

The cell counts are estimates from a synthesis of ``cid_demod`` alone at the
slow corner (1.08 V, 125 C) with an 8 ns clock, 0.24 ns uncertainty and the
grade's derates, before scan insertion. The whole demodulator came to 15,254
cells, 1,924 of them registers, against 14,691 and 1,848 for the same
synthesis of the RTL before the word search and the head-start rule. Synthesis met the clock with
about 0.3 ns to spare by its layout estimate. The latest path runs from
``z_i`` through the amplitude update.

The word search adds eight 5-bit counters, a registered offset of the symbol
from P, and two registered steps that reduce the 12 counts to the winner (the
best rotation of each alignment, then the alignment). The counts stop
changing after symbol P+16, long before ``done``, so the two steps add no
cycle to the outputs. The head-start rule is a write enable on the loop filter
registers and leaves the loop's 7 registers as they are.

From a sample at the input to its filter output takes 5 cycles, the carrier
loop takes 7 cycles from the NCO register back to itself, and a replica word
is written 4 cycles after its sample is released.

Unit testbench
--------------

The testbench in ``tests/unit/demod`` drives ``cid_demod`` with bursts made
by ``cid.stimulus`` and expected results from ``cid.demod``, written by
``tests/unit/demod/gen_vectors.py`` to ``tests/cases/unit_demod``. It compares
every replica word, checks that each address is written once, and checks the
estimate, ``unlock``, the number of ``done`` pulses and the time to ``done``.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
   * - nominal
     - host of 600, no offsets
   * - phase 20, 110, 200, 290
     - carrier phase offsets, one per quadrant
   * - timing pull-in and pull-down
     - timing one sample off the initial phase, both ways, so the strobe
       spacing becomes 5 and 3
   * - timing 2 and 3
     - timing offsets with the initial phase set to match
   * - short and long
     - 300 and 600 samples
   * - gaps
     - random gaps in the stream, one with a delayed ``sample_end``
   * - noise only
     - no host, which must give ``unlock``
   * - frequency and terminal
     - carrier offset of 2e-4 cycles a sample with a carrier ID under it
   * - timing limit late and early
     - timing 2 samples late and 2 samples early at carrier phase 10, where
       the word is found at P+1 and at P-1
   * - phase 44, 45, 46
     - carrier phases next to the slicer boundary, the last one with gaps
   * - noise tie
     - no host, with the best count (6) reached at all three alignments, so
       the order of the word search decides the estimate

All 21 cases pass bit for bit in the four-state simulator and in Verilator.
