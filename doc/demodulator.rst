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
   A step that would leave -8 to +7 is not taken: T goes on summing and no
   symbol is skipped. T is tested against +threshold first, so a threshold
   of 0 steps +1 at T = 0.

Once a strobe lies past the burst (s[k] of 512 or more), the phase error and
the timing error are taken as 0, A is held and no timing step is taken. The
decision, sliced from y[s[k]] as for any strobe, still feeds the replica.

Symbol k is the last one when ``s[k+1] - 16`` is 512 or more. The pulses of
the symbols after the 128th still reach the last samples, so a burst has 129
to 132 symbols, set by the timing phase at its end: 130 symbols at 0 to 3,
131 at -4 to -1, 132 at -8 to -5 and 129 at 4 to 7. For example, a host 3.67
samples late with the initial timing phase at 2 ends at phase 4 and has 129
symbols.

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
peak). The host levels, word positions and loop gains over which the
acquisition rates hold are given under Acquisition.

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

A burst locks when the unique word is found. We measure how often that
happens with ``tests/acquisition.py``, which draws bursts uniformly over the
ranges below and runs them through the model. The settings are the defaults
unless ``--position``, ``--kp`` or ``--ki`` give P, Kp or Ki, and
``--frequency F`` draws the carrier offset from -F to +F. The script fails
when fewer than 99.8% of the bursts within 1 sample of the initial timing
phase lock, or when fewer than 99% of those from 1 to 2 samples lock. Its
default of 20,000 bursts from seed 1 takes about a minute with ``--jobs 4``.
Each rate is printed with its one-sided 95% lower bound (Clopper-Pearson), so
a run shows how much its own size proves.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - carrier phase
     - 0 to 360 degrees
   * - carrier frequency offset
     - -2e-3 to +2e-3 cycles a sample
   * - symbol timing, from the initial timing phase
     - -2 to +2 samples
   * - host amplitude
     - 300 to 1,000
   * - Es/N0
     - 25 to 42 dB

Es/N0 is the host's symbol energy over twice the noise variance of a rail,
and a host of amplitude A has a symbol energy of 3.09 A^2 (the squared pulse
summed at 4 samples a symbol). The cases' host of 600 with noise of 6 a rail
is at 42 dB. The rate of 99.8% holds only within 1 sample of the initial
timing phase, so the channelizer and that setting together must place the
bursts there. The interface specification, section Sample bus, gives these
conditions as the burst content that the channelizer must deliver.

The table is one run of 100,000 bursts (``--bursts 100000``, seed 1, default
settings, 257 s with ``--jobs 4``). The rate from 1 to 2 samples is an
average over a uniform draw of the timing. It falls toward 2 samples, so the
table gives it by band as well.

.. list-table::
   :header-rows: 1

   * - Bursts
     - Drawn
     - Locked
     - Rate
     - 95% lower bound
   * - all
     - 100,000
     - 99,634
     - 99.63%
     - 99.60%
   * - timing within 1 sample
     - 49,919
     - 49,882
     - 99.93%
     - 99.90%
   * - timing 1 to 2 samples off (average)
     - 50,081
     - 49,752
     - 99.34%
     - 99.28%
   * - timing 0 to 0.5 samples off
     - 24,981
     - 24,971
     - 99.96%
     - 99.93%
   * - timing 0.5 to 1 sample off
     - 24,938
     - 24,911
     - 99.89%
     - 99.85%
   * - timing 1 to 1.25 samples off
     - 12,465
     - 12,427
     - 99.70%
     - 99.60%
   * - timing 1.25 to 1.5 samples off
     - 12,596
     - 12,535
     - 99.52%
     - 99.40%
   * - timing 1.5 to 1.75 samples off
     - 12,546
     - 12,442
     - 99.17%
     - 99.03%
   * - timing 1.75 to 2 samples off
     - 12,474
     - 12,348
     - 98.99%
     - 98.83%
   * - carrier phase within 5 degrees of 45, modulo 90
     - 11,141
     - 11,108
     - 99.70%
     - 99.60%

Within 1 sample we state at least 99.8%. The run of 100,000 bursts puts the
rate at 99.93% with a bound of 99.90%, so a test at 99.9% would fail on some
seeds. The default run gave 99.94% within 1 sample and 99.25% from 1 to 2
samples, and runs of 20,000 bursts from seeds 20001, 40001, 60001 and 80001
gave 99.85%, 99.93%, 99.96% and 99.88% within 1 sample and 99.32%, 99.35%,
99.25% and 99.37% from 1 to 2 samples. From 1.75 to 2 samples off these five
runs locked 98.70% to 99.43%.

