r12: release 1.0
================

The release run of commit ``d022c50``: a clean clone, an empty build folder,
``make signoff SIGNOFF_FLAGS=--record THREADS=4`` and then
``signoff run signoff/NAME.toml --release -j 4`` at both levels, each into a
folder of its own. Against the release candidate of r10 the commit carries
the floorplan check's correction for inputs that the design never reads
(``3481783``) and a new own check, the current density in the supply grids
(``d022c50``); the layout scripts are those of r10.

.. image:: figures/r12_cid_top_final.png

The record run took 68 minutes at 4 threads, from the empty folder to the
last own check, while the rehearsal below and a run of the stricter antenna
deck shared the machine. ``make signoff`` ended::

    signoff: every level and own check passed

Rehearsal (r11)
---------------

The same ``make signoff`` of commit ``0796ad5`` (the r10 candidate with the
corrected floorplan check) ran first in its own clean clone and ended
``signoff: every level and own check passed`` after 67 minutes, with
``SIGNOFF PASS`` at both levels (30 and 31 checks). Its finished DEFs are
byte for byte those of r12 at both levels, every figure of the sign-off's
reports but the RTL simulation's run time is the same as r12's, and those
match every figure that the record of r10 gives.

Slice
-----

``SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels,
record``. Setup +0.559 ns and hold +0.051 ns (worst over both modes and three
corners), 27,501 synthesized and 31,858 placed cells (561,595 um2), power
37.17 mW on the workload at the typical corner, static drop 0.045% from the
feed points, clock latency 1.243 ns at the slow corner, line and branch
coverage 99.2% and 98.9%, mutants 93.3% and 95%.

Top
---

``SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record``,
its ``levels`` check on the slice's passed run. Setup +0.507 ns and hold
+0.085 ns, 23,593 synthesized and 29,821 placed cells of the top's own
(493,553 um2) and 128,454 logic cells over all levels, 176.3 mW in all,
static drop 0.247% from the feed points, clock latency 1.970 ns (``clk``) and
1.849 ns (``pclk``) at the slow corner, line and branch coverage 99.5% and
98.9%, mutants 96.7% and 95%. The ECO stage found timing and limits met at
both levels and copied the routed databases unchanged.

The top's global route ended 18 gcell edges (19 tracks) over its adjusted
capacity, and 20 edges (25 tracks) after the repairs' incremental re-routes;
the detailed route started from 260 violations and reached 0 in its sixth
pass (``signoff/pending``, and record ``r11_top_overflow.rst`` for the tries
of r11).

.. list-table:: Worst slack by mode and corner (ns), from the sign-off
   :header-rows: 1

   * - Level and mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - slice ``func``
     - +0.559 / +2.340 / +2.746
     - +0.229 / +0.133 / +0.051
   * - slice ``shift``
     - +3.652 / +3.793 / +3.863
     - +0.229 / +0.133 / +0.051
   * - top ``func``
     - +0.507 / +1.512 / +1.866
     - +0.296 / +0.210 / +0.089
   * - top ``shift``
     - +5.968 / +6.865 / +7.313
     - +0.119 / +0.125 / +0.085

Excerpt of the top's report::

    PASS  crossings    12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record

Own checks
----------

::

    SCAN PASS 4 chains                                          (slice)
    SCAN PASS 20 chains                                         (top)
    CLOCK SLEW PASS cid_top func slow_1p08V_125C: 5555 clock pins, 0 over 0.4 ns, worst 0.163 ns
    CLOCK TRUNKS PASS cid_slice (2725 trunk wires, 0 off the rule) / cid_top (2085, 0)
    FLAT TIMING PASS func slow_1p08V_125C: setup 0.506 ns, hold 0.229 ns
    FLAT TIMING PASS func fast_1p32V_m40C: setup 1.857 ns, hold 0.051 ns
    xcheck: four-state run passed with no unknown control output after reset
    FLOORPLAN CHECK PASSED                                      (slice and top)
    feed-check: the committed feed points are those of the routed top
    views-check: 6 passed, 0 failed  (516 arcs a slice view, 756 a top view)
    views-check-damaged: cid_slice slow: 516 arcs compared, 1 failed (bin_valid)
    CURRENT DENSITY PASS cid_slice: 340781 pieces, worst 35.7% of its limit
    CURRENT DENSITY PASS cid_top: 364835 pieces, worst 62.7% of its limit
    current-density-damaged: CURRENT DENSITY FAIL cid_top: 4 failures, currents scaled by 2
    acquisition: 99.94% locked within 1.0 samples, 99.25% from 1.0 to 2.0: pass

The worst current density at both levels is in the stacks of vias from the
Metal1 rails, held against the smallest via array that the DEF defines on
each layer pair: 0.0543 mA through 0.2166 um2 of cut at the top's east edge,
0.251 mA/um2 against 0.4. In the straps the worst is 0.73 mA/um on TopMetal1
(limit 15) and 0.68 mA/um on TopMetal2 (limit 16).

The hand-off views were built by ``make signoff`` (``views-check`` builds
them) into ``build/views/``, whose manifest names commit
``d022c5089dcb20305140418092cf3644706580c3`` on every line, without
``-dirty``.

Stricter antenna deck
---------------------

The kit's antenna deck counts a diode that only a higher metal joins. A copy
of it that counts no such diode, made at run time from the kit's deck as the
sign-off command's help describes (section closing, ihp-sg13g2), ran once by
hand on this run's merged top GDS (slices, SRAMs and cells included) in
KLayout: 16 minutes, no item in any category. It is not part of
``make signoff`` and has not been seen to fail on a bad input.

Release
-------

``signoff run signoff/NAME.toml --release -j 4`` ran at both levels in the
same clone on the same layouts, side by side after the record run, each into
a folder of its own (``build/signoff/NAME.release``). The slice ended after
18 minutes::

    SIGNOFF PASS cid_slice: 31 passed; not applicable: frozen, rebuilt, levels

and the top after 28, its ``record`` check holding its figures to those just
recorded::

    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cid_top: 32 passed; not applicable: frozen, rebuilt

CI (``.ci/run``, with only ``PATH`` and ``PDK_ROOT`` in the environment)
passed on a clean clone of ``d022c50`` in 20 minutes:
``ci: 11 passed, 0 failed``. Later commits change documents and run
records, and give the current-density script one path for wires and vias in
place of two copies (``f71d195``); run again by hand on this
run's files, it wrote the same three reports.

Release 1.0 is therefore commit ``d022c50`` with the verdicts above. The
design is not signed off while the top's global-route overflow stands in
``signoff/pending``; its figures are this run's.
