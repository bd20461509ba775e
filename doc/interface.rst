Interface of the carrier-ID detector
====================================

The detector (``cid_top``) takes bursts on the sample bus, reports terminals on
the report stream, and is configured over APB. This page gives everything that
can be seen at its ports and registers, and the interface of the slice
partition (``cid_slice``) inside it. The numbers here are the ones that the
testbench and the reference model check.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 140 MHz (7.14 ns) in mode ``func`` (125 MHz, 8 ns, in
       releases 1.0 to 1.3), 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer in each level
   * - ``pclk``
     - in
     - APB clock, 40 MHz (25 ns), asynchronous to ``clk``; 25 MHz in ``shift``
   * - ``presetn``
     - in
     - APB reset, active low, same scheme in the ``pclk`` domain
   * - ``test_mode``
     - in
     - 0 in functional use. At 1 every internal reset is held released
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional use

Each reset must be held low for at least 8 cycles of ``clk`` and 4 cycles of
``pclk``, which is 100 ns at the nominal clocks and 320 ns with both at the
25 MHz shift clock. That covers the two-flop synchronizers in both domains, the four
phases of the configuration handshake and the three-cycle slice boundary.
Either reset may be asserted alone, at any time, including in the middle of a
burst or of a transfer between the clocks.

``pclk`` may stop between APB transfers. Settings written just before it stops
may reach the core only once it runs again, and each reset and the replay
after it need ``pclk`` running.

What each reset does:

* ``rst_n`` alone clears the core: the ingress, dispatcher, slices, collector,
  accumulator contexts, noise floors, report queue and core counters. While it
  is low, ``smp_ready``, ``rpt_valid`` and ``irq`` are low. The APB registers
  keep their values. Once it ends, the APB side sends every setting to the
  core again (the replay), and ``smp_ready`` stays low until the replay has
  been acknowledged. The core then runs on the programmed settings. After
  ``rst_n`` the ingress discards samples until the next first flag. Partial
  sums are never read before they are written, so no clearing of the SRAMs is
  needed.
* ``presetn`` alone returns every APB register to its reset value and holds
  ``pready`` low while the APB logic's own synchronized reset is asserted.
  Once it ends, the defaults are replayed to the core in the same way
  (every carrier disabled), and integrations restart on every carrier.
  Bursts and reports already in the core are not affected by the reset
  itself.
* Both together act as both.

Sample bus (west edge, ``clk``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``smp_valid``
     - in
     - 1
     - A sample is offered
   * - ``smp_ready``
     - out
     - 1
     - The detector takes the offered sample (registered output)
   * - ``smp_first``
     - in
     - 1
     - First sample of a burst
   * - ``smp_last``
     - in
     - 1
     - Last sample of a burst
   * - ``smp_tag``
     - in
     - 3
     - Carrier of the burst (0 to 7), read with the first sample
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - Sample, two's complement

A sample is transferred in a cycle in which ``smp_valid`` and ``smp_ready``
are both high. The channelizer may leave gaps (``smp_valid`` low) inside a
burst. A well-formed burst is 512 samples, ``smp_first`` on the first and
``smp_last`` on the last.

Every slice demodulates the QPSK host of a burst before it correlates the
residual, and one set of slice settings serves all eight carriers. The
channelizer must therefore deliver the bursts of every carrier with:

* symbol 0 of the host centred within 1 sample of sample t of the burst,
  where t is the initial timing phase of settings word 3 (0 to 3), so the
  carriers share one timing phase;
* a host amplitude of 300 to 1,000 (the complex symbol at the pulse peak, in
  sample units);
* an Es/N0 of 25 to 42 dB;
* a carrier frequency offset within +/-2e-3 cycles a sample;
* the unique word of settings word 2 at symbol P of settings word 3, with P
  from 56 to 112.

Within these ranges, and with the loop gains of settings word 4 in their
stated range, at least 99.8% of bursts lock. Bursts 1 to 2 samples off the
common phase lock less often, about 99% near 2 samples. The lane sums are not
derotated inside a burst, so an offset of f cycles a sample scales the ID's
correlation by about ``|sin(512 pi f) / (512 sin(pi f))|``, 0.62 at 1e-3 and
0.02 at 2e-3. A burst that does not
lock is marked bad, counts in ``COUNT_BAD`` and ``COUNT_UNLOCK``, and adds
nothing to its carrier's sums. The rates, the range of the loop gains and the
runs that measure them are in the demodulator specification, section
Acquisition.

``smp_ready`` is low while the core is in reset and until the settings replay
has been acknowledged. Otherwise it falls only between bursts: after a last
flag, while the slice that gets the next burst has no free receive bank. The
one exception is a first flag inside a burst (a cut burst, below). There the
new first sample and up to two after it are held in the ingress, and
``smp_ready`` falls until the next slice has a free bank. The same holds for a
burst that follows a short burst of fewer than four samples, since the
dispatcher needs four cycles to turn from one slice to the next.

Malformed bursts. A burst that ends with a last flag after other than 512
samples, or that is cut by a new first flag, is marked bad. It keeps its place
in dispatch order, runs its passes with every lane sum at zero and counts in
its carrier's integration, but it is never taken as a noise measurement (see
the noise floor below). Samples outside a burst (before the first first flag
after ``rst_n``, or after a last flag) are discarded. A burst longer than 512
samples is stored up to its 512th sample. Bursts of a disabled carrier are
taken and discarded at the ingress, and do not take a dispatch slot.

