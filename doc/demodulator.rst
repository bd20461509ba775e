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
sample off. A timing phase that is two or more samples off can settle one
symbol away, which moves the unique word, so the initial timing phase setting
must be within one sample of the channel's timing. The carrier loop gets a
head start of 16 symbols as a first-order loop before its integrator and the
timing loop start. Without that, the phase transient at the start of a burst
upset the timing detector and wound up the integrator.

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
90 degrees. The decisions of symbols P to P+15 (P is the unique word position)
are compared with the pattern rotated by 0, 90, 180 and 270 degrees (symbol
(i, q) rotated by 90 degrees is (-q, i)). The rotation r with the most
matches wins, the lowest one on a tie. The burst is unlocked when that count
is below the minimum.

The estimate is the cosine and sine of ``theta[P+8]``, the middle of the
unique word, rotated by r times 90 degrees:
``(c, s) -> (-s, c)`` for each quarter turn. With the default position 56 this
is the middle of the burst, which is the best single point when there is a
frequency offset. Note that P must not exceed 112.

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
       loops, unique word, two shared 12 by 12 multipliers
     - 5,600
   * - ``cid_demod_filter``
     - 17-tap matched filter, symmetric pairs, three pipeline stages
     - 3,830
   * - ``cid_demod_remod``
     - five decision slots, tap sums and three multipliers for the complex
       gain (c(a + b), a(s - c), b(c + s))
     - 4,560
   * - ``cid_sincos``
     - quarter-wave table of 129 entries
     - 460

The cell counts are estimates from a quick synthesis at the slow corner
(1.08 V, 125 C) with an 8 ns clock and 0.24 ns uncertainty, before scan
insertion and without the end-of-life derate. The whole demodulator came to
14,437 cells, 1,815 of them registers. Synthesis met the clock with about
0.1 ns to spare after trading slack for area, and it estimated about 2.6 ns of
slack for a build for speed. The latest path runs from ``z_q`` through the
amplitude update.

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

All 15 cases pass bit for bit in the four-state simulator and in Verilator.
