Top-level units
===============

The top takes bursts in at the west edge, hands them to the slices in strict
turn, drains the lane sums that come back, integrates them in the partial-sum
SRAMs, and turns each dump into at most one report. Everything here runs on
``clk`` except the APB registers and the settings sender, which run on
``pclk``. The slices are instantiated as ``u_slice0`` to ``u_slice3``, the
partial sums as ``psum0`` to ``psum3`` and the report queue as ``rpt_queue``.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``cid_ingress``
     - edge registers of the sample bus, ``smp_ready``, three-entry skid buffer
   * - ``cid_dispatcher``
     - burst m to slice m mod 4, integration bookkeeping, settings words into
       the slice shadows, pass start grants, burst records
   * - ``cid_collector``
     - pass timers, oldest-first drain, pulls and retries, burst context
   * - ``cid_derotator``
     - two shared multipliers, conjugate rotation of each lane sum
   * - ``cid_accumulator``
     - read-modify-write of the partial sums
   * - ``cid_power``
     - squares, power, peak and noise sum per slice context
   * - ``cid_noise_peak``, ``cid_log2``
     - commit of a dump: logarithms, noise floor, report word
   * - ``cid_report_queue``
     - SRAM FIFO, read-ahead buffer, report stream and ``irq``
   * - ``cid_apb_regs``
     - APB registers, core-side reads
   * - ``cid_settings_sender``, ``cid_settings_receiver``
     - the settings crossing and the replay
   * - ``cid_core_regs``
     - ``STATUS`` and the counters in ``clk``

Ingress and dispatcher
----------------------

The sample bus goes straight into an edge register, and ``smp_ready`` is a
flop that looks only at that register and the skid buffer, never at the
ports. Behind the edge register sits a three-entry buffer. Ready for the next
cycle needs room, meaning that the buffer, counting the beat in the edge
register and the one that may still arrive this cycle, holds at most two. With
room, ready is high inside a burst, and otherwise it follows ``open``. The
dispatcher has a slot for the next burst when the slice that gets it has its
registered ``bin_ready`` high, no first beat went to it in the last four
cycles, no settings write is less than four cycles old, the settings replay
has been acknowledged, and the record queue has room. The slot is open, and
announced by ready, when in addition no settings word is pending.

Because ready is registered, a first flag right behind a last flag is already
on the bus before the ingress has seen the last one. We avoid that in the
normal case by counting beats. Once 511 beats of a burst are in, the beat that
may be on the bus now is taken to be the last, and ready already follows
``open`` for the next cycle. A burst of 512 samples back to back is then
followed by ready low until the next slice is free, exactly as the interface
asks. The cost falls on unusual bursts only. A gap right after beat 511, or a
burst that goes on past 512, sees ready low for one cycle (more if the next
slice is busy) before it goes on.

A first flag that still gets through, after a short burst of fewer than four
samples or inside a burst (a cut), waits at the head of the buffer, and while
any first beat waits there ready follows the slot. At most the beats already
on their way come in behind it, which is the skid of the interface.

A first beat taken under an announced slot keeps that slot. While ready may
take a first beat, or a first beat is in the edge register or the buffer, a
settings word waits, and the burst starts as soon as its first beat reaches
the head. Once the burst has started, ready stays high through it, and the
word goes out after it. Only during a replay, with no slot to keep, does the
word go first.

The dispatcher holds each beat for one cycle before it goes to the slice
registers. That is what lets a cut turn the held beat into the final one.
A cut burst that reached exactly 512 beats would look well formed to the
slice, so the dispatcher marks it bad itself: the record carries a cut mark,
and the accumulator adds zero for every sum of that burst. The slice can
still mark it bad for a missing unique word and count it through
``stat_drop``, so the collector counts the cut mark in ``COUNT_BAD`` only when
the burst's opening header comes in without the slice's bad flag. A cut burst
of any other length is marked bad by the slice, and counted from its
``stat_drop``. Beats outside a burst and bursts of a disabled carrier are
popped and dropped without taking a slot.

Bookkeeping happens when a burst starts. With count n and length l for the
carrier, the burst is the first of its integration when n is 0 and the dump
when n equals l minus 1, and the count then wraps to 0. A restart sets the
count to 0 and sets the carrier's ``fresh`` mark, which rides on that
carrier's next dump. When the dump is dispatched the mark clears. A
``CARRIER`` restart in the cycle in which a burst of that carrier starts
comes first, so the burst starts with count 0 and the mark set, under the
new enable and length. A code apply never meets a start, since its words
wait for a held first beat. The burst record (first, fresh, cut) is pushed
when the burst's final beat leaves.

