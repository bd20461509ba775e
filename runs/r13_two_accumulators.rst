r13: one accumulator a psum pair, a routing trial
=================================================

The row of ``signoff/pending`` said that zero global-route overflow at the
top needs one accumulator a pair, an RTL change. This run tried that on a
clean clone of ``e080606`` with the change in
``patches/r13_two_accumulators.patch`` (its RTL part for the first row
below, all of it for the second), judged at the top's global route.
The RTL change is a trial for the router only: the bench, run once on it,
failed on reports of carriers 4 to 7 (``overlap``, ``queue_full``,
``gaps``, ``loops``), and the trial was not mended, since the route decided
against it. Nothing of it is in the design.

Change
------

``cid_accumulator`` takes a parameter ``PAIR`` and accepts only the beats of
its pair's carriers (``beat_carrier[2]``), with two SRAM enables and
128 bits of read data. The top has two of them, each with its own address,
write enable and write data to its pair; their totals are merged by their
valid flags ahead of the power unit. Synthesis gave the top 24,826 cells
(23,593 with one accumulator).

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement of the two accumulators
     - Global route, first pass (edges, tracks)
     - Where
   * - free, as the one accumulator (``e080606`` gives 18, 19)
     - 339, 607
     - both sides of the report queue and the mouths of both gaps: the
       placer put each adder beside the queue, between its pair and the
       derotator, so each pair's words still ran to the centre
   * - held in the middle of its own gap (a region there in place of the
       soft blockage)
     - 2,750, 6,444
     - along both gaps, which now carry the rotated sums in and the totals
       out besides the pair's own words

Outcome
-------

One accumulator a pair does not lower the overflow in either placement, so
the row's remedy was wrong. The cause stays as run r11 found it: the words
of the psum pairs and the centre block's own wires meet in a spine that is
already at 69% uniform density, at the height of the report-queue SRAM, and
the die is at its area goal. The row now says so.
