r25: first full pass of the 8-lane derivative
=============================================

Run r25 takes the 8-lane derivative (``CID_LANES`` = 8, ``PART=l8``) through
synthesis, scan, floorplan, power grid, placement, clock tree, routing, the
ECO stages and GDS at both levels, derives its two outlines, and runs the
sign-off command at ``cid_slice_l8`` and ``cid_top_l8`` with ``--record``,
then the project's own checks. All builds ran at 4 and 8 threads, which gave
the same DEFs to the byte. The layouts are those of commit ``5fb7256``; later
commits change documents, the CI target's closing count and the run record.
This was no single ``make signoff``: the slice was signed off first, the top
was rebuilt twice around it without touching the slice's GDS, and the own
checks ran by target.

.. code-block:: text

   SIGNOFF PASS cid_slice_l8: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL cid_top_l8 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, record
       fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1434.66, 1151.73) in cid_top
   SIGNOFF PASS cid_top_l8: 31 passed; not applicable: frozen, rebuilt, record

.. image:: figures/r25_cid_top_l8_final.png

.. image:: figures/r25_cid_slice_l8_final.png

Outlines
--------

The slice was placed once at a trial outline of 1280.16 x 800.10 um and
came to 419,792 um2 of cells, spares included, which at 62% of the core less
the SRAMs asks for 995,964 um2 of core. The trial outline, rounded up to the
track grids, holds 998,965 um2, so it stands: 61.7% placed and 63.4%
finished.

The top was placed at three floorplans (floorplan page, section The 8-lane
derivative). At release 2.0's spine (2825.76 x 2173.50 um) the cells filled
92.9% of the free area and the first global route left 2,846 gcell edges over
by 3,812 tracks. At a 546 um spine (2868.48 x 2206.26 um) the figures were
82.8% and 377 edges by 541 tracks, and the dispatcher and power unit had
spread from the shortened spine ends into the centre block, where the edges
were. With each end 140 um up and down into the margins beside the slices,
73.1% and 6 edges by 7 tracks, against release 2.0's 55 edges by 61.

What failed on the way
----------------------

The first placement at release 2.0's spine stopped in the spare script: "a
cell lies 368 um from the nearest spare group, over 250.0 um". The cell was a
tie cell whose reach the script takes from the flop that it holds, and that
flop lay over a slice, where the first global placement had left it and
where it could not stay. The script now sets such tie cells aside as it does
the flops themselves, and the 23-lane top's groups move with it (its routed
top reads +0.129 ns setup and +0.112 ns hold at the sign-off's slack check,
against r24's +0.096 and +0.097).

The derivative slice's finished floorplan check failed: "17 of 77 read
input pins without their own fixed buffer within 25 um". A spare group seeded
beside the burst receive had taken the sites at the ``bin_`` pins before the
pins' buffers were placed, and pushed nine of them 27 to 29 um out. In the
slice the sites within 25 um of an input pin are now kept for its buffer.

The derivative's hand-off view manifest failed its own check, which wanted a
release of the form 2.0. The release is now written ``2.0_l8``, which the
check takes.