Settings words reach the slices over one ``cfg_`` register set that all four
slices share. A write goes out only while the dispatcher is between bursts
and at least four cycles after the last first beat, and the next burst can
start only four cycles after the last settings write. Because the slice
latches its shadow with the first beat, every burst runs on one complete set.

Grants go in dispatch order, which is also slice order, so the next grant
always goes to the slice after the one granted last. A slice is not granted again within four
cycles of its last grant, so a stale registered ``run_req`` is never taken for
a new one. The first grant after reset waits until all four registered
``stat_busy`` have been low together.

Collector
---------

Each slice has a pass timer that starts at its grant and counts 512 cycles per
pass, and a pending count of passes that ended and were not yet drained. The
collector picks the pending pass that has waited longest. Ties can happen when
two slices were granted a multiple of 512 cycles apart, and they go to the
slice granted first, found by rotating from the slice of the oldest active
burst. This order is the order of pass ends, so updates of one code phase reach
the accumulator in dispatch order, and pass-0 headers come in dispatch order
as well.

A pull goes out only on even cycles, so every beat reaches the accumulator on
the same parity. The answer reaches our input register four cycles after
``lsum_ready`` was high at the port. That is one cycle for the slice's input
register, two more to its port, and one for our own register. Before the
header we keep one pull in flight and simply pull again when the answer comes
back with ``lsum_valid`` low. The pass timer fires a few cycles before the
slice has loaded its hold registers, so the first pull or two of a pass are
usually retried. After the header we know the lane count, which is L or,
for the last pass, 256 minus (P minus 1) times L. We then stream pulls every
two cycles without ever asking for more beats than the pass has left.

