r02: first full pass to GDS and sign-off
========================================

Both levels were built from an empty build folder with ``make final place
layout_check`` (2 min 50 s at 8 threads): synthesis, floorplan, scan,
placement, clock tree with the early SRAM branch, routing, fill and GDS of the
slice, the slice's views from its routed layout, then the same for the top.
The sign-off command then ran whole at each level (``signoff run
signoff/NAME.toml --record``), the slice first.

.. image:: figures/r02_cid_top_final.png

Two things were decided on the way.

* A first build gated the reset synchronizer's output with the port's reset,
  because the gate-level runs from random starts failed at the first clock
  edge: the reset ports could start low with no edge, so the design's
  assertions judged random state before any reset acted. The sign-off's
  crossing check then found the port's reset reaching every register
  through the gate (619 crossings unlisted), so that change was reverted.
  The testbench now lets both resets fall 1 ps into the run, which resets
  every register before the first clock in any power-up state. With that,
  ``gatesim`` passes from three random starts and from all ones on the
  synthesized and the final netlists.
* The mutant check stops before drawing a mutant (signoff/pending, a tool
  fault of the command's harness); the planted faults pass at both levels.

Slice (``SIGNOFF OPEN``, 28 checks passed, ``mutants`` open as a tool fault)::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    SIGNOFF OPEN cid_slice (not signed off): 28 passed; open: mutants

.. list-table:: Slice, worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``func``
     - +0.685 / +2.709 / +2.949
     - +0.268 / +0.174 / +0.076
   * - ``shift``
     - +16.622 / +18.868 / +19.216
     - +0.196 / +0.142 / +0.071

Other slice figures: 37.15 mW on the workload at the typical corner, static
drop 0.039% on each rail (the slice is fed over all its TopMetal1 pins, so
this is its own share only), clock slew at the typical corner 96 ps, 0 router
violations, 31,010 placed cells.

Top (``SIGNOFF OPEN``, 29 checks passed; ``mutants`` open as the same tool
fault, and ``levels`` open because the slice's run is OPEN). The DRC deck ran
for 25 minutes on the 7.16 mm2 die::

    PASS  slack        45 of 45 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  crossings    12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        1 of 1 items passed
    PASS  faults       7 of 7 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN cid_top (not signed off): 29 passed; open: mutants, levels

.. list-table:: Top, worst slack by mode and corner (ns), slices by their views
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``func``
     - +0.571 / +1.524 / +1.885
     - +0.270 / +0.189 / +0.103
   * - ``shift``
     - +5.550 / +6.578 / +7.094
     - +0.094 / +0.104 / +0.043

Other top figures: 175.8 mW on the workload at the typical corner with each
slice at its own run's power, static drop 0.066% on VDD and 0.053% on VSS
(fed over all TopMetal2 straps, so the chip grid's share is not in it), clock
slew 113 ps at the typical corner, 0 router violations.

The project's flat timing (``make flat-timing``: both netlists, the top's
parasitics and each slice's with its path) passes in both modes: ``func``
setup +0.571 / hold +0.268 ns at slow and +1.823 / +0.076 ns at fast,
``shift`` setup +4.794 / hold +0.205 ns at slow and +6.834 / +0.076 ns at
fast.

Own checks on the r02 layouts: the clock-pin slew check passes at both levels
in both modes (worst 0.200 ns in the slice and 0.328 ns at the top, at the
slow corner); the clock-trunk report fails with 68 of 1,944 trunk wires off
the double-width rule in the slice and 129 of 1,693 at the top (listed in
signoff/pending); the scan shift simulation passes all 24 chains.

Not checked here: a release run (``--release``), IR drop from the chip's real
feed points, and the antenna deck of the stricter form that the tool notes
describe for partition boundaries.
