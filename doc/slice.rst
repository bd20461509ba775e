Slice
=====

A slice (``cid_slice``) stores one burst while it runs the passes of the one
before it. Beats from the top are written into the free bank pair and
streamed into the demodulator, which writes the replica into the same pair.
Once the replica is complete and the code window of the first pass is loaded,
the slice raises ``run_req``. A grant then reads the pair P times, 512 cycles
a pass with no gap, and the L lanes correlate the residual (sample minus
replica) against the Gold code. At the end of each pass the lane sums move to
the hold registers, where the top pulls them while the next pass runs.

The port list, the beat formats and the settings words are in the interface
page, section Slice partition. This page covers what the units do, their
timing, and the rules that the interface leaves open.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - What it does
   * - burst receive
     - ``cid_burst_receive``
     - Accepts a burst at a first beat, counts its beats, writes the first
       512 into the sample bank, feeds the demodulator, and keeps tag, dump,
       estimate and bad flag for each bank pair
   * - settings
     - ``cid_slice_config``
     - Shadow of words 0 to 7, the code set copy of each bank pair, and the
       copy of words 2 to 7 that the demodulator reads
   * - pass control
     - ``cid_pass_control``
     - Bank-pair states, ``run_req``, the read address of the passes and the
       timing flags that travel down the read pipeline
   * - code generator
     - ``cid_code_gen``
     - Two 9-bit LFSRs, the window of L chips, and its copy for the next pass
   * - lanes
     - ``cid_lanes``, ``cid_lane``
     - Residual, its copies per group of eight lanes, L accumulators of 22
       bits for I and Q, the hold registers and the lane-sum drain
   * - demodulator
     - ``cid_demod``
     - Described on its own page

Every port goes through a flop at the boundary. The exceptions are ``clk``,
``rst_n`` (into ``cid_reset_sync``), ``test_mode`` (into the reset
synchronizer), ``scan_en`` (to the clock gates of the hold registers) and
``scan_out``, which is tied to 0 in the RTL because the chains are stitched in
the layout. The four SRAM wrappers are ``smp_bank0``, ``smp_bank1``,
``rep_bank0`` and ``rep_bank1``. Pair 0 is ``smp_bank0`` with ``rep_bank0``.
Every SRAM input comes straight from a flop, and every read output goes
straight into a flop.

Bank pairs
----------

Bursts go into the two pairs in turn, and their passes run in the same order,
so one pointer says which pair receives next and another which pair runs
next. Each pair has one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left when
   * - FREE
     - holds nothing
     - a first beat is accepted into it (to FILLING)
   * - FILLING
     - beats arriving, or the demodulator still working
     - the final beat and the demodulator's done have both been seen (to
       STORED)
   * - STORED
     - replica complete, waiting for the grant
     - a grant is taken (to RUNNING)
   * - RUNNING
     - passes being read
     - the hold registers take the sums of the last pass (to FREE)

``bin_ready`` is high while the receiving pair is FREE and no burst is
between its first beat and its completion (below). Because only an accepted
first beat can make it fall, a high ``bin_ready`` stays high until the top
sends a burst. A first beat that arrives while the slice cannot take it is
discarded together with the rest of its burst, and an assertion reports it.

The code window of the running pair's first pass is loaded as soon as that
pair has latched its settings and the previous burst's passes are over. It
takes L + 1 cycles and usually overlaps the demodulation. ``run_req`` is high
while the running pair is STORED and its window is loaded. Raising it only
then keeps the delay from a grant to the first read the same for every burst,
which the top needs to order the passes of different slices.

Burst receive
-------------

The beat index counts from 0 at the first beat and saturates at 1023, so an
endless burst can never count back to 512. Beats 0 to 511 are written at
their index and passed to the demodulator, whose ``start`` comes with beat 0
and whose ``sample_end`` comes with the final beat. A burst is malformed when
its final beat is not beat 511. A beat with ``bin_first`` inside a burst is
counted as an ordinary beat, since the top ends a cut burst itself; an
assertion reports it. After reset, beats are discarded until a first beat.