Report stream and interrupt (north edge, ``clk``)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rpt_valid``
     - out
     - 1
     - A report is offered (registered output)
   * - ``rpt_ready``
     - in
     - 1
     - The receiver takes it
   * - ``rpt_data``
     - out
     - 32
     - Report word (registered output)
   * - ``irq``
     - out
     - 1
     - Report queue not empty, and ``CONTROL.irq_enable`` set (registered)

A report is transferred in a cycle with ``rpt_valid`` and ``rpt_ready`` both
high. Once offered, a report and its ``rpt_valid`` stay until taken. Reports
leave in the order in which their dumps were committed, which is dispatch
order.

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:29
     - ``carrier``
     - Carrier of the dump
   * - 28:21
     - ``phase``
     - Code phase of the peak (0 to 255)
   * - 20:8
     - ``ratio``
     - Peak over noise floor in the log domain, units of 1/256 of a binary
       logarithm (about 0.0118 dB), saturated at 8191
   * - 7:0
     - ``dump``
     - The carrier's dump count modulo 256, counted from 0 after either reset
       or an integration restart

The report queue holds 256 reports. When it is full, a new report is dropped
and ``COUNT_DROPPED`` counts it; the accumulator never stalls.

APB (north edge, ``pclk``)
--------------------------

``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
``pstrb[3:0]``, ``pprot[2:0]`` in; ``prdata[31:0]``, ``pready``, ``pslverr``
out. APB4, 32-bit words; ``paddr[1:0]`` is ignored, ``pprot`` is ignored, and
``pstrb`` selects the bytes written (bytes with a low strobe keep their value).
An access to an address outside the table ends with ``pslverr``. A read of
it returns 0, and a write has no effect. A write to a read-only register has
no effect and ends with ``pslverr``. Bits outside the fields of ``CONTROL``,
``THRESHOLD`` and ``CARRIER`` read 0. ``SLICE_CFG`` and ``CODE_APPLIED`` keep
all 32 bits as written.

Settings (``pclk`` registers) complete with no wait state. A transfer whose
setup phase meets the end of ``presetn``, while the APB logic is still in
reset, is decoded in its access phase instead and ends one cycle later with
the register's value. Reads of core-side
registers (``STATUS``, counters) take a request across to ``clk`` and back,
and ``pready`` stays low for about 4 ``pclk`` and 4 ``clk`` cycles. While the
core is in reset, such a read ends at once with ``pslverr`` and reads 0. A
read that ``rst_n`` meets while it waits ends with ``pslverr`` and reads 0
once the reset has crossed to ``pclk`` (two ``pclk`` edges), unless the
core's answer has crossed back first. A
write of a setting while the core is in reset updates only the ``pclk`` copy,
which the replay then sends.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x43494402
     - Block identifier and revision (0x43494401 before the drop flag)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``irq_enable``
   * - 0x008
     - ``STATUS``
     - RO, core
     - --
     - [0] settings replayed and acknowledged, [1] report queue empty,
       [2] report queue full, [3] a report has been dropped since the
       previous read of ``STATUS``, [12:4] reports queued, 0 to 256 (see the
       notes below the table)
   * - 0x010
     - ``THRESHOLD``
     - RW
     - 0x0500
     - [13:0] peak-to-floor threshold, 1/256 log2 units (0x0500 is 5.0, about
       15 dB). Note that the noise is the mean power with the peak included,
       so a steady floor puts the peak at most 8.0 above it
   * - 0x040 + 4w
     - ``SLICE_CFG[w]``
     - RW
     - see the slice table
     - Slice settings word w (w = 0 to 7). Words 0 and 1 are the code set,
       held in a shadow until ``CODE_APPLY``
   * - 0x060
     - ``CODE_APPLY``
     - WO
     - --
     - Any write copies the shadow code set (words 0 and 1) to the applied set
   * - 0x064, 0x068
     - ``CODE_APPLIED[0..1]``
     - RO
     - as words 0 and 1
     - The applied code set
   * - 0x080 + 4c
     - ``CARRIER[c]``
     - RW
     - 0
     - Carrier c (0 to 7): [0] ``enable``, [15:8] integration length minus 1
       (1 to 256 bursts)
   * - 0x0C0
     - ``COUNT_BURSTS``
     - RO, core
     - 0
     - Bursts dispatched
   * - 0x0C4
     - ``COUNT_BAD``
     - RO, core
     - 0
     - Bursts marked bad, at the ingress or by a slice
   * - 0x0C8
     - ``COUNT_REPORTS``
     - RO, core
     - 0
     - Reports queued
   * - 0x0CC
     - ``COUNT_DROPPED``
     - RO, core
     - 0
     - Reports dropped at a full queue
   * - 0x0D0
     - ``COUNT_UNLOCK``
     - RO, core
     - 0
     - Bursts whose unique word was not found