At the pass-0 header the collector pops the burst record and keeps a context
per slice: first, bad (the header's flag or the cut mark), fresh, the carrier,
and whether the dump contains a bad burst. That last flag is built per carrier
as bad headers arrive, in dispatch order, and copied into the dump burst's
context at its pass-0 header, before any burst of the next integration can
touch it.

Derotation and accumulation
---------------------------

Both multipliers serve the two cycles of a lane sum's slot. In the first,
they form S_I C and S_Q S', and in the second S_Q C and S_I S'. Each 22x12
product is split into two 11x12 products in one stage and joined in the next,
and a third stage adds or subtracts and shifts by 11.

.. list-table:: Pipeline of one lane sum, in cycles after the beat reaches the top
   :header-rows: 1

   * - Cycle
     - Derotator
     - Accumulator
   * - 0
     - beat in the input register, operands for D_I load
     - attributes registered
   * - 1
     - split products for D_I, operands for D_Q load
     -
   * - 2
     - joined products for D_I
     - read address and enable registered
   * - 3
     - D_I registered
     - SRAM read cycle
   * - 4
     - D_Q registered
     - read data into the flops at the SRAM pins
   * - 5
     - D_I and D_Q valid
     - bank select after the flops, 32-bit adds
   * - 6
     -
     - SRAM write cycle, totals to the power unit

This is the read-modify-write slot. Beats come at least two cycles apart on
one parity, so reads fall on odd cycles and writes on even cycles of the beat
parity, and the single SRAM port never sees both. A first burst skips the
read and adds to zero, a bad burst adds zero, and a dump writes zero back and
sends the totals on. The same code phase cannot come back within the three
cycles between read and write, because consecutive passes are separated by a
header slot and a pull turnaround.

Power, noise and peaks
----------------------

One squarer takes I in the first cycle of the slot and Q in the second. It
splits the 32-bit operand into a signed top of 10 bits and two unsigned
chunks of 11, forms the six chunk products, pairs them, and adds the pairs, so
each stage is about one 11x11 multiply or one wide add. For example, with
x = -2^31 the top chunk is -512, the others are 0, and the square comes out
as (-512)^2 shifted by 44, which is 2^62.

Each slice has one context of peak power, peak phase and noise sum. The
context starts at phase 0 of a dump burst (the first sum sets the peak and
the noise), and a strictly greater power moves the peak, which keeps the
lowest phase on a tie. The last sum of the last pass of a dump carries a
commit mark. When it leaves the context update, the commit unit takes peak
and noise in turn through one two-stage logarithm, compares with the
carrier's floor, and writes the report word four cycles later. Commits are
at least one pass drain apart, far longer than the six cycles they take, and
a slice's context is not touched again until its next burst's pass 0 ends.

The floor follows the interface. A fresh dump first clears the formed state
and restarts the dump count at 0. A dump without a bad burst then forms the
floor (when it was not formed before) or moves it by a quarter of the
difference. The dump count advances on every dump, reported or not.

Report queue
------------

The queue counts reports in the SRAM, in the read-ahead buffer and in the
output register together, and drops a report that finds 256 there. A write
takes the single SRAM port before a read. A read-ahead is issued while the
four-entry buffer plus the reads in flight stay below four, and an empty buffer
lets the read flop feed the output register directly. That keeps a stream of
one report per cycle while ``rpt_ready`` is high. ``irq`` is the queue not
being empty, gated by ``CONTROL.irq_enable``, registered. ``STATUS[12:4]``
shows the count, 0 to 256.

Settings crossing
-----------------

The APB registers are the only true copy. Each write of a setting marks its
item, and the sender carries the marked item with the lowest number across
with a four-phase request and acknowledge, the item and data held in flops
that have no reset so that they hold still for the core even while the APB
side is reset.

.. list-table:: Items of the settings crossing
   :header-rows: 1

   * - Item
     - Contents
     - Core action
   * - 0
     - ``CONTROL``
     - ``irq_enable``
   * - 1
     - ``THRESHOLD``
     - threshold of the commit unit
   * - 2 to 7
     - ``SLICE_CFG[2..7]``
     - written into every slice shadow between bursts, then acknowledged
   * - 8, 9
     - ``CODE_APPLIED[0..1]``
     - staging copy
   * - 10
     - apply
     - staging written into every slice shadow between bursts, every
       carrier restarted, then acknowledged
   * - 11 to 18
     - ``CARRIER[0..7]``
     - enable and length, the carrier restarted
   * - 19
     - replay marker
     - ``STATUS[0]`` once the APB side has also seen its acknowledge

The reset values of ``SLICE_CFG[2]`` to ``SLICE_CFG[7]`` are the
demodulator's defaults, kept as parameters in ``cid_top``, and must follow
the demodulator page when its defaults change.

A write to ``CODE_APPLY`` copies the shadow words into ``CODE_APPLIED`` and
marks items 8, 9 and 10. Since the apply item is numbered after the code
words and the channel is one item deep, it always follows the words of the
latest apply. The receiver holds the acknowledge of a slice word or an apply
until the dispatcher has written it, which is what keeps a code change out of
the middle of a burst.

While the APB side sees the core in reset (``core_up`` low through its
synchronizer), it drops any request, marks every item and the marker, and
keeps its ``replaying`` flag set. The flag crosses to ``clk`` on its own
synchronizer and holds ``STATUS[0]``, and with it ``smp_ready``, low until
the marker has been acknowledged. An APB reset sets the same marks and flag
from its reset values, so a presetn alone replays the defaults.

Core-side reads use a second request and acknowledge. The APB side raises the
request in the setup phase's next cycle, the core captures the register into
a holding flop at the rising request and acknowledges, and the transfer ends
when the acknowledge has crossed back. If the core goes into reset meanwhile,
the transfer ends with ``pslverr`` and reads 0. The register index is held
still while the request is up, and ``presetn`` sets it to 7, which names no
register, so a request that ``presetn`` cuts in the core's synchronizer is
never taken as a ``STATUS`` read. Each bit of a counter's index that is high
stays high on the way to 7, so the core can't see the index of ``STATUS``
at any moment of the change either.

Resets
------

``rst_n`` and ``presetn`` each go through ``cid_reset_sync`` in their own
domain, with ``test_mode`` holding them released for scan. The slices take
``rst_n`` as it is and have their own synchronizers.

The minimum lengths in the interface are set by the crossings:

* The APB side learns of a core reset through ``core_up``, which falls at once
  with ``rst_n`` and reaches the sender after at most three ``pclk`` edges
  (two synchronizer stages and the phase). The sender then drops its request.
  The core's request synchronizer is held in reset until ``rst_n`` rises and
  two ``clk`` edges later, so with ``rst_n`` low for four ``pclk`` cycles
  (100 ns) the core always sees the dropped request, never a stale one, and
  the replay always starts.
* An APB reset drops the request at once. The core sees it fall within two
  ``clk`` cycles and drops its acknowledge one cycle later, 21.4 ns at 140 MHz.
  The APB side's own acknowledge synchronizer leaves reset two ``pclk`` edges
  after ``presetn`` rises, so four ``pclk`` cycles of ``presetn`` leave more
  than 100 ns for the acknowledge to fall first.
* Eight ``clk`` cycles cover the slices' synchronizers and the three-cycle
  slice boundary. The top's own units reset asynchronously and need no more.

A slice word or an apply that was waiting for the dispatcher when the request
fell still completes, but it is not acknowledged, because the APB side will
send every setting again.

Since release 1.2 the top's units run on gated clocks (specification,
section Clock gating, which lists the 19 gates). A gate with reset registers
behind it is open while its unit's reset is asserted, so those registers also
take their reset values through clock edges. The collector gives the
accumulator and the derotator a new signal, ``summing`` (the collector is in
its sum state), for their enables. Registers that change in every cycle
(``bin_valid``, ``irq``, ``settings_ready``, ``core_up``, ``mark``) moved to
blocks of their own on the free clock.

