Integration notes
=================

The detector is delivered as one hardened block, ``cid_top``, with its four
``cid_slice`` partitions inside. This page is for the chip integrator: what
the block needs from the chip, what it gives, and what is not ready yet.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - State
   * - RTL (``rtl/``, ``design.json``)
     - both
     - complete
   * - Synthesized and placed netlists
     - both
     - built by ``make place``; the placed netlists are proved equal to the RTL
   * - SDC by mode
     - both
     - ``constraints/``, with the grade script
   * - LEF and Liberty (slow, typical, fast) of the slice
     - slice
     - written from the placed slice by ``make abstract``; estimates until the
       slice is routed
   * - LEF, Liberty, GDS, SPEF and the routed netlist of the top
     - top
     - not built yet (the layout ends at placement)

Clocks and resets
-----------------

``clk`` (125 MHz) and ``pclk`` (40 MHz) are unrelated, and every path between
them goes through the block's own request and acknowledge synchronizers.
Both resets are asserted asynchronously and released through the block's
synchronizers, so the chip need not align them with a clock. Each must stay
low for at least 8 ``clk`` and 4 ``pclk`` cycles (100 ns at the nominal
clocks). Either can be given alone; the block then brings itself back on the
settings that its APB registers hold (interface page, section Clocks and
resets).

In scan shift both clock ports carry the tester's 25 MHz clock in phase, and
``test_mode`` must be 1, which holds every internal reset released.

Port timing
-----------

The port budgets are the specification's, counted from the mean clock
arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside budget
   * - sample bus and ``smp_ready``
     - west
     - 5.2 ns of 8 ns
   * - report stream
     - north
     - 3.6 ns
   * - ``irq``
     - north
     - 3.2 ns
   * - APB
     - north
     - 10 ns of 25 ns
   * - scan, in ``shift``
     - east
     - 16 ns of 40 ns

Every input is timed as driven by ``sg13g2_buf_4`` and every output into
20 fF. The sample bus has only about 2.5 ns inside the block, so the
channelizer's registers should sit near the west edge. ``smp_ready`` takes
the port's valid, first and last flags into its flop through two gates.

Scan
----

``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: 0 to 2 on ``clk``
and 3 on ``pclk`` at the top, and 4 to 19 in the slices (four each, slice 0
first). No chain mixes the two clocks, so the tester may shift each clock's
chains with that clock alone. ``scan_en`` drives every scan flop's enable and
the test enable of every clock gate through its own buffer tree.

Power
-----

The top's supply pins are its TopMetal2 straps (``VDD`` and ``VSS``, 4 um
wide at a 60 um pitch). The chip grid connects to them from above. The
specification's 3% static drop is shared as 1.5% inside the slices and 1.5%
at the top, so the chip must deliver the supply at the TopMetal2 straps
within its own budget. The drop has not been analysed yet (floorplan page).

Memories
--------

All 21 SRAMs are the kit's single-port macros with their BIST ports tied off
and ``A_DLY`` tied to 1. The block contains no memory BIST, so memory test
relies on the chip's own scheme reaching the macros through functional
access, or on a later revision that brings the BIST ports out.
