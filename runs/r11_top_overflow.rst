r11: the top's global-route overflow, three more tries
=====================================================

The top's global route of run r10 left 18 gcell edges (19 tracks) over the
adjusted capacity (``signoff/pending``). This run read where they are and
tried three changes, each judged at the global route of the top, built to
detailed routing from a clean clone of ``0796ad5`` with only that change.
None reached zero, and none was kept. The same clone, unchanged, repeated
r10's figures exactly, and the record run of ``0796ad5`` (same layouts as
r10 and r12) ended ``SIGNOFF PASS`` at both levels; r12 is the release run.

Where the overflow is
---------------------

The congestion report of the global route (``congestion.rpt`` of the top)
names each edge with its nets, and a map of placed cell area in 5 um bins
over the spine was read beside it:

* 11 of the 18 edges lie on the gcell column next to the west edge of the
  report-queue SRAM (x 1,310 to 1,318 um, y 1,087 to 1,238 um) and just west
  of it, where cells fill 82% of a 40 um square. The queue (x 1,318 to 1,735 um,
  y 1,104 to 1,223 um) blocks Metal1 to Metal4 and sits at the height of the
  psum pairs' accumulator gaps. The one adder of the four psum SRAMs was
  placed east of it (the accumulator's cells average x 1,708 um), so the
  west pair's read and write words cross the queue on Metal5 alone.
* 2 edges in the derotator below the queue (x 1,433 um; 73% of a 40 um
  square in cells), 1 in the collector just above the south slices, 2 at
  the mouth of the east pair's gap, and 2 under the APB pins at the
  north-west corner, where up to 30 pins (two on each track) share a 7.2 um
  gcell on the way down to their buffers.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Global route, first and last pass (edges, tracks)
   * - none (``0796ad5``)
     - reference
     - 18, 19 and 20, 25
   * - placement aims its routing demand at 90% of capacity
       (``-routability_target_rc_metric 0.9``) in place of 100%
     - the tree, hold buffers and repairs add wires after placement
     - 27, 35 and 40, 50: the swollen cells crowd the spine, which is
       already at 69% uniform density
   * - report queue raised clear of the gap band (bottom at the upper
       SRAM's edge plus its keep-out), APB pins two tracks apart
     - open the band between the pairs on every layer for the words
     - 250, 403 and 375, 748: the 62 um left between the queue and the
       north slices jams with the queue's pins and the slices' wires
   * - report queue raised by half the band, APB pins two tracks apart
     - half the band open, 130 um kept above the queue
     - 21, 23 and 32, 36; the APB corner edge stays (8 wires, 7 tracks)

The queue must stay near mid-height: above or below the gap band it stands in
front of the north or south slices' pins at the inner corners. With one adder
for all four psum SRAMs, one pair's words cross the centre block wherever
the adder sits. The row in ``signoff/pending`` keeps its cause and now names
these tries.