The top's first sign-off failed DRC once (above). Two tie cells of the
report queue's test pins stood in an MX row whose lower edge lay 2.18 um
above the queue's pin edge, so their n-well faced the SRAM's across less
than the 1.8 um of p-well that rule NW.b1 wants. In the 23-lane top that row
is R0, with its n-well away from the SRAM. The floorplan script now adds
such a row to the pin-edge keep-out. No 23-lane level and not the
derivative's slice changes; the derivative's top was placed and routed again
and signed off a second time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cid_slice_l8``
     - ``cid_slice`` (r24)
     - ``cid_top_l8``
     - ``cid_top`` (r24)
   * - Cells (synthesis, the sign-off's count)
     - 21,849
     - 27,887
     - 23,678
     - 23,678
   * - Standard-cell area, finished
     - 431,205 um2
     - 578,324 um2
     - 519,399 um2
     - 515,302 um2
   * - Utilization (slice: cells over core less SRAMs)
     - 63.4%
     - 63.4%
     - --
     - --
   * - Outline
     - 1280.16 x 800.10 um
     - 1419.36 x 887.04 um
     - 2868.48 x 2206.26 um
     - 3051.84 x 2347.38 um
   * - Setup, func, slow / typical / fast
     - +0.142 / +0.805 / +1.093 ns
     - +0.028 ns at slow
     - +0.063 / +0.972 / +1.233 ns
     - +0.096 ns at slow
   * - Setup, shift, slow
     - +3.198 ns
     - --
     - +5.825 ns
     - --
   * - Hold, both modes, fast / typical / slow
     - +0.107 / +0.202 / +0.306 ns
     - +0.099 ns
     - +0.098 / +0.204 / +0.323 ns
     - +0.097 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - First global route
     - --
     - --
     - 24 edges over by 24 tracks
     - 55 edges by 61 tracks
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop
     - 0.046%
     - 0.042%
     - 0.117%
     - 0.146%
   * - Workload power, typical corner
     - 17.00 mW
     - 23.43 mW
     - 75.18 mW (the block)
     - 104.18 mW
   * - Clock pins, slow corner (``make clock-slew``)
     - 0.226 ns
     - 0.201 ns
     - 0.312 ns
     - 0.264 ns
   * - Clock trunks (``make clock-trunks``)
     - none off the rule among 2,051
     - none
     - 1 of 2,644 off the rule
     - none
   * - Spare groups and reach
     - 28 groups, 1.73%, within 154 um of 180
     - 34, 1.63%, 152 um
     - 27 groups, 1.36%, within 225 um of 250
     - 24, 1.23%, 228 um
   * - Coverage, lines and branches
     - 99.3%, 98.7%
     - 99.3%, 98.7%
     - 99.5%, 98.2%
     - 99.5%, 98.2%
   * - Mutants, all and control
     - 90%, 95%
     - 90%, 95%
     - 87%, 95%
     - 90%, 95%

The slice's worst setup path is a scan input in mode ``func``, which the
slice's constraints give 5.3 ns outside: ``scan_in[3]``, its port buffer,
two inverters and a buffer of repair into ``spare_03_sdfrbp_1/SCD``, the
first flop of chain 3 (+0.142 ns). It is the class of release 2.0's worst
slice path (+0.028 ns there). The top's worst is its own kind of the same
path: ``scan_in[15]`` at the east edge, its port buffer and five repeaters
across the spine to ``u_slice2/scan_in[3]`` (+0.063 ns), against the slice's
Liberty arc.

Flat timing of the derivative (``make flat-timing PART=l8``, on the sign-off's
extracted netlists and parasitics) passes in both modes at both corners, but
with little to spare on the same scan path, which it follows into the slice:
``scan_in[15]`` to ``u_slice2/spare_03_sdfrbp_1`` at +0.004 ns in ``func`` at
the slow corner. The top's wire to the slice takes 1.69 ns where the slice's
scan-input budget allows 1.2 ns, and the slice sees the clock 0.64 ns ahead
of the top's reference where 0.9 ns was assumed, so the 5.3 ns budget that
the slice was signed off with does not hold as built. Only the flat path
covers that boundary (constraints page, section Slice port budgets).

.. code-block:: text

   FLAT TIMING PASS func slow_1p08V_125C: setup 0.004 ns, hold 0.224 ns
   FLAT TIMING PASS func fast_1p32V_m40C: setup 1.216 ns, hold 0.092 ns
   FLAT TIMING PASS shift slow_1p08V_125C: setup 5.343 ns, hold 0.224 ns
   FLAT TIMING PASS shift fast_1p32V_m40C: setup 6.479 ns, hold 0.092 ns

The own checks on the final layouts of the derivative (``make -k PART=l8``
with the targets of ``make signoff``): the gate check's 16 runs with equal
traces, scan through 4 and 20 chains, clock-pin slew at every mode and corner
(worst 0.226 ns in the slice and 0.312 ns at the top), the four-state run,
the floorplan and spare checks of both finished levels, the feed points, the
six timing views against their routed levels and the damaged view caught,
the current density (34.7% and 46.2% of the limit) and its four-times copy
caught, and the equivalence of both finished netlists with the RTL all
passed. The clock-trunk report failed at the top:

.. code-block:: text

   clknet_0_u_report_queue__0002_   trunk  Metal4   0.200   2.09  (1509.12, 1233.86)   FAIL
   2644 trunk wires, 1 off the rule, 2341 stubs, 5 patches, 4976 vias, 0 trunk nets without wires
   CLOCK TRUNKS FAIL cid_top: 1 wires off the rule, 0 trunk nets unrouted

The trunk step had reported that segment as left narrow beside fixed metal
(``FLW-0086``). The top's first build in this run, before the DRC fix, had
no wire off the rule. The miss stands in ``signoff/pending`` for the next
issue's closure.

SRAM clock windows and leads
----------------------------

The clock stage derived each SRAM's window anew and built the lead inside it
(``FLW-0063`` of the clock stage's log). The read slack is at the slow corner
with the grade's derates, as the stage times it before routing.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Window (ns)
     - Lead built (ns)
     - Read slack (ns)
     - r24 lead (ns)
   * - ``smp_bank0``
     - 0.694 to 4.965
     - 1.003
     - +0.172
     - 0.730
   * - ``smp_bank1``
     - 0.691 to 5.269
     - 1.045
     - +0.334
     - 0.921
   * - ``rep_bank0``
     - 0.684 to 5.325
     - 1.034
     - +0.325
     - 0.736
   * - ``rep_bank1``
     - 0.691 to 5.317
     - 0.778
     - +0.153
     - 0.792
   * - ``psum0``
     - 0.752 to 3.815
     - 0.798
     - +0.140
     - 0.794
   * - ``psum1``
     - 0.788 to 3.814
     - 0.917
     - +0.167
     - 0.973
   * - ``psum2``
     - 0.752 to 3.993
     - 0.798
     - +0.139
     - 0.804
   * - ``psum3``
     - 0.771 to 4.003
     - 0.888
     - +0.113
     - 1.150
   * - ``rpt_queue``
     - -0.850 to 5.357
     - 0.705
     - +1.441
     - 0.677

The slice's taps sit further up its tree than at 23 lanes, because the slice
is smaller and fewer leaf levels separate the root from the read flops; every
lead stays more than 3.9 ns under its window's top.

CI
--

``.ci/run`` ran on clean clones with an empty HOME (the machine's environment
otherwise), both parts side by side at 4 threads each, each time with a
sign-off run beside it: 1,442 s at commit ``89efb94``, 1,499 s at
``fc86573`` and 1,554 s at ``ca04cfa``, the last two ending
``ci: 27 passed, 0 failed`` (the 23-lane part's 15 steps, the derivative's 10,
``lanes-check`` and its damaged copy). The derivative's bench, 12 runs at
L = 8, took 41 to 43 s in the sign-off's bench check, over the 40 s that the
command advises; the slice's runs are the 23-lane slice's.

After the review (design review, rows D7 to D11) the ``rounds`` run fails
above the goal, and ``signoff run --only lock,design,bench,faults`` at
``cid_top_l8`` passed with the new planted fault among its six. A
``make -n signoff``, meant as a dry run, ran the sign-off command at the
23-lane slice, since a recipe line that calls make runs even under ``-n``. On
the main line's slice, unchanged since run r24, it gave
``SIGNOFF PASS cid_slice: 31 passed`` with r24's figures, and its top run was
stopped. The main line's 23-lane top, whose spare groups the tie-cell rule
moved, was then signed off in a folder of its own:

.. code-block:: text

   SIGNOFF PASS cid_top: 32 passed; not applicable: frozen, rebuilt
   CLOCK TRUNKS PASS cid_top: every trunk wire on Metal4 or Metal5 at double width
   FLAT TIMING PASS func slow_1p08V_125C: setup 0.112 ns, hold 0.283 ns
   FLAT TIMING PASS func fast_1p32V_m40C: setup 1.141 ns, hold 0.099 ns
   CLOCK SLEW PASS cid_top func slow_1p08V_125C: 6013 clock pins, 0 over 0.38 ns, ... worst 0.319 ns
   CURRENT DENSITY PASS cid_top: 379458 pieces, worst 44.2% of its limit

Its record check passed against r24's figures.

Not run or not passed
---------------------

* ``make signoff`` as one run from a clean checkout of both parts, and
  ``signoff run --release``: the next issue's release run does both.
* The derivative's top is not signed off in the first pass: see above.
* Mutant survivor 1 at ``cid_top_l8``, new at 8 lanes, inverts bit 3 of
  ``u_collector.passes_left`` for slice 2 on the path that holds the count
  through a pass. The count is read only as nonzero, and a grant always
  restarts it at 32 passes with the pass timer at 0. Stepping that one
  reachable sequence cycle by cycle, the mutated count stays nonzero and
  reaches zero after exactly 32 passes (16,384 cycles), as the design's
  does, so no output can change at L = 8 and no test can catch it; at 12
  passes it reaches zero after 4 and release 2.0's bench catches it. The
  sign-off's own proof did not settle it in its time, and it is counted as a
  survivor (26 of 30, over the bar of 26). A copy of the RTL with the bit
  inverted on the whole next-count path, the other reading of the mutant,
  fails every bench run at L = 8 with wrong reports.
* The slice's port budgets were not derived anew from timed paths: the
  derivative keeps release 2.0's, and the scan-input budget does not hold as
  built (above).
* ``acquisition`` and the damaged gate check depend on no part and ran with
  the 23-lane part only.