Counters are 32 bits, count in ``clk``, wrap, and are cleared by ``rst_n``.
A read returns the value at the moment the request reached ``clk``.

Release 1.0 showed the queue depth in ``STATUS`` [11:4] and saturated it at
255, so a full queue of 256 reports read 255 with bit 2 set. Firmware that
drains the queue by the count it reads then left one report behind. Release
1.1 widens the field to [12:4] and gives the whole count, 0 to 256, so that
the count read is always the number of reports that can be taken. Bit 2 still
means full (256 queued), and bits [31:13] read 0. Software that masks
[11:4] reads the same as before for 0 to 255 queued, and 0 with bit 2 set for
a full queue.

``STATUS`` [3] is the drop flag. It reads 1 when at least one report has been
dropped at a full queue since the previous core-side read of ``STATUS``, or
since ``rst_n``, and the read that returns it clears it. So software that
polls ``STATUS`` learns of every loss without reading ``COUNT_DROPPED``. For
example, with the queue full, two drops and then two reads give 0x100D and
0x1005. Before this flag bit 3 read 0, so software that ignores it reads the
same as before, and ``ID`` reads 0x43494402 instead of 0x43494401 so that
software can tell the two parts apart. Reads of the counters leave the flag
alone, and ``presetn`` does not clear it. The flag is cleared when the core
takes the read, so a ``STATUS`` read that ``presetn`` cuts after the request
has crossed to the core can clear it without returning it, and the drops
before that read are then not shown (``COUNT_DROPPED`` still counts them).
The request reaches the core at the second ``pclk`` edge after the setup
phase, and the core takes it within three ``clk`` cycles, so ``presetn`` at
any time from then until the transfer completes cuts a read that has already
cleared the flag. For example, with the queue full and two drops unread,
such a cut leaves the next ``STATUS`` read at 0x1005 while ``COUNT_DROPPED``
reads 2.

Where requests meet
-------------------

* A settings write and a replay: the write updates the ``pclk`` copy at once,
  and whichever transfer carries the newer value reaches the core last. The
  core always ends on the ``pclk`` copy's value.
* ``CODE_APPLY`` and dispatch: a burst dispatched before the applied set has
  fully reached the core runs on the old set; every burst dispatched after it
  runs on the new one. A burst never sees half a set.
* A write of ``CARRIER[c]`` (even with the value it holds), or a
  ``CODE_APPLY``, restarts integration: the carrier's next dispatched burst is the first of a new
  integration, its noise floor is discarded, and its reports wait until the
  floor has formed again. A code apply restarts every carrier. Bursts already
  dispatched finish under the old integration. A write that reaches the core
  in the cycle in which a burst of its carrier starts comes first, so that
  burst opens the new integration.
* Slice settings and dispatch: a settings word or a code apply that reaches
  the core after the first sample of a burst has been taken waits until that
  burst has started, so ``smp_ready`` stays high through the burst.
* Partial sums: updates of one code phase reach the accumulator in dispatch
  order, so each dump holds exactly the bursts of its integration.
* Report queue: a report committed in the same cycle as a report is taken
  from a full queue is dropped (the queue is full at commit).
* Drop flag and ``STATUS`` read: a drop in the ``clk`` cycle in which a read
  of ``STATUS`` takes its value is kept for the next read. That read returns
  the flag as it stood before the drop, so every drop shows in exactly one
  read that completes, unless ``presetn`` cuts a read that the core has taken.

Noise floor and reports
-----------------------

Each dump gives the 256 powers ``P[p] = I[p]^2 + Q[p]^2`` of its partial sums
(64-bit). The peak is the largest power, the lowest phase on a tie. The dump's
noise is ``N = L(sum over p of (P[p] >> 8))``, where ``L(x)`` is the binary
logarithm approximation: for x = 0 it is 0, otherwise ``256 * j + f``, with j
the position of the leading one and f the eight bits below it (zero-filled).

