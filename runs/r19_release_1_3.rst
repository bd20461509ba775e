r19: release 1.3, spare cells and a metal-only ECO of the top
=============================================================

The run of commit ``f82a5e6`` from a clean clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record THREADS=4``. It built both levels of the
new base from the RTL to GDS with their spare cells, built the top's
metal-only ECO on the base's routed top, ran the sign-off command at
``cid_slice`` and then at ``cid_top`` and ``cid_top-eco`` side by side, and
then the project's own checks on the base and on the ECO'd top. It took
84 minutes and ended::

    SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cid_top-eco: 32 passed; not applicable: rebuilt, record
    signoff: every level and own check passed

.. image:: figures/r19_cid_top_final.png

.. image:: figures/r19_cid_slice_final.png

The wires of the ECO, with the joined spare cells and 20 um around them:

.. image:: figures/r19_eco_change.png

What failed on the way
----------------------

Release run r18 (commit ``25bf3cc``) passed the sign-off command at the slice
and every own check, but both tops failed the electrical check on three pins
of the ``scan_en`` tree into the accumulator's read gate::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_accumulator.u_gate_read.u_gate/SCE 0.8134 ns (at most 0.8)

The flow's extraction read 0.727 ns there. The sign-off times its slow corner
with 12% more wire capacitance than the extraction's nominal rules, so the
ECO stage now holds slews to 0.70 ns, and on r18's routed top it repairs those
three pins with setup unchanged (commit ``f82a5e6``). A trial sign-off of the
development build before r18 found a shift-mode hold miss of 14 ps at the top
where the flow read +6 ps, and the shift stage now repairs to a 50 ps margin.
In the same trial two sign-off runs of the top and one of the slice ran
together with CI, and the machine ran out of memory in the DRC of the ECO'd
top; the release runs keep to one slice and two tops at a time.

The spare-cell script was tried on the top's first placement several times
before it held. A group could not stand in the pin pocket above the north
slices (no two rows free there), so the reach is measured from the cells that
the placer moves, and the fixed port buffers are left out. Connecting a pin
of a cell marked dont-touch stops the database, so the marks go on after the
ties and the chains. A spare flop that ended chain 2 drove ``scan_out[2]``
across the die, and repair may not buffer behind it: placed setup fell to
-1.327 ns. Trailing spare flops now move ahead of a chain's last flop.

The first ECO of the development build mapped the change well but proved
NOT-EQUIVALENT at ``prdata[0]``: the change took ``core_up_sync`` from the Q
of a flop that resets to 1, which the kit's flops, having no set, hold
inverted. The change now names such a source ``nq``, and the stage checks the
kind against the register. The first mapping also took the paddr inputs from
the net behind their pin buffers, at the north edge, and picked spares up to
980 um away; the stage now follows a port's repeater chain to the net nearest
each cell. The review of the plan (design review, section Spare cells and
metal-only ECO) found the rest, S1 to S8, all fixed in this commit.

The base against release 1.2
----------------------------

.. list-table:: Release 1.2 (r16) against the base of release 1.3 (r19)
   :header-rows: 1

   * - Figure
     - Slice, 1.2
     - Slice, 1.3
     - Top, 1.2
     - Top, 1.3
   * - Workload power, typical (mW)
     - 20.24
     - 20.96
     - 89.65
     - 93.30
   * - of it clock network, sequential, combinational, macro
     - 3.00, 8.03, 2.60, 6.61
     - 3.42, 8.31, 2.60, 6.61
     - 2.14, 3.91, 1.18, 82.42
     - 2.60, 4.22, 1.19, 85.29
   * - Setup, worst over modes and corners (ns)
     - +0.705
     - +0.747
     - +0.346
     - +0.426
   * - Hold (ns)
     - +0.103
     - +0.079
     - +0.106
     - +0.084
   * - Worst clock-pin slew, slow corner (ns)
     - 0.256
     - 0.211
     - 0.399
     - 0.269
   * - Static IR drop
     - 0.033%
     - 0.032%
     - 0.114%
     - 0.126%
   * - Cells synthesized
     - 27,588
     - 27,588
     - 23,598
     - 23,573
   * - Spare groups, and spare cells besides ties (share of the level's cells)
     - --
     - 26, 390 (1.27%)
     - --
     - 30, 450 (1.54%)
   * - Spares by kind (each level: per group)
     - --
     - 2 sdfrbp_1, 2 inv_1, 1 buf_1, 3 nand2_1, 3 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 xor2_1, 1 mux2_1, 4 tielo, 1 tiehi
     - --
     - the same
   * - Standard-cell area (um2)
     - 566,249
     - 573,844
     - 509,930
     - 516,959
   * - Slice utilization (floorplan check)
     - 62.1%
     - 62.9%
     - --
     - --
   * - Top global route over the adjusted capacity
     - --
     - --
     - 69 edges, 92 tracks
     - 203 edges, 251 tracks
   * - Router's own check on the final database
     - 1 marker
     - 0
     - 0
     - 0

Every power goal holds: 20.96 mW against 31.6 for a slice and 93.30 mW
against 149.9 for the block. The slice's 0.72 mW more are the tree's,
which is now built to a 0.28 ns slew aim (+0.42 mW, run r17), and the 52
spare flops on the free clock (+0.28 mW of sequential power). The top's own
logic rose by 0.78 mW the same way, and its four slices by 2.87 mW.

The slice's hold fell from +0.103 to +0.079 ns at the fast corner into an
SRAM address pin, where the tree stage's estimate put no delay cell (run
r17). The top gained setup, since the tree's slew aim shortened its leaf
transitions.