A burst within 1 sample is lost when the timing loop dithers by a sample and
walks 1 to 2 samples off while the word passes. With the strobe near the
middle between two symbols the decisions are poor for both loops at once, so
the carrier slips a quadrant inside the word, or it does not settle at all.
For example, seed 2367 of the default run (carrier phase 346.88 degrees,
-4.92e-4 cycles a sample, timing -0.71 samples, host 990, 36.8 dB) matched 12
symbols at one rotation and 4 at the next. Lost bursts are spread over host
level and Es/N0. Below the range the timing loop wanders on noise, and from
14 to 20 dB (``--es-n0 14 20``) 98.69% of the bursts within 1 sample locked.

The rates need settings near the defaults. The unique word must come late
enough for both loops to have settled, because the integrator and the timing
loop start only at symbol 16. The loop gains scale with the host level, and
over hosts from 300 to 1,000 with the frequency offsets above only Kp 3
keeps the rates. The table gives runs of 20,000 bursts from seed 1 at the
ends of the stated ranges and just outside them. Its first row is the
default run (P 56, Kp 3, Ki 6).

.. list-table::
   :header-rows: 1

   * - Setting
     - Stated range
     - Run
     - Within 1 sample
     - 1 to 2 samples
   * - P
     - 56 to 112
     - ``--position 56`` (default)
     - 99.94%
     - 99.25%
   * -
     -
     - ``--position 112``
     - 99.94%
     - 99.65%
   * -
     -
     - ``--position 48``
     - 99.91%
     - 99.01%
   * -
     -
     - ``--position 40``
     - 99.80%
     - 98.45%
   * -
     -
     - ``--position 0``
     - 97.40%
     - 49.81%
   * - Kp at Ki 6
     - 3
     - ``--kp 2``
     - 97.91%
     - 96.92%
   * -
     -
     - ``--kp 4``
     - 99.64%
     - 98.05%
   * -
     -
     - ``--kp 5``
     - 96.31%
     - 93.05%
   * - Ki at Kp 3
     - 6 to 8
     - ``--ki 5``
     - 99.25%
     - 96.03%
   * -
     -
     - ``--ki 8``
     - 99.92%
     - 99.75%
   * -
     -
     - ``--ki 10``
     - 99.82%
     - 99.58%
   * -
     -
     - ``--ki 15``
     - 99.46%
     - 99.14%

P 48 passes, but only just, and P 112 and Ki 8 pass from seed 20001 as well
(99.95% and 99.58% at P 112, 99.93% and 99.75% at Ki 8). Ki 10 is at the
limit within 1 sample. Without a frequency offset (``--frequency 0``) the
default settings lock 99.96% within 1 sample and 99.66% from 1 to 2 samples,
and Ki 15 keeps the rates (99.99% and 99.87%) because the integrator has no
offset to learn. Kp 4 and 5 miss them there too (98.57% and 94.83% from 1 to
2 samples).

The head start at half rate and the word search at P-1 and P+1 came from
these measurements. With the script as it stood at commit ab2e755 (4,000
bursts from seed 1, no frequency offset), the model before them (commit
c7d2aa8) locked 1,940 of 1,948 bursts within 1 sample and 1,673 of 2,052
(81.5%) from 1 to 2 samples. The model with them locked all 1,948 and 2,046
(99.7%).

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

Since release 1.2 the three modules run on gated clocks (``u_gate_core``,
``u_gate_filter`` and ``u_gate_remod``, one enable for all three). The gates
open at ``start``, stay open while the burst is active, and close four cycles
after ``active`` falls, which ``active_tail`` counts on the free clock. Every
register holds the value it had in release 1.1 in every cycle, so the
demodulator's unit testbench ties ``scan_en`` low and needs no other change.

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
   * - symbols 129
     - host 3.67 samples late with the initial timing phase at 2 (seed 4244,
       carrier phase 195.68, host 611, 37.9 dB), which ends at phase 4 with
       129 symbols
   * - timing walk late and early
     - no host and a timing threshold of 1, so the timing phase walks on
       noise to +7 (129 symbols) and to -8 (132 symbols, with gaps)

All 24 cases pass bit for bit in the four-state simulator and in Verilator.