A burst is complete when both its final beat and the demodulator's ``done``
have been seen. Usually ``done`` comes last, but the demodulator stops
taking samples at the 512th, so for a long burst it can come first. At
completion the pair becomes STORED and takes its bad flag (malformed, or
unique word not found). The estimate and the unlock flag are taken one cycle
after ``done``, where they hold whether they change with ``done`` or in the
edge after it.
``stat_drop`` pulses for every burst marked bad, for either reason, and
``stat_unlock`` pulses when the demodulator reports unlock, malformed or not.
Both pulses are at the port two cycles after ``done``, or two cycles after
the final beat at the port when that comes later, and the top counts each bad
burst once from ``stat_drop``.

Settings
--------

``cfg_addr`` 0 to 7 selects a shadow word, and a write to 8 to 15 has no
effect. Only the used bits of words 0 and 1 are stored. At reset the shadow
holds the values of the interface page, and words 2 to 7 take the
demodulator's defaults (the ``DEMOD_DEFAULTS`` parameter of
``cid_slice_config``, which must follow ``default_settings()`` of the
demodulator model).

With an accepted first beat the shadow is copied. The code set goes into the
copy of the receiving pair and is used by that burst's passes. Words 2 to 7 go
into a single copy for the demodulator. One copy is enough because a burst is
only accepted while the demodulator is idle, so the copy of the burst before
is no longer needed. A write at the port in the cycle before a first beat
is seen by that burst, and a write in the same cycle or later is not.

Passes and the read pipeline
----------------------------

A grant at the port in cycle g puts the address of sample 0 out in cycle
g + 2, and the reads run for P x 512 cycles. Pass q covers phases q L to
q L + L - 1, and lanes at phase 256 or above are never drained. Each read
goes down this pipeline.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - X
     - read address counter (pass control)
   * - X + 1
     - bank port registers at the SRAM pins
   * - X + 2
     - SRAM access, read data into the read flops
   * - X + 3
     - bank select, sample minus replica, into one residual copy per group
       of eight lanes (zero for a bad burst)
   * - X + 4
     - lane accumulators, chip from the window
   * - X + 5
     - hold registers take the sums (after sample 511)