The top's first global route ends 203 gcell edges (251 tracks) over the
adjusted capacity, all with free tracks, against 69 (92) in release 1.2 and
93 (106) in run r17 with the tree's slew aim alone. The 30 spare groups take
rows in the spine beside the logic, and the top's detailed route ends with no
violation. Zero overflow is a closure aim, not a target, and the item stays
open (floorplan page, section Open items).

Room for the ECO
----------------

``make spare-tracks`` measures, within 20 um of each spare group, the tracks
that no wire touches and the share of track length free. Around the five
groups beside the core and APB registers that the change used, the base had
these shares free (least of the five, most of the five):

.. list-table::
   :header-rows: 1

   * - Layer
     - Base
     - After the ECO
   * - Metal2
     - 74 to 80%
     - 74 to 80%
   * - Metal3
     - 58 to 76%
     - 55 to 74%
   * - Metal4
     - 66 to 82%
     - 61 to 81%
   * - Metal5
     - 79 to 97%
     - 78 to 96%

The least free share around any of the top's 30 groups is 41%, and 52% in
the slice. The change's own global route ended with no gcell edge over
capacity.

The ECO
-------

The change (``eco/status_drop_spares.tcl``) has 32 spare cells: 12 NOR2, 13
NAND2, 5 inverters, one OAI21 and one flop, for ``STATUS`` [3] in
``u_core_regs`` (10 cells) and ``ID`` in ``u_apb_regs`` (22 cells), and it
moves the ``D`` pins of ``read_data[3]``, ``read_value[0]`` and
``read_value[1]``. The mapping took spares of five groups (``spare_02`` to
``spare_06``), each within 150 um of its cell's place. It touched 74 nets,
so the goal for nets rerouted is 148, twice that, since the detailed router
moves neighbours too.

.. list-table:: Figures against the ECO's goals
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 148
     - 77
   * - Gcell edges over capacity in the change's global route
     - --
     - 0
   * - Router violations and antenna violations after the change
     - --
     - 0 and 0

The sign-off's frozen check against the base's finished top::

    PASS  frozen       7 of 7 items passed
      ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
      placement 0 changes, clock_tree 0 changes, base_layers 0 changes
      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 77

Timing before and after, worst over modes and corners: setup +0.426 ns on
the base and +0.426 ns after the change, hold +0.084 ns on both; the change's
paths are far from critical. Power is 93.30 mW on both.

Own checks
----------

On the base (``make signoff``'s own checks) and on the ECO'd top
(``eco-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``gate-check``, ``gate-check-damaged``
     - 13 runs, traces equal (92 lane hold gates kept in the reference); the
       damaged copy differs, as it must
   * - ``scan-sim``
     - 4 chains in the slice and 20 at the top shift in order, on the base
       and on the ECO'd top, whose used spare flop stays on chain 1
   * - ``clock-slew``
     - worst 0.211 ns (slice) and 0.269 ns (top and ECO'd top, at
       ``clkbuf_leaf_47_clk``, slow corner) against 0.38 ns
   * - ``clock-trunks``
     - 2,630 trunk wires (slice) and 2,764 (top), none off the rule, on the
       base and on the ECO'd top
   * - ``flat-timing``
     - setup +0.299 ns, hold +0.074 ns, worst over modes and corners, on the
       base and on the ECO'd top
   * - ``xcheck``
     - four-state run passed on the base's and on the patched sources
   * - ``final-layout-check``
     - both levels and the ECO'd top pass, slice utilization 62.9%
   * - ``feed-check``
     - the committed feed points are those of the routed top, base and ECO'd
   * - ``views-check``, ``views-check-damaged``
     - 6 of 6 (516 and 756 arcs a corner) on the views of release 1.3 (the
       ECO'd top), the damaged view caught
   * - ``current-density``, ``current-density-damaged``
     - worst 26.1% (slice) and 40.9% (top and ECO'd top) of the limit; four
       times the top's currents fail on 4 pieces
   * - ``equiv-final``, ``equiv-eco``
     - EQUIVALENT at the slice, the top and the ECO'd top (against the
       patched RTL)
   * - ``acquisition``
     - 99.94% within 1 sample, 99.25% from 1 to 2
   * - ``eco-test``
     - the ECO's bench on the patched sources, 14 runs passed; the new run
       ``drop_flag`` fails on the base's RTL, as it must::

         BENCH FAIL: read of 0x000 gave 0x43494401, expected 0x43494402
         BENCH FAIL: STATUS watch showed 0 drops, 14 expected

   * - ``mask-check``, ``mask-check-damaged``
     - only metal and via layers differ between the base's and the ECO'd
       GDS, and a copy with one cell moved a site fails::

         Metal2.drawing     10/0 metal    135.023   2136
         Metal4.drawing     50/0 metal   1256.699    656
         base instances of cid_top: 64138 in the base, 64138 in the ECO, 0 only in the base, 0 only in the ECO
         MASKS PASS: changed layers Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)

The floorplan check of this commit judged no flop as a register, since it
reads LEF alone and the database then marks no cell sequential: its
registers-without-scan test, the spare flops' clock walk and its count of
free spares passed without looking at a flop. Commit ``6f92322`` corrects
it, and the corrected check run by hand on this run's finished layouts
passes: ``FLOORPLAN CHECK PASSED`` on both levels and on the ECO'd top, with no register without scan, every spare flop clocked through buffers, and 32 spares in use on the ECO'd top (59 flops, 77 NAND2 and 78 NOR2 of them still free). A copy of the slice with one plain flop in place of its scan
flop fails it, and passed the old one.

Not checked
-----------

The ``--release`` runs of the sign-off command were not made for this
release. A ``STATUS`` read that ``presetn`` cuts after the core took it
clears the drop flag unseen, which no bench run covers (design review, S3).
The mask comparison compares drawn area only. The items of the integration
notes' section Not covered stay as they were.
