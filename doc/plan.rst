Carrier-ID detector: specification
==================================

The detector watches up to eight TDMA return-link carriers of a satellite
monitoring receiver. Every 512-sample burst that the channelizer delivers
carries, under its QPSK host signal, a spread-spectrum carrier ID: a Gold
code of 511 chips, one chip per sample, at a code phase that identifies the
transmitting terminal. The detector demodulates the host, subtracts a
rebuilt replica of it, correlates the residual against the code over 256 code
phases, integrates the correlations coherently over a programmable number of
bursts per carrier, and reports the strongest code phase when it stands out
from the carrier's noise floor.

The block is closed in IHP SG13G2 at 125 MHz at the slow corner
(1.08 V, 125 C) with a 5% end-of-life derate on top of 5% OCV. Ports and
registers are given in the interface page; this page describes how the block
works. The demodulator has a page of its own.

Levels and data flow
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``cid_top``
     - one
     - ingress, dispatcher, lane collector, derotator, accumulator, power,
       noise and peaks, report queue, APB registers, four partial-sum SRAMs
       and the report SRAM
   * - slice
     - ``cid_slice``
     - ``u_slice0`` to ``u_slice3``
     - burst receive, demodulator, code generator, correlator lanes, pass
       control, settings, two sample and two replica SRAMs

A burst flows west to east: the ingress registers the sample bus, the
dispatcher sends burst m to slice ``m mod 4``, the slice stores and
demodulates it, waits for its start grant, and runs P passes over the
residual. After each pass the collector drains the pass's lane sums, the
derotator turns each by the conjugate of the burst's phase estimate, and the
accumulator adds it into the carrier's partial sum for that code phase. The
last burst of an integration (the dump) sends each total to the power unit,
which finds the peak and the noise, and the report queue takes the result.

The sizing parameter ``LANES`` (L) is set in ``rtl/cid_config.vh``, within the
accepted range of 8 to 40. It is 23, the value that brings the slice nearest
its planned 27,000 cells (section Size), so a burst takes 12 passes.

Throughput
----------

A pass reads the stored burst once at one sample a cycle, so it takes 512
cycles and covers L code phases. A burst needs ``P = ceil(256 / L)`` passes,
4,096 cycles at L = 32. Four slices work side by side, so the block takes one
burst every ``128 * P`` cycles, and the target allows 5% more:
``134.4 * P`` cycles, 1,075 at L = 32. Each slice has about 200 cycles per
burst for the grant, the bank swap and the first pass's window. For that,
receive and demodulation of the next burst run in the other bank pair while
the passes go on, and the lane sums drain during the next pass.

The collector spends two cycles on each lane sum (read and write of the
partial sum) and two on each header, so one pass of one slice takes
``2L + 2`` cycles and four slices ``8L + 8`` of every 512, 264 at L = 32 and
328 at L = 40. The slices never wait on the top.

Code generator and lanes
------------------------

Each generator is a 9-bit Fibonacci LFSR. With state s, taps t and output
bit ``s[0]``, one step is ``s = {^(s & t), s[8:1]}``. The chip after k steps
from the seeds is ``c[k] = a[k] ^ b[k]``, with a and b the two outputs; chip
value 0 stands for +1 and 1 for -1. The default taps 0x011 and 0x059 are
primitive (period 511 from any nonzero seed).

For sample n (0 to 511) of a burst, the residual is
``r[n] = smp[n] - rep[n]``, 13 bits signed for I and for Q. The lane sum of
code phase p is::

    S[p] = sum over n = 0..511 of r[n] * (1 - 2 * c[n + p])

which fits 22 bits. Pass q runs lanes ``l = 0 .. L-1`` at phase
``q * L + l``; each cycle lane l takes chip ``c[n + q*L + l]`` from a window
of L chips that shifts by one per sample. The window and generator state for
pass q + 1 are captured during pass q (at sample L), so passes follow each
other with no gap. Lane sums of a bad burst are zero.

Top arithmetic
--------------