Rules settled here
------------------

These points were not fixed by the interface or the plan.

* A write to ``CARRIER[c]`` restarts carrier c even when the value does not
  change, and every item of a replay restarts its carrier. That is how a
  presetn restarts every integration.
* A read of ``CODE_APPLY`` returns 0 with no error.
* ``COUNT_BAD`` counts each bad burst once: each slice ``stat_drop`` pulse
  (the slice raises it for malformed bursts and for a missing unique word),
  and each cut burst of exactly 512 beats that its slice did not mark bad. A
  burst whose unique word was not found counts in both ``COUNT_BAD`` and
  ``COUNT_UNLOCK``.
* The dump count in the report is the count of dumps of the carrier before
  this one since the last reset or restart, so the first dump after a restart
  is dump 0 (and is never reported, because its floor is not formed).
* The pass index of a header is bit 33 over bits 43 to 40, as the slice sends
  it, since L = 8 has 32 passes.
* With ``smp_ready`` registered, "falls only between bursts" is met for bursts
  of 512 samples by foreseeing the last beat, as described above. A gap right
  after beat 511, or a long burst, can see ``smp_ready`` low for a cycle or
  more inside the burst, and a first flag right behind a short burst of fewer
  than four samples is held in the skid like a cut.

Unit bench
----------

``tests/unit/top/run.sh`` builds the top with four behavioural stand-ins for
the slice (test code only) and runs ten tests. The seven in the first table
below check against expected reports and counters from the reference model.
``make_case.py`` writes the cases into
``tests/cases/top_unit``. It feeds the model's whole-block run with lane sums
of its own in place of the slice model, so the top arithmetic and the
bookkeeping are checked bit for bit.

.. list-table:: Unit bench results (simulator runs of the bench; slices are stand-ins)
   :header-rows: 1

   * - Test
     - What it does
     - L = 32
     - L = 8
     - L = 40
   * - ``basic``
     - 30 bursts on five carriers at lengths 1 to 4, a disabled carrier,
       short, long, cut at 512 and cut at 200, a missing unique word; 11 reports
       and five counters
     - pass
     - pass
     - pass
   * - ``workload``
     - 48 bursts back to back, mean cycles per burst from burst 8
     - pass, 1004
     - pass, 4076
     - pass, 876
   * - ``core_reset``
     - ``rst_n`` alone for 13 cycles in mid-burst, then the whole case
     - pass
     - pass
     - pass
   * - ``apb_reset``
     - ``presetn`` alone for five ``pclk`` cycles in mid-traffic and
       during a settings write, then the whole case
     - pass
     - pass
     - pass
   * - ``reset_sweep``
     - 24 settings writes, each hit by ``rst_n``, ``presetn`` or both at the
       minimum length, started one ``clk`` cycle later each time
     - pass
     - pass
     - pass
   * - ``settings``
     - the whole case with 60 slice settings writes during traffic; the
       stand-ins fail on a write within three cycles of a first beat
     - pass
     - pass
     - pass
   * - ``drops``
     - 300 dumps with ``rpt_ready`` low: 256 kept, 40 dropped, ``STATUS``
       and ``irq`` checked, then the 256 stream out in 256 cycles
     - pass
     - pass
     - pass

The throughput figures rest on stand-ins with a fixed demodulation time, so
they show only that the top does not hold the slices back. Against the goal of
134.4 P cycles they are 0.93 (L = 32), 0.95 (L = 8) and 0.93 (L = 40). The
same bench also passed in the four-state simulator at L = 32 in every test,
and ``basic`` passed from three random start states there. The bench checks that
no control output is unknown after reset and that ``smp_ready`` never falls
inside a burst except after a first flag or after beat 511. In two of the
three random-start runs an RTL assertion fired at the first clock edge,
before the resets had acted, so the simulator ended with an error although
the bench passed. The assertions have waited for the synchronized reset since
commit ``153b466``, and no random-start run of this bench is recorded after
that. The unit bench does not contain the real slice. The whole block is
covered by the top-level testbench.