A carrier's floor F is formed by its first dump that contains no bad burst
(F = N) and is then updated by every later such dump as
``F = F + ((N - F) >>> 2)``. A dump with a bad burst leaves F and the formed
state alone. A dump is reported when F was formed before it and
``L(P[peak]) - F >= THRESHOLD``, with F as it stood before this dump. The
report's ratio is that difference.

Slice partition
---------------

Every slice port is registered on both sides of the boundary. In the tables,
*in* and *out* are as seen from the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - As at the top; the slice has its own reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains 0 to 3 of the slice
   * - ``bin_valid``
     - in
     - 1
     - A burst beat
   * - ``bin_ready``
     - out
     - 1
     - Level: the slice has a free bank pair and can take a whole burst
   * - ``bin_first``, ``bin_last``
     - in
     - 1 each
     - First and final beat of a burst
   * - ``bin_tag``, ``bin_dump``
     - in
     - 3, 1
     - Carrier, and whether the burst ends its integration (read with the first beat)
   * - ``bin_i``, ``bin_q``
     - in
     - 12 each
     - Sample
   * - ``run_req``
     - out
     - 1
     - Level: the oldest stored burst is demodulated and waits for its passes
   * - ``run_grant``
     - in
     - 1
     - One-cycle pulse: start all passes of that burst
   * - ``lsum_ready``
     - in
     - 1
     - One-cycle pull: send the next beat of the oldest undrained pass
   * - ``lsum_valid``, ``lsum_head``, ``lsum_data``
     - out
     - 1, 1, 44
     - A beat, answering a pull
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - Write of settings word ``cfg_addr`` into the slice's shadow
   * - ``stat_busy``
     - out
     - 1
     - High in reset and while any burst is stored or any pass is undrained
   * - ``stat_drop``
     - out
     - 1
     - One-cycle pulse: the slice marked a burst bad
   * - ``stat_unlock``
     - out
     - 1
     - One-cycle pulse: a burst's unique word was not found

Burst in. The top sends a burst's beats one per cycle or with gaps, with
``bin_first`` on the first and ``bin_last`` on the final beat; a beat may
carry both. It starts a burst only while its registered copy of
``bin_ready`` is high and no first beat went to that slice in the four cycles
before. The slice counts the beats: other than 512 marks the burst bad. A
cut burst is ended by the top, which marks the beat before the new first flag
as final. The shadow settings are latched into the bank pair's own copy with
the first beat, so a burst runs on one set of settings from demodulation to
its last pass.

Passes. ``run_req`` rises when the oldest stored burst has its replica
written. The top grants starts in dispatch order; a grant starts
``P = ceil(256 / LANES)`` passes of exactly 512 cycles each, back to back.
Pass q covers code phases ``q * LANES`` to ``q * LANES + LANES - 1``; lanes
at phase 256 or above are invalid and their sums never leave the slice.

Lane sums. At the end of each pass the lane accumulators move to one hold
register per lane. Each pull (``lsum_ready`` high in a cycle, seen by the slice's
input register) is answered two cycles later at the port with one beat
(``lsum_valid`` high for one cycle): first a header (``lsum_head`` high),
then the valid lanes' sums in lane order. A pull with nothing left to send is
answered with ``lsum_valid`` low. The top pulls at most one beat every two
cycles. A pass's hold registers must be drained before the next pass ends;
the slice asserts it.

.. list-table:: Lane-sum beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - 43:40, 33
     - pass index q (43:40, and bit 4 in 33)
   * - header
     - 39
     - last pass of the burst
   * - header
     - 38:36
     - carrier (``bin_tag``)
   * - header
     - 35
     - dump (``bin_dump``)
   * - header
     - 34
     - bad: malformed or unique word not found
   * - header
     - 32:24
     - 0
   * - header
     - 23:12, 11:0
     - cosine and sine of the burst's phase estimate, two's complement,
       2047 for 1.0
   * - sum
     - 43:22, 21:0
     - lane sum I and Q, two's complement

.. list-table:: Slice settings words (``cfg_addr``)
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset
   * - 0
     - [8:0], [24:16]
     - feedback taps of code generators A and B
     - 0x011 (A) and 0x059 (B)
   * - 1
     - [8:0], [24:16]
     - seeds of code generators A and B
     - 0x001 and 0x1FF
   * - 2
     - [31:0]
     - unique word, symbol k in bits [2k+1:2k] (bit 2k: I negative,
       bit 2k+1: Q negative)
     - see the demodulator
   * - 3
     - [6:0], [9:8], [20:16]
     - unique word position (symbol index), initial timing phase, minimum
       matching symbols
     - see the demodulator
   * - 4 to 7
     - --
     - demodulator loop settings
     - see the demodulator
