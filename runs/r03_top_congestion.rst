r03: congestion of the top's accumulator gaps
=============================================

In r02 the top's global route still ended over its adjusted capacity in the
accumulator gaps and at the corners of the psum SRAMs, and the detailed route
took several passes there. This run looked for the cause and changed the
top's floorplan, pins, placement hooks and capacity settings. The die, the
slice outlines and the channels are unchanged, and so is the RTL.

.. image:: figures/r03_cid_top_spine.png

The picture shows the spine of the placed top from the confirming build
below: the read regions and the cleared middle of each gap, and the cleared
corners beside the inner ends of the pairs.

Cause
-----

We took the global route of r02's arrangement and counted the nets whose
guides cross a line across the west gap near its mouth (x = 1195 um), tracing
each through its buffers to the driver and the loads. Of 376 nets, about 140
belong to the accumulator. One adder serves all four psum SRAMs, so each gap
carries its pair's 64 read bits out to the adder, the 64 write bits back and
the address. About 100 more were nets between the units in the west of the
spine (dispatcher, settings path, APB registers) and the centre block, and
374 of the 376 had a cell in the gap: logic that global placement had put into
its middle, and the repair buffers of the long nets. Over an SRAM the supply
bars take 714 um of its 784 um width on Metal4, so a wire that crosses a pair
on Metal5 can only change layer at the pair's ends. Once a net has a buffer in
the gap, it stays in the gap.

Three things added to this. The scan chains were ordered from a placement
that had no read regions yet, so some chains hopped from a read flop to a
flop far away (``read_flops[40]`` to a settings flop 550 um west). The APB
pins sat at the channel mouth while their registers sat in the west of the
spine, so 26 read-data nets ran along the gap. And the capacity cuts were set
for the spine as a region, and the router leaves only 2 to 6 tracks on the
gcell edges along a region's border. A region with no cut at all showed the
same, and in r02's arrangement that border lay across the channel mouth::

    violation type: Vertical congestion
            comment: capacity:2 usage:25 congestion:23
            bbox = (1504.8000, 1418.4000) - (1512.0000, 1425.6000) on Layer -

With the gaps cleared, what was left moved to the two ways between each pair
and the report-queue SRAM, which stands at the gaps' level in the middle of
the centre block. Everything that passes between the two halves of the
centre block, and every wire that comes down off a pair, goes through there.

Fix
---

* The pairs take the spine's height but for 6 to 9 um at the slice edges,
  where only wires pass, so each gap is 115 um instead of 92. They stand
  350 um from the die centre instead of 320, which leaves 140 um between each
  pair and the report queue.
* In each gap the read regions also take the gates that merge the two read
  bits of a pair (128 ``a22oi``) and the tie cells of the SRAMs and read flops
  (322), so one wire a bit leaves the gap. A soft blockage covers the middle
  of the gap. Global placement keeps other logic out of it, while repair and
  legalization can still put tie and delay cells next to the SRAM pins.
* A soft blockage 60 um wide beside the inner end of each pair, from 40 um
  below the gap to 40 um above it, keeps the centre block's cells away from
  where the wires come down off the pair.
* The top sets up these regions and blockages before the scan chains are
  ordered, so the order follows the final arrangement.
* The APB pins moved to the north edge over the west margin, above their
  registers. The channel now carries only the report stream and ``irq`` (13
  nets on Metal2 and 22 on Metal4 across its middle, against 29 and 70 tracks
  after the cuts), so the top keeps the cuts of the slice over the whole die
  and no region is used.

Placing each accumulator bit beside its SRAM pins does not help with this
RTL. Bit i of the two pairs lies 1,485 um apart, and with one adder for all
four SRAMs each bit's read and write words must cross between the pairs
wherever the adder is. An adder in one gap would add the derotated sum to
that gap's mouth. Only an accumulator for each pair would leave just the
derotated sum along the gaps.

Results
-------

Two comparisons were made, each with the top's old and new scripts on one
netlist. The first used the netlists and slice views of the first build of
this run, with the flow of the working tree on top of commit ``7783213``. The
second, which confirms the fix, was built from empty build folders from the
working tree on top of commit ``b7712a8`` (``make final layout_check`` and the
global route of the placed top, ``THREADS=4``), and its "before" column
reuses that build's netlists and slice views with the top's scripts of the
commit. Overflow is counted against the adjusted capacity, in gcell edges and
in tracks over. Inside the route stage the global route is updated four more
times after repairs, and the row "last before detailed route" gives the last
of these, from which the detailed route starts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7783213, before
     - 7783213, after
     - b7712a8, before
     - b7712a8, after
   * - global route of the placed top
     - 545 (1,024)
     - 7 (7)
     - 2,338 (4,374)
     - 17 (20)
   * - global route after the tree, first
     - 1,957 (3,652)
     - 17 (19)
     - 2,829 (5,860)
     - 57 (60)
   * - global route, last before detailed route
     - 1,886 (4,137)
     - 19 (19)
     - 3,212 (7,013)
     - 67 (70)
   * - fullest 28.8 um square, share of die over 100%
     - 121%, 0.7%
     - 95%, 0.0%
     - 124%, 0.9%
     - 94%, 0.0%
   * - fullest gcell edge in the spine (wires on tracks)
     - 32 on 19
     - 23 on 19
     - 28 on 16
     - 20 on 17
   * - detailed route, violations after the first pass
     - 1,927
     - 308
     - 2,176
     - 337
   * - detailed route, passes until 0
     - 7
     - 9
     - 7
     - 9
   * - final violations
     - 0
     - 0
     - 0
     - 0
   * - setup / hold WNS, slow, final (ns)
     - +0.419 / +0.283
     - +0.588 / +0.291
     - +0.319 / +0.290
     - +0.623 / +0.317

From the confirming build, before and after::

    [INFO GRT-9010] 2829 gcell edges exceed the adjusted capacity by 5860 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1483.2, 1814.4) (1512.0, 1843.2) um: 124% of what detailed routing can fill; 0.9% of the die is above 100%.

    [INFO GRT-9010] 57 gcell edges exceed the adjusted capacity by 60 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1267.2, 1195.2) (1296.0, 1224.0) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

The floorplan check passes at both levels. The slice's placement with the new
scripts is the same as with the old (equal DEF) on one netlist.

Misses and what was not checked
-------------------------------

* The overflow is not zero. In the confirming build 57 to 67 gcell edges
  remain, nearly all one track over: in the last columns of the west gap at
  its mouth, in the way between the west pair and the report queue at the
  top of the gap, and a few at the pins of the south-west slice. The router
  stops its congestion passes once no edge is short of physical tracks, so it
  does not work these off itself. In trials, small changes to the placement
  moved the remainder between 19 and 65 edges, and a rebuild of the same
  commit a few minutes later, after other scripts of the working tree had
  changed (clock tree and repair), ended with 127 edges and 180 tracks, most
  of them between the report queue and the east pair.
* The detailed route starts with a sixth of the violations but takes two
  passes more to reach 0 (the last few violations were not located).
* The worst setup path and the hold figures are from the flow's slow-corner
  report only. Sign-off (all corners and modes, DRC, LVS, antennas, power
  grid and static drop) was not run on these layouts. The SRAMs now stand 6
  to 9 um from the slices, which the power-grid check has not seen.
* The APB pins moved to the west margin. The interface specification names
  only the edge, which is unchanged. The design review's entry on the north
  ports (R16) described all of them at the channel mouth and was brought up
  to date afterwards.