In cycle X + 5 after sample 511 the accumulators already start the next
pass, so the hold registers take the finished sums in the same edge in which
the accumulators restart. The hold registers have one clock gate per lane
(``cid_clock_gate``, enable from the group's load flag).

Code generator
--------------

Each LFSR steps as ``s = {^(s & t), s[8:1]}`` and the chip is the XOR of
both ``s[0]``. The window holds chips ``c[n + qL]`` to ``c[n + qL + L - 1]``
while lane stage works on sample n, and the LFSRs are L steps ahead of the
window's first chip. Shifting one chip a sample, the window reaches the first
window of pass q + 1 at sample L, so both LFSR states and the window are
copied there and loaded back after sample 511. The first window of a burst
is filled from the seeds in L steps before ``run_req`` rises. For example, at
L = 32 and q = 2 the copy taken at sample 32 holds chips 96 to 127 and the
LFSRs at step 128, which is where pass 3 begins.

Lane-sum drain
--------------

Every ``lsum_ready`` high at the port in cycle t is a pull, seen by the input
register in t + 1 and answered at the port in t + 3. The answer is the next
beat of the held pass (header, then lanes 0 to V - 1, V being L, or 256 - (P
- 1) L in the last pass), or ``lsum_valid`` low when nothing is held. The
header of pass q can be pulled from cycle g + 6 + 512 (q + 1), so with a pull
every two cycles its first answer is at the port 521 or 522 cycles after the
grant for q = 0. A pull in the cycle in which the hold registers load is
answered with ``lsum_valid`` low. If the hold registers load again before the
last beat was pulled, an assertion fires.

The header's pass index has four bits (43:40) in the interface page, which
is too few for L below 16, where P reaches 32. Bit 4 of the pass index is
therefore placed in header bit 33, which is 0 for every L of 16 and above.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Event at the port
     - Response at the port
   * - first beat in cycle t
     - ``bin_ready`` low from t + 2
   * - ``run_grant`` in cycle g
     - ``run_req`` low from g + 2, read address of sample 0 in g + 2
   * - ``lsum_ready`` in cycle t
     - answer in t + 3
   * - demodulator done in cycle d, final beat at the port in cycle f
     - ``stat_drop``, ``stat_unlock`` in max(d, f) + 2
   * - ``rst_n`` released
     - ``stat_busy`` stays high until the slice's reset synchronizer has
       released, then reflects the state

A slice takes settings writes and bursts only once ``stat_busy`` has fallen
after reset, because its own synchronizer may release a cycle after the
top's.

Clock gates (release 1.2) change none of these cycles. Each unit's registers
run on a gated clock whose enable covers every cycle in which they can change
(specification, section Clock gating, which lists the slice's 62 gates). New
ports between the units carry the enables: ``scan_en`` into the demodulator,
code generator, burst receive and settings, ``residual_valid`` from the pass
control, ``pass_valid`` into the lanes and ``sum_enable`` into each lane.

Size
----

The first synthesis of the slice, at L = 32 with its counts by unit, is
given in the plan, section Size. With their share of the drain select the
lanes came out above the architecture's 370 cells each, and the demodulator
at the upper end of its estimate, so LANES was set to 23. That brings the
slice close to the planned 27,000 cells (plan, section RTL freeze).

In the lanes the longest register path is the accumulator: the restart flag,
fanned out to 352 loads at L = 32, then a 22-bit add. In a trial synthesis at
that size, synthesis met 8 ns on it by its own layout estimate, while its
timing report gave -0.56 ns, because the add was built as a ripple chain.
Synthesized against 6 ns the same path came to about 5.2 ns. The routed slice
of run r02 met the period with +0.685 ns of setup slack at the slow corner,
this path included. The duplicated residual registers and the hold
registers' clock gates must be kept by synthesis.

Verification
------------

The unit bench in ``tests/unit/slice`` drives one slice as the top would,
from vectors that ``gen_vectors.py`` writes into ``tests/cases/unit_slice``
(one folder for each of L = 32, 40 and 8) with the reference model
(``cid.slice.run_burst``). The bursts are a good one, a 300-beat one, one on
a new code set written while earlier bursts run their passes, a 700-beat one
with a taps write in its middle, a noise burst with a unique word that cannot
match, a single-beat burst, and a last good one with terminals at phases 0
and 255. Beats have random gaps (one in ``+gap_odds``, 8 by default, 0 for
none), grants come 0 to 15 cycles after ``run_req``, and the bench pulls
every other cycle.

The bench checks every beat against the model, the pulse counts of
``stat_drop`` and ``stat_unlock``, that a pass header follows the one before
by exactly 512 cycles and the grant by a fixed delay, that ``bin_ready`` and
``run_req`` fall in time, that no beat comes without a pull, that no control
output is unknown after reset, and that the slice is idle at the end. With
``+reset_at=N`` it also asserts ``rst_n`` for 8 cycles at cycle N, checks
that the ports are quiet meanwhile, and then runs the whole sequence again
from the first beat after ``stat_busy`` falls.

.. list-table::
   :header-rows: 1

   * - Run
     - L
     - Result
   * - Verilator, seeds 1 to 3
     - 32, 40, 8
     - pass
   * - Verilator, reset at cycle 700, 9,000 and 20,000
     - 32, 40, 8
     - pass
   * - four-state simulator, seed 1
     - 32, 40, 8
     - pass
   * - simulator from a random two-state start, reset at cycle 12,000, seeds 7 and 8
     - 32
     - pass

Each run prints ``FIGURE grant_to_header_cycles``, which was 521 or 522 in
every run. The vectors must be written again whenever the demodulator model
changes. For example::

    python3 tests/unit/slice/gen_vectors.py
    verilator --binary --timing --assert -Wno-fatal -DTB_LANES=40 -f tests/unit/slice/slice.f \
        --top-module tb_cid_slice -o tb_slice
    obj_dir/tb_slice +cases=tests/cases/unit_slice/lanes40 +reset_at=9000