The other three tests, ``apb_reset_edge``, ``carrier_race`` and
``settings_race``, set two requests against each other to the exact cycle.
The cycle in which they meet depends on the synchronizer phases, so each test
sweeps the time between the two requests over several ``clk`` cycles. With the
bench's 8 ns and 25 ns clocks the ``pclk`` edges fall at eight phases 1 ns
apart against ``clk``, which gives steps finer than a cycle. Each test prints
a ``RACE`` line with the number of steps in which the top met the race, and
checks only what every order of the two requests gives at the ports. In these
tests ``smp_ready`` must stay high from the first beat of every burst to its
last.

.. list-table:: Race tests of the unit bench
   :header-rows: 1

   * - Test
     - Requests
     - Outcome checked
   * - ``apb_reset_edge``
     - ``presetn`` alone or with ``rst_n`` for four ``pclk`` cycles, released
       2 to 20 ns after a ``pclk`` edge, and a read of ``ID``, ``THRESHOLD``
       or ``STATUS`` or a write of ``THRESHOLD`` whose setup phase is driven
       after edge 0 to 3 after the release (128 transfers)
     - The register's value without ``pslverr`` (``STATUS`` with the queue
       empty, bit 0 free), or ``pslverr`` and 0 for ``STATUS`` with the core
       in reset. The written value reads back
   * - ``carrier_race``
     - ``THRESHOLD`` 0. ``CARRIER[2]`` written from 0 to 0x0001, completing
       24.5 to 119.5 ns before the first of three carrier-2 bursts (96 steps
       of 1 ns). Then, after three bursts that form the floor and one more,
       from length 3 to length 2, completing 24.5 to 118.5 ns before the next
       of five bursts (48 steps of 2 ns)
     - Enable: ``COUNT_BURSTS`` +2 and one report of dump 1 (write after the
       first burst), or +3 and reports of dumps 1 and 2 (write before it).
       Length: +5 and one report, dump 1
   * - ``settings_race``
     - ``SLICE_CFG[3]`` written with a new value before each of the 48
       ``workload`` bursts, completing 24.5 to 118.5 ns before its first
       beat. Then ``CODE_APPLY`` before each of 48 carrier-1 bursts at length
       256, completing 290.5 to 525.5 ns before
     - The case's reports and counters. For the applies, no report,
       ``COUNT_BURSTS`` +48, ``COUNT_BAD`` +0 and two code words per apply
       at slice 0

Either order of the length change gives one report. When the write comes
first, bursts 1 and 2 of the five form dump 0 of the new integration and
bursts 3 and 4 form dump 1. When it comes after burst 1, that burst goes into
the old integration, which is never dumped, and bursts 2 to 5 give dumps 0
and 1.

Size and timing
---------------

A trial synthesis of ``cid_top`` with the slices as black boxes, at the slow
corner with an 8 ns clock, 0.24 ns uncertainty and a 1.1025 late derate, gave
23,087 cells (4,217 registers). By the synthesis estimate of the layout the
clock is met with 0.07 ns to spare, the latest path running from the cosine
register into the derotator's split multiply. Trial runs of earlier
versions found it in the bank select and 32-bit add after the partial-sum read
flops, or in the squarer's first stage, all within a few tens of picoseconds
of the clock. Synthesis sizes
cells until the clock is just met, so the small margin says little by itself,
and it is no timing result.

.. list-table:: Cells per unit against the budget of the architecture
   :header-rows: 1

   * - Units
     - Cells
     - Budget
   * - ingress and dispatcher
     - 589 + 1,545 = 2,134
     - 2,500
   * - APB and crossings (registers, sender, receiver, core registers)
     - 2,342 + 554 + 687 + 810 = 4,393
     - 4,500
   * - collector and derotator
     - 1,869 + 3,058 = 4,927
     - 3,500
   * - accumulator
     - 1,368
     - 3,500
   * - power, noise and peaks
     - 7,335 + 1,841 = 9,176
     - 6,000
   * - report queue and interrupt
     - 1,032
     - 2,000
   * - top total (with 57 cells of the top module itself)
     - 23,087
     - 22,000

Power, noise and peaks are over budget by about half. The four slice contexts
alone hold 544 flops, and the squarer and the two 64-bit adders take most of
the rest. The collector and derotator are over as well, mostly because of the
184 boundary flops for the four ``lsum_`` buses. The accumulator and the
report queue are well under, so the top ends about 5% over its estimate.
