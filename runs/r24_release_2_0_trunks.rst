r24: release 2.0 with every clock trunk on the rule
===================================================

Run r24 is ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` of commit
``d5d77ed`` from a clean clone, followed by ``signoff run --release`` at each
level in its own folder. It repeats release run r23 after two changes to the
layout that clear the clock-trunk report's three misses. The sign-off command
gives SIGNOFF PASS at ``cid_slice`` (30 checks) and ``cid_top`` (31), and
every own check passes, so release 2.0 is signed off. The run took 59 minutes
and ends with these lines:

.. code-block:: text

   SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record
   gate-check: 15 runs, traces equal
   SCAN PASS 20 chains
   CLOCK TRUNKS PASS cid_slice: every trunk wire on Metal4 or Metal5 at double width
   CLOCK TRUNKS PASS cid_top: every trunk wire on Metal4 or Metal5 at double width
   FLAT TIMING PASS func slow_1p08V_125C: setup 0.095 ns, hold 0.283 ns
   FLAT TIMING PASS func fast_1p32V_m40C: setup 1.203 ns, hold 0.097 ns
   views-check: 6 passed, 0 failed
   CURRENT DENSITY PASS cid_top: 377780 pieces, worst 71.6% of its limit
   acquisition: 99.94% locked within 1.0 samples (at least 99.8%), 99.25% from 1.0 to 2.0 (at least 99%): pass
   signoff: every level and own check passed

The damaged gate, the damaged view and the four-times currents failed as they
must, and the four-state run, the floorplan checks of both finished levels,
the feed points and the equivalence of both finished netlists with the RTL
passed. The release runs gave:

.. code-block:: text

   SIGNOFF PASS cid_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cid_top: 32 passed; not applicable: frozen, rebuilt

.. image:: figures/r24_cid_top_final.png

Cause and fix
-------------

In r23 the slice's lane gate trunk ``clknet_0_u_lanes_g_lane_18__u_lane__001_``
reached a leaf buffer's input over a 1.92 um Metal3 jog (2.12 um drawn),
because two leaf wires beside the pin left no room on Metal4 for the wide wire
over it. The report allows 2.0 um for a stub. The trunk step now looks for
such pieces before it widens the tapers, and routes the net again together
with every Metal2 to Metal4 wire within 1 um of the piece. In r24 it found
this one jog, routed 14 nets again in one round, and left none.

At the top, ``pclk``'s pin lies west of the APB pins, and the tree builder
had put its root buffer about 40 um east of them. The port net crossed the
7.5 um strip between the core and the die's north edge, where the APB wires
leave their pins, and the router left 35 um of it on Metal5 at the default
width there, beside fixed metal. The clock stage now moves each top root
buffer to its pin before the buffers that follow it are added. The legalizer
puts it at the nearest free site, so ``pclk``'s root stands at the core's
north-west corner, about 20 um west of and 18 um below the pin, and the port
net runs on the rule west of the APB pins. ``clk``'s root went back to where
the tree builder had put it, 35 um south of its pin, since the rows by the
west pins hold the sample bus's pin flops.

.. image:: figures/r24_pclk_root.png

The new slice route changed the slice's views by a few picoseconds, so the
top was built again from synthesis. Its placement and tree therefore differ
from r23's beyond the root move.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Trunk wires off the rule
     - 1 of 2,793 (slice), 2 of 2,714 (top)
     - 0 of 2,795, 0 of 2,598
   * - Setup, slow corner
     - +0.028 ns (slice), +0.131 ns (top)
     - +0.028 ns, +0.096 ns
   * - Hold, fast corner
     - +0.099 ns, +0.083 ns
     - +0.099 ns, +0.097 ns
   * - Flat timing, setup and hold
     - +0.132 ns, +0.083 ns
     - +0.095 ns, +0.097 ns
   * - Clock pins, slow corner
     - 0.201 ns, 0.270 ns
     - 0.201 ns, 0.264 ns
   * - Workload power, typical corner
     - 23.43 mW a slice, 104.31 mW in all
     - 23.43 mW, 104.18 mW
   * - Static IR drop
     - 0.042%, 0.138%
     - 0.042%, 0.146%
   * - Current density, worst piece
     - 35.3%, 45.9% of the limit
     - 35.3%, 71.6%
   * - Top cell area
     - 514,740 um2
     - 515,302 um2
   * - Top spare reach
     - 236 um of 250
     - 228 um
   * - Top global route
     - 50 gcell edges over by 53 tracks
     - 55 edges over by 61 tracks, at most 4 on one
   * - Top placed slack (ideal clocks)
     - -0.159 ns, ``rpt_ready`` into the report count
     - -0.152 ns, the core reset's recovery at ``u_noise_peak.dump_count``
   * - Router violations
     - 0, 0
     - 0, 0

The slice is r23's but for the 14 rerouted nets, so its timing, power and
checks repeat r23's. The top's worst setup path now runs from the
accumulator's ``total_i[12]`` through the squarer into
``u_power.middle_middle[21]`` (27 stages, +0.096 ns), the class that the top's
0.1 ns repair margin was set for in run r21.

The top's worst supply piece is the Via1 to Via4 stack under the first VDD
strap at the spine's west end (x 54.8 um), at 0.062 mA and 71.6% of the via
limit. The Metal1 rails between the core's west edge and that strap feed
``clk``'s root buffer, a ``sg13g2_buf_16`` and a ``sg13g2_buf_8`` leaf buffer
of ``clk`` and the sample bus's pin flops, all through that stack. In r23 the
worst piece was a Via1 stack at x 2334 um (45.9%). The check's bar is the
limit itself, so it passes, with less room for a harder workload than r23
left (integration notes, section Power).

SRAM clock leads
----------------

The slice's leads are r23's. The top's were chosen again on the new tree
(clock stage log, ``FLW-0063``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Window (ns)
     - Lead, r23 (ns)
     - Lead, r24 (ns)
     - Read slack, r24 (ns)
     - Input slack, r24 (ns)
   * - ``psum0``
     - 0.752 to 2.894
     - 0.773
     - 0.794
     - 0.136
     - 2.400
   * - ``psum1``
     - 0.801 to 2.907
     - 0.936
     - 0.973
     - 0.235
     - 2.254
   * - ``psum2``
     - 0.758 to 3.272
     - 1.441
     - 0.804
     - 0.140
     - 2.768
   * - ``psum3``
     - 0.803 to 3.295
     - 1.435
     - 1.150
     - 0.402
     - 2.481
   * - ``rpt_queue``
     - -0.829 to 5.442
     - 0.662
     - 0.677
     - 1.399
     - 5.065

Slack in this table is the flow's, on placement estimates after the tree.
On the routed top (the clock report of the finished level) the leads are
0.855, 1.171, 0.867, 1.216 and 0.708 ns, with 0.170 ns of read slack or
more, and in the slice 0.76 to 1.04 ns as in r23.
``pclk`` got 11 buffers after its root, as in r23, to bring its registers'
mean arrival (2.542 ns) up to ``clk``'s (2.536 ns).

What failed on the way
----------------------

Nothing failed in this run. The placement of the root buffers falls short of
the plan of "input under the pin": the legalizer moved both 20 to 35 um away,
and the check passes because both port nets keep the rule over that length,
not because they are short.
