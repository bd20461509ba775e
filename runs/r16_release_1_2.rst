r16: release 1.2, clock gating of both levels
=============================================

The run of commit ``aea69fd`` from a clean clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record THREADS=4``. It built both levels
from the RTL to GDS, ran the sign-off command at ``cid_slice`` and then at
``cid_top``, and then the project's fifteen own checks. It took 68
minutes and ended::

    SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record
    signoff: every level and own check passed

After it, ``signoff run --release -j 4`` at each level, in folders of their
own, ended ``SIGNOFF PASS cid_slice: 31 passed`` and ``SIGNOFF PASS cid_top:
32 passed``, their ``record`` checks against the figures just recorded.

.. image:: figures/r16_cid_top_final.png

.. image:: figures/r16_cid_slice_final.png

Two earlier release attempts of this session stopped on the way, and their
causes are fixed in this commit. The first (commit ``c88e515``) was stopped
when a sign-off run of the development build found hold misses in shift at
the top, between ``pclk`` and ``clk`` registers; the flow now repairs shift
hold on the routed database (``flow/scripts/eco_shift.tcl``). The second
(commit ``3d5e5e7``) passed the sign-off command at both levels, but two own
checks failed. Flat timing missed hold by 0.023 ns on ``scan_en`` into three
registers of the power unit, in shift at the fast corner, because it counted
the top's port budgets from the mean clock arrival of all registers, the
slices' included, which sits about 0.2 ns before the top's own; the top's
sign-off counts from the top's registers, and flat timing now does the same.
``current-density-damaged`` passed, because the gated top's doubled currents
reach only 73% of the limit; it now takes them four times over. The layouts
of that attempt and of this run are the same byte for byte, since neither
fix touches the layout.

A try at a hold margin of 0.15 ns in the shift repair, to pass flat timing
without changing it, put delay cells on the sample-bus inputs and took the
top's setup from +0.356 to +0.075 ns, so it was not kept. The flow's trunk
widening got a last pass for a narrow trunk piece in the slice's
demodulator tree that the clock-trunk check failed (section Router marker).

Figures
-------

.. list-table:: Release 1.1 (r14) against release 1.2 (r16)
   :header-rows: 1

   * - Figure
     - Slice, 1.1
     - Slice, 1.2
     - Top, 1.1
     - Top, 1.2
   * - Workload power, typical (mW)
     - 37.17
     - 20.24
     - 176.3
     - 89.65
   * - of it clock network, sequential, combinational, macro
     - 5.93, 21.57, 3.05, 6.61
     - 3.00, 8.03, 2.60, 6.61
     - 6.25, 18.82, 1.13, 150.12
     - 2.14, 3.91, 1.18, 82.42
   * - Setup, worst over modes and corners (ns)
     - +0.559
     - +0.705
     - +0.507
     - +0.346
   * - Hold (ns)
     - +0.051
     - +0.103
     - +0.085
     - +0.106
   * - Static IR drop
     - 0.045%
     - 0.033%
     - 0.247%
     - 0.114%
   * - Cells synthesized
     - 27,501
     - 27,588
     - 23,593
     - 23,598
   * - Registers
     - 4,934
     - 4,950
     - 4,232
     - 4,233
   * - Standard-cell area (um2)
     - 561,595
     - 566,249
     - 493,816
     - 509,930
   * - Slice utilization (floorplan check)
     - 61.6%
     - 62.1%
     - --
     - --
   * - Line and branch coverage
     - 99.2%, 98.9%
     - 99.3%, 98.7%
     - 99.5%, 98.9%
     - 99.5%, 98.2%
   * - Mutants killed, all and control
     - 93.3%, 95%
     - 90%, 95%
     - 96.7%, 95%
     - 90%, 95%

Both power goals are met: 20.24 mW against 31.6 for a slice and 89.65 mW
against 149.9 for the block. The breakdown by unit and group is in run r15,
whose layouts differ from these only in the shift-hold repair and the trunk
widening. The outlines stay: the slice holds 62.1% and the top's floorplan
is unchanged.

Setup slack given up: the top lost 0.16 ns (from +0.507 to +0.346 ns),
because the partial-sum SRAMs now take their clock 0.86 to 1.67 ns ahead of
their read flops, where 0.5 ns was the aim, and the SRAM input paths lose
the difference (run r15). The worst setup path is now the sample bus into
the ingress (``smp_valid``). No hold slack was given up, and no timing
exception was added. The worst clock-gating setup slack is +3.752 ns in the
slice and +1.588 ns at the top; hold at every gate is within the sign-off's
hold figures above.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``gate-check``, ``gate-check-damaged``
     - 13 runs, traces equal (92 lane hold gates kept in the reference); the
       damaged copy differs, as it must
   * - ``scan-sim``
     - 4 chains in the slice and 20 at the top shift in order
   * - ``clock-slew``
     - worst 0.256 ns (slice) and 0.399 ns (top, at ``clkbuf_leaf_2_clk``,
       slow corner) against 0.4 ns; no pin over
   * - ``clock-trunks``
     - 3,093 trunk wires (slice) and 2,719 (top), none off the rule
   * - ``flat-timing``
     - setup +0.242 ns, hold +0.103 ns, worst over modes and corners
   * - ``xcheck``
     - four-state run passed, no unknown control output after reset
   * - ``final-layout-check``
     - both levels pass, slice utilization 62.1%
   * - ``feed-check``
     - the committed feed points are those of the routed top
   * - ``views-check``, ``views-check-damaged``
     - 6 of 6 (516 and 756 arcs a corner), the damaged view caught
   * - ``current-density``, ``current-density-damaged``
     - worst 24.4% (slice) and 36.6% (top) of the limit; four times the
       top's currents fail on 4 pieces
   * - ``equiv-final``
     - EQUIVALENT at both levels
   * - ``acquisition``
     - 99.94% within 1 sample, 99.25% from 1 to 2

The top's clock slew of 0.399 ns leaves 1 ps to the limit on one leaf
buffer's input, the closest any figure of this release comes to its
limit.

Router marker
-------------

The router's own check of the finished slice reports one marker, a
``LoosePatch`` on ``clknet_4_1__f_u_demod__00043_`` at (261.4, 227.2) on
Metal4. It is the trunk widening's last patch over a 2.72 um narrow piece
between two wide trunk segments, which the router's model sees as not
anchored to a path node. The sign-off's routing check, which runs the
router's checker afresh on the finished DEF, and its DRC pass the layout.
With a detailed route after the patch the router narrowed the piece again
in three passes, and a segment at the rule's width in its place gave seven
markers, so the patch stays and the marker stands as a row of the project in
``signoff/pending`` (``flow_route_drc_cid_slice``).

Top global route
----------------

The top's first global route ends 69 gcell edges (92 tracks) over the
adjusted capacity, 95 edges after the repairs, all within the physical
tracks, and the detailed route goes from 387 violations to none. Release 1.0
ended 18 edges over. The congested edges lie in the spine around the
report-queue SRAM and carry the new gated subtrees' trunk nets. It stays an
open routability item, not a target.

Not checked
-----------

Power at the full stated throughput (estimated in the integration notes),
the gate check at other lane counts or with random resets, and the items of
the integration notes' section Not covered.
