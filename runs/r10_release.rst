r10: input pin buffers, release 1.0 candidate
=============================================

Run r09 ended with the hand-off views failing their check on one arc of the
top's slow view (``pwdata[4]`` setup, 5.5 ps off the routed timing against
5.48 ps allowed), because the top's APB inputs ran 950 um of wire from the
north edge down to the spine. This run gives every input pin but a clock's a
buffer of its own next to it (floorplan page, section Input pin buffers) and
repeats the release run.

.. image:: figures/r10_cid_top_final.png

Attempts
--------

Each attempt was a clean clone of the commit named, built from an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record THREADS=4``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Outcome
   * - ``731e223``
     - buffers inserted after the clock tree at each input pin, legalized,
       then fixed; the top's two pin pockets above the north slices
     - slice ``SIGNOFF FAIL`` (electrical: 3 ``SCE`` pins of the ``scan_en``
       tree at 1.228 ns, a net that the detailed router took to 1,229 um);
       60 of the slice's 77 buffers more than 25 um from their pins. Stopped
   * - ``f9d2c59``
     - buffers set on the nearest free site before global placement
     - the top stopped at the scan stitch (ODB-0373 on the held net of
       ``scan_in[0]``)
   * - ``d7760e9``
     - the top's scan inputs buffered after stitching
     - slice ``SIGNOFF FAIL`` (electrical: ``clkbuf_2_2__f_clk`` drove 9
       pins, limit 8, after two SRAM clock buffers were hung on it). Stopped
   * - ``a0c5d8f``
     - SRAM clock taps within the fanout limit; the ECO stage counts and
       repairs the test trees' slew and load with ``scan_en`` and
       ``test_mode`` free
     - ``SIGNOFF PASS`` at both levels; nine own checks passed, the
       floorplan check failed (below)

The record run of ``a0c5d8f`` took 59 minutes at 4 threads, from an empty
folder to the last own check.

Slice
-----

``SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels,
record``. Setup +0.559 ns and hold +0.051 ns (worst over both modes and three
corners), 27,501 synthesized and 31,858 placed cells (561,595 um2, 61.6% of
the core less the SRAMs), power 37.17 mW on the workload at the typical
corner, static drop 0.045% from the feed points, clock latency 1.243 ns at
the slow corner, line and branch coverage 99.2% and 98.9%, mutants 93.3% and
95%.

The SRAM clock taps: ``smp_bank1`` now leads its read flops by 0.349 ns, as
the tap nearer 0.5 ns would have broken the fanout limit.

Top
---

``SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record``,
its ``levels`` check on the slice's passed run. Setup +0.507 ns and hold
+0.085 ns, 23,593 synthesized and 29,821 placed cells of the top's own
(493,553 um2), 176.3 mW in all, slices included, static drop 0.247% from the
feed points, clock latency 1.970 ns (``clk``) and 1.849 ns (``pclk``) at the
slow corner, line and branch coverage 99.5% and 98.9%, mutants 96.7% and
95%. The last global route before detailed routing was 18 gcell edges
(19 tracks) over its adjusted capacity, and the detailed route closed from
260 violations in 9 passes (``signoff/pending``).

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
    FLOORPLAN CHECK PASSED                                      (slice, 61.6%)
    FLOORPLAN CHECK FAILED: 1                                   (top)
    feed-check: the committed feed points are those of the routed top
    views-check: 6 passed, 0 failed  (516 arcs a slice view, 756 a top view)
    views-check-damaged: 1 failed, on bin_valid, as it must
    acquisition: 99.94% locked within 1.0 samples, 99.25% from 1.0 to 2.0: pass

The top's floorplan check failed on its new input-buffer rule::

    FAIL 5 of 109 input pins without their own fixed buffer within 25 um {paddr[0]} {paddr[1]} {pprot[0]} {pprot[1]} {pprot[2]}

These five inputs are never read by the design, so they reach no cell and get
no buffer: a fault of the check, not of the layout. Commit ``3481783`` lets
the rule pass over inputs that reach no cell. Run by hand on this run's
finished top it reads ``PASS 0 of 104 read input pins without their own fixed
buffer within 25 um (5 unread)`` and ``FLOORPLAN CHECK PASSED``; on the
layouts of ``ec4c57d`` it still fails on all 109. Because of that failure
``make signoff`` of ``a0c5d8f`` ended failed.

Release
-------

``signoff run signoff/NAME.toml --release`` ran at both levels in the same
clone on the same layouts, each into a folder of its own, side by side after
the record run. The slice ended::

    SIGNOFF PASS cid_slice: 31 passed; not applicable: frozen, rebuilt, levels

and the top, whose ``record`` check held its figures to those just recorded::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS cid_top: 32 passed; not applicable: frozen, rebuilt

Both release runs took about 30 minutes. The clean ``make signoff`` of
``3481783`` was stopped unfinished before the hand-off, to leave the cores to
CI. CI (``.ci/run``, empty environment) passed on a clean clone of commit
``873ee88``, which carries this record but for its release section:
``ci: 11 passed, 0 failed``.

Not checked: the kit's stricter antenna deck, current density in the grid,
and the physical netlist at chip level.
