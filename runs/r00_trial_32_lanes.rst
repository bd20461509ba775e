r00: first placement at 32 lanes
================================

The first netlists of both levels (LANES = 32, 30,494 cells in the slice)
were taken through floorplan, scan, placement and the top's global route, in
a scratch build folder, while the RTL was still being written.

Three things were decided here.

* The slice outline from the architecture's estimates (1440 x 900 um) gave
  69.1% utilization, and the floorplan check failed on it. The outline was
  resized from the placed area, which is how the slice has been sized since.
* With plain global placement the top missed the period by 1.335 ns
  (TNS -9.2 ns) on a derotator path whose multiplies were spread over the
  spine; the slice had +0.172 ns. Timing-driven global placement brought the
  top to +0.331 ns and the slice to +0.373 ns.
* With the kit's global-route capacity cuts over the whole die, the channel
  between the north slices had 29 Metal2 and 70 Metal4 tracks for about 120
  wires and 779 gcell edges over capacity. The channel holds no cells, so the
  cuts now apply over the spine only, which left 4 edges over in the channel.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - slice utilization
     - 69.1% (check fails)
     - 62.2%
   * - top WNS
     - -1.335 ns
     - +0.331 ns
   * - over-capacity edges in the channel
     - 779
     - 4

Not checked in this run: clock tree, hold repair, routing, sign-off.
