r09: release 1.0, sign-off from a clean checkout
================================================

Commit ``85c639c`` was cloned into an empty folder and built from an empty
build folder with ``make signoff SIGNOFF_FLAGS=--record THREADS=4``: both
levels to GDS with the ECO stage, the sign-off command at the slice and then
at the top (recording its figures in ``signoff.csv``), and every own check.
The command then ran again at each level with ``--release``. The build and the
recorded sign-off of both levels with every own check took 65 minutes at 4
threads, and the release runs about 30 minutes a level beside it.

.. image:: figures/r09_cid_top_final.png

Two earlier attempts at this run decided things. The first (commit
``e2b32e9``) passed the slice and failed the top's antenna check on one net
into a slice input (204.24 against 200). A repair to 15% under the limits
after detailed routing (``ebb9405``) left three such nets (217.66 to 321.32)
and put two diodes on a clock net, whose buffer then drove 10 pins against a
fanout limit of 8. The router's check counts a diode that only a higher metal
joins, so a diode placed elsewhere on a net leaves the wire at a slice input
unprotected. Each slice input gets a diode beside its pin again, and the
repair after detailed routing is gone (r08). In between, a clean
``make signoff`` also showed that the top's synthesis had read the slice's
timing view only when the file already existed (r05).

Slice
-----

``SIGNOFF PASS`` with 30 checks passed (``frozen``, ``rebuilt``, ``levels``
and ``record`` not applicable; the record is written in this run)::

    PASS  antenna      1 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels, record

Power 37.17 mW on the workload at the typical corner, static drop 0.044%
from the feed points, clock latency 1.205 ns, clock slew 101 ps at the typical
corner, 27,501 synthesized and 31,721 placed cells (561,221 um2, 61.5% of the
core less the SRAMs), line and branch coverage 99.2% and 98.9%, mutants 93.3%
and 95%. The slice's layout is the same file as that of the first attempt
(commit ``e2b32e9``), as the changes between touched only the top.

Top
---

``SIGNOFF PASS`` with 31 checks passed, its ``levels`` check on the slice's
passed run::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record

Power 176.3 mW in all, slices included, static drop 0.255% from the feed
points at the die's west and east edges, clock latency 2.103 ns, 23,613
synthesized and 30,067 placed cells of the top's own (496,532 um2), 335
antenna diodes (312 beside the slice inputs), line and branch coverage 99.5%
and 98.9%, mutants 96.7% and 95%. The last global route before detailed
routing was 21 gcell edges (22 tracks) over its adjusted capacity, within the
physical tracks, and the detailed route closed from 344 violations in 10
passes (``signoff/pending``).

.. list-table:: Worst slack by mode and corner (ns), from the sign-off
   :header-rows: 1

   * - Level and mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - slice ``func``
     - +0.746 / +2.434 / +2.780
     - +0.282 / +0.180 / +0.076
   * - slice ``shift``
     - +3.594 / +3.761 / +3.845
     - +0.225 / +0.171 / +0.076
   * - top ``func``
     - +0.293 / +1.355 / +1.786
     - +0.344 / +0.239 / +0.135
   * - top ``shift``
     - +5.740 / +6.732 / +7.230
     - +0.118 / +0.111 / +0.042

Own checks
----------

Nine of the ten own checks passed::

    SCAN PASS 4 chains                                          (slice)
    SCAN PASS 20 chains                                         (top)
    CLOCK SLEW PASS cid_top func slow_1p08V_125C: 5565 clock pins, 0 over 0.4 ns, worst 0.384 ns
    CLOCK TRUNKS PASS cid_slice / cid_top
    FLAT TIMING PASS func slow_1p08V_125C: setup 0.291 ns, hold 0.293 ns
    FLAT TIMING PASS shift fast_1p32V_m40C: setup 7.055 ns, hold 0.033 ns
    FLOORPLAN CHECK PASSED (finished slice at 61.5%, target 62 +/- 2)
    feed-check: the committed feed points are those of the routed top
    acquisition: 99.94% locked within 1.0 samples (at least 99.8%), 99.25% from 1.0 to 2.0 (at least 99%): pass

The four-state reset run passed, and ``views-check-damaged`` found the moved
arc. ``views-check`` failed on one arc of the top's slow view::

    cid_top slow: 756 arcs compared, 1 failed, tolerance 0.005 ns + 1.0%
    pwdata[4]  setup_rising  rise  -0.0429  -0.0484  +0.0055  miss

The miss is 0.02 ps beyond the tolerance, on an APB input with a long wire
behind it, the weak spot that the integration notes describe (section
Hand-off views). It stands in ``signoff/pending``, and ``make signoff``
therefore ended in a failure. The views' manifest names the commit with
``-dirty``, because the record run rewrote ``runs/signoff.csv`` in the clone.

Release
-------

The release runs (``signoff run signoff/NAME.toml --release``) ran in the
same clone on the same layouts, each into a folder of its own, the slice's
beside the top's recorded run and the top's after it. The slice ended::

    SIGNOFF PASS cid_slice: 31 passed; not applicable: frozen, rebuilt, levels

and the top, whose ``record`` check held its figures to those just
recorded::

    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cid_top: 32 passed; not applicable: frozen, rebuilt

CI (``.ci/run``, empty environment) passed on a clean clone of the commit
that carries this record, in 17 minutes: ``ci: 11 passed, 0 failed``.

Not checked: the kit's stricter antenna deck, current density in the grid,
and the physical netlist at chip level.