Derotation of a lane sum S by the burst's estimate (C, S') in Q1.11::

    D_I = (S_I * C + S_Q * S') >>> 11
    D_Q = (S_Q * C - S_I * S') >>> 11

(arithmetic shifts). Partial sums are 32 bits for I and Q, wrap on overflow
(which 256 bursts cannot reach), and are stored in ``psum(carrier / 2)`` at
address ``{carrier[0], phase}``, I in bits 63:32. The first burst of an
integration writes D; later bursts add D; the dump burst adds D, sends the
total to the power unit and writes zero. At length 1 the burst is first and
dump at once.

Power is ``I^2 + Q^2``, unsigned 64 bits. Each slice has one peak and noise
context, since a slice holds at most one burst in its passes: the context is
cleared by the header of pass 0, updated by each sum of a dump burst, and
committed after the last pass. Commits therefore come in dispatch order, and
the carrier's floor is updated in that order. The floor, the test and the
report are as in the interface page. The binary logarithm is the one of
*Arithmetic for Relative Accuracy* (van Drunen, Spaanenburg, Lucassen,
Nijhuis and Udding), section 2.2, Binary logarithmic. The leading one's
position is the characteristic value, and the eight bits after it are the
segment value.

Integration bookkeeping is done at dispatch. Each carrier has a burst count;
a burst is the first of its integration when the count is 0 and the dump when
it equals the length minus 1. A restart (interface page) sets the count to 0
and clears the floor's formed state.

Clocks, resets and the settings crossing
----------------------------------------

``clk`` and ``pclk`` are unrelated. The APB registers are the one true copy of
the settings. A setting that changes is marked for sending; a sender in the
``pclk`` domain takes the marked settings one at a time, lowest address
first, and carries each across with a four-phase request and acknowledge
through two-flop synchronizers, the address and data held still while the
request is up. After either reset ends, every setting is marked and, last, a
replay marker, whose acknowledgment lets the ingress raise ``smp_ready``.
``CODE_APPLY`` marks the applied code words and then an apply item. The core
keeps the code words in a staging copy until the apply item arrives, then
moves them to the applied set at a burst boundary, so no burst sees half a
set. Reads of core-side registers use the same handshake in the other
direction. The core's counters count in ``clk``; their values cross.

Each level has its own reset synchronizers, so a slice may leave reset a
cycle apart from the top. The dispatcher waits for every slice's
``stat_busy`` to fall before its first grant.

Test
----

Scan uses the kit's scan flops (``sg13g2_sdfrbp``, and ``sg13g2_sdfrbpq``
where a flop has Q alone) in four chains per slice and four at the top
(chains 0 to 2 on ``clk``, chain 3 on ``pclk``; top ports ``scan_in``
and ``scan_out`` bits 4 to 19 are the slices' chains, four each in slice
order). In ``shift`` both clock ports carry the 25 MHz shift clock, and
``test_mode`` holds every internal reset released. Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``cid_clock_gate``, with ``scan_en``
on the test enable.

RTL freeze
----------

The RTL is frozen from run r02, the first full pass of both levels to GDS and
sign-off. The slice's 1419.36 x 887.04 um outline (1.6:1) was derived from
the placed area of run r01 at 62% utilization (floorplan page, section
Outline). At freeze the slice holds 26,985 synthesized cells, and in r02 the
finished slice, with its clock tree and hold cells, held 578,946 um2 of
standard cells, 63.5% of the core less the four SRAMs. The top is
3051.84 x 2347.38 um (1.3:1), set by the slices, the 40 um channels and the
spine that holds the stacked partial-sum SRAMs. A later RTL
change needs a reason from a report, a review or a failing test, and is
reviewed as the plan was.

Two changes came after freeze. The demodulator lost about 4% of good bursts
near 45 degrees of carrier phase, and a burst 1.5 to 2 samples off could slip
its unique word. Its head start now runs at half rate, and the word is sought
one symbol early and late as well (demodulator specification, section
Acquisition). That added 563 cells and 76 registers to the demodulator in a
synthesis of the unit alone, and it was reviewed (design review, section
Demodulator change). The other change writes five variable-position field
stores (``pair_tag``, ``pair_cos`` and ``pair_sin`` in the burst receive,
``context_carrier`` in the collector and ``carrier_length`` in the settings
receiver) as one decoded write per field, so that the sign-off's mutant check
can read them. It changes no function, and the finished netlists are proved
equal to the RTL (run r06). The flow also now gives Q-only flops the Q-only
scan twin, which took the finished slice from 64.5% to 61.4% utilization in a
trial build of that change (commit ``3f4f407``).

Sign-off and releases
---------------------

The design is signed off when one ``make signoff`` from a clean checkout
rebuilds every level to GDS, ECOs included, gives SIGNOFF PASS at every level,
and passes every one of the project's own checks. A target of the
specification that is still missed after three tries keeps the design open,
with its row in ``signoff/pending``. Aims of the layout's closure that no
target states (no global-route overflow at the top, for example) are kept as
open items of the floorplan page instead.

Release 1.0 is the frozen design. A later change goes in as a functional ECO
on release 1.0's routed database, with a patch to a copy of the sources and a
sign-off configuration of its own (integration notes, section ECO). Release
1.0's sources and layout scripts stay as they are, so that ``make`` still
rebuilds its databases exactly.

Release 1.1 is the first such change. ``STATUS`` showed the report-queue depth
in [11:4] saturated at 255, so a full queue of 256 read 255 and firmware that
drained the queue by that count left one report behind. The field is now
[12:4] with the whole count, 0 to 256 (interface page, section APB). The
model, the cases and the testbench changed first, then the RTL, and the new
queue-depth run fails on release 1.0's RTL and passes on the change.

Size
----

The first synthesis of ``cid_slice`` at L = 32 (slow corner, 8 ns, the grade's
derates, registers kept as written) gave these counts. The lanes are the only
unit that scales with L.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - demodulator (of which matched filter 3,872, remodulator 4,741, table 629)
     - 14,730
     - 1,848
   * - 32 lanes, with their clock gates (about 344 cells each)
     - 10,999
     - 2,816
   * - residual registers, header and drain select
     - 1,963
     - 213
   * - settings (shadow and bank-pair copies)
     - 863
     - 256
   * - code generator
     - 471
     - 107
   * - burst receive
     - 317
     - 102
   * - pass control
     - 161
     - 44
   * - slice level, reset synchronizer and SRAM wrappers
     - 990
     - --
   * - slice
     - 30,494
     - 5,697

The demodulator came out at the upper end of the architecture's estimate, as
the design review's finding R8 expected. Everything but the lanes and the
drain select is about 17,500 cells, and each lane with its share of the drain
costs about 405, so L = 23 gives about 26,850 cells against 27,250 at L = 24.
The throughput target is stated per pass, so it follows L: 12 passes and one
burst every 1,613 cycles at most.

The top's own units (slices as black boxes) came to 23,087 cells against the
planned 22,000. Power, noise and peaks (9,176 against 6,000) hold four
136-bit peak and noise contexts and a pipelined 32-bit squarer; collector and
derotator (4,927 against 3,500) include 184 boundary registers on the four
lane-sum buses, which the rule that every slice port is registered on both
sides requires.
