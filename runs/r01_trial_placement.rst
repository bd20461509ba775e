r01: trial placement at 23 lanes
================================

After the first synthesis LANES was set to 23 (plan, section Size), and the
slice was resized for 62% from r00's growth factor between synthesis and
placement. ``make place layout_check`` then ran from an empty build folder at
8 threads: synthesis of the slice, floorplan, scan swap, placement with
repair, scan stitching, the slice's abstract views, synthesis of the top on
those views, and the same stages at the top. It took 78 s. The global route
of the top followed in 9 s.

.. image:: figures/r01_cid_top_place.png

The first attempt stopped in the top's repair hook: "a net of the scan_en
tree drives 9 pins". scan_en is held at 0 in the functional constraints, so
setup repair treated the buffer tree that repair_design had built as idle and
took a buffer out. The hook now marks the tree's nets do-not-touch around
setup repair and checks the tree after it.

Worst setup path of the slice, the SRAM read that the architecture expected::

    smp_bank1.u_sram/A_DOUT[14] (RM_IHPSG13_1P_512x32_c2_bm_bist)  7.053
    sample_data1[14]$_DFF_P_/D (sg13g2_sdfrbp_1)                    7.053
    library setup time                                             -0.336
    clock uncertainty                                              -0.240
    slack (MET)                                                     0.371

Floorplan check (excerpt)::

    PASS outline 1419.36 x 887.04 um, ratio 1.6001 against 1.6
    PASS utilization 61.9% (564451 um2 of cells, 1230974 um2 of core, 318880 um2 of macros), target 62 +/- 2
    PASS chain 0: 1214 flops from scan_in to scan_out
    PASS outline 3051.84 x 2347.38 um, ratio 1.3001 against 1.3
    PASS chain 3: 536 flops from scan_in to scan_out
    PASS chain 3 clocked by pclk (pclk)

Early sign-off of the placed slice (``signoff run --early``)::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL cid_slice (not signed off)

Global route of the top, channel between the north slices: 55 nets across on
Metal2 and 65 on Metal4, 83 tracks each, none over capacity. On the whole
die 837 gcell edges exceed the adjusted capacity by 1,571 tracks, all within
the physical tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - r00 (32 lanes)
     - r01 (23 lanes)
   * - slice cells (synthesis)
     - 30,494
     - 26,989
   * - slice outline
     - 1497.60 x 936.18 um
     - 1419.36 x 887.04 um
   * - slice WNS
     - +0.373 ns
     - +0.371 ns
   * - top die
     - 3179.52 x 2445.66 um
     - 3051.84 x 2347.38 um
   * - top WNS
     - +0.331 ns
     - +0.330 ns
   * - over-capacity edges, whole top
     - 2,158
     - 837

Not checked: clock tree, hold repair (hold reads -0.46 ns with ideal clocks
at both levels, mostly into the SRAM inputs, which the early SRAM clock
branch is meant to cover), routing, and every sign-off check beyond the early
run.
