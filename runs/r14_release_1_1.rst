r14: release 1.1, the STATUS queue depth by functional ECO
==========================================================

The run of commit ``a99b3bc`` from a clean clone with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record THREADS=4``. It rebuilt release 1.0 at
both levels, made the ECO of the top, ran the sign-off command at
``cid_slice``, then at ``cid_top`` and ``cid_top-eco`` side by side, and then
the project's own checks on release 1.0 and on the ECO'd top. It took 72
minutes and ended::

    SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cid_top-eco: 32 passed; not applicable: rebuilt, record
    signoff: every level and own check passed

After it, ``signoff run signoff/cid_top_eco.toml --release -j 6`` in its own
folder ended ``SIGNOFF PASS cid_top-eco: 33 passed; not applicable:
rebuilt``, its ``record`` check 18 of 18 against the figures just recorded.

.. image:: figures/r14_cid_top_eco.png

The change
----------

``STATUS`` showed the report-queue depth in [11:4] and saturated it at 255,
so firmware that drained a full queue by the count it read left one report
behind. Release 1.1 gives the whole count, 0 to 256, in [12:4]. The patch
``eco/status_depth.patch`` changes the model first, then the cases and the
testbench (a new run ``queue_depth``), and last one line of
``rtl/cid_core_regs.v``.

Release 1.0 rebuilt
-------------------

The finished DEFs of release 1.0 from this clean build are those of r12 byte
for byte:

.. list-table::
   :header-rows: 1

   * - Level
     - MD5 of the finished DEF, r12
     - r14
   * - ``cid_slice``
     - ``227fb59c26473c0c60ae1f4697757f2d``
     - ``227fb59c26473c0c60ae1f4697757f2d``
   * - ``cid_top``
     - ``522a42d1b57b102217b641862cf5d4a2``
     - ``522a42d1b57b102217b641862cf5d4a2``

The test that failed before
---------------------------

``make eco-bench-release`` builds release 1.1's testbench on release 1.0's
RTL. Its ``queue_depth`` run fails at the two reads with a full queue::

    test queue_depth, seed 1, LANES 23, clk 8.000 ns, pclk 25.000 ns
    BENCH FAIL: read of 0x008 gave 0x00000ff5, expected 0x00001005
    BENCH FAIL: read of 0x008 gave 0x00000ff5, expected 0x00001005
    samples 147968, reports 267 of 267, cycles 490431, failures 2
    eco-bench-release: the queue-depth run fails on release 1.0's RTL, as it must

On the patched sources (``make eco-bench``, all thirteen runs pass)::

    test queue_depth, seed 1, LANES 23, clk 8.000 ns, pclk 25.000 ns
    samples 147968, reports 267 of 267, cycles 490431, failures 0
    BENCH PASS

Targets and figures of the ECO
------------------------------

The targets were derived from the changed cones before the run and stand as
goals in ``signoff/cid_top_eco.toml``. The figures are the sign-off's
``frozen`` check against release 1.0's finished top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (goal)
     - r14
   * - Cells added
     - 95 (at most)
     - 95 (36 a22oi, 18 inv, 24 buffers, 9 nand3, 8 others)
   * - Cells removed
     - 62 (at most)
     - 62, all of the old cones in ``u_core_regs``
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets rerouted
     - 223 from the cones, at most 446 with neighbours
     - 298

The ECO stage found 9 changed compare points, the D inputs of
``u_core_regs.read_data[12:4]``. It read 66 nets of the start where their
cones had the same structure and copied the rest of the new cones, with two
new buffers where a ``read_index`` register was at the fanout limit. 112 fill
cells of the start gave way to the new cells; the rest kept their names and
places. Its report::

    [INFO FLW-0114] 95 cells added, 62 cells of dead logic removed
    [INFO FLW-0115] 112 fill cells of the start gave way to new cells
    [INFO FLW-0116] 163 nets routed again
    [INFO FLW-0118] global route of the edits: 0 gcell edges over capacity, overflow 0.0
    [INFO FLW-0117] antenna violations after the ECO: 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0101] timing and limits met, nothing changed

The global route of the edits ends with no gcell edge over capacity, against
release 1.0's 18 edges at its full global route, and the detailed route ends
with no violation. The sign-off's ``frozen`` check::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes (frozen.except allows 62 changes)
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change

Of the 298 nets, 62 went away, 95 are new and 141 have other wires: 68
nets of the start that the new cells read, and 73 others. These are nets
that lost a reader when the dead cells went, which the cones' count of 223
leaves out, and neighbours that the detailed router moved to reach the new
pins, five leaf nets of the clock tree among them. The tree's cells, places
and sinks are unchanged (``frozen``), and the clock-trunk check still finds no
wire off the rule.

.. image:: figures/r14_eco_change.png

The picture shows the new cells with the wires of every net that reaches
them, 20 um around, near the top's west edge where ``u_core_regs`` was
placed.

Timing and other figures
------------------------

.. list-table:: Top, release 1.0 against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - ``cid_top`` (1.0)
     - ``cid_top-eco`` (1.1)
   * - Setup, func, slow
     - +0.507 ns
     - +0.507 ns
   * - Hold, func, fast
     - +0.089 ns
     - +0.089 ns
   * - Setup, shift, slow
     - +5.968 ns
     - +5.968 ns
   * - Hold, shift, fast
     - +0.085 ns
     - +0.085 ns
   * - Placed cells
     - 29,821
     - 29,854
   * - Cell area
     - 493,553 um2
     - 493,816 um2
   * - Wire length
     - 1,847,668 um
     - 1,853,205 um
   * - Power, workload at typical
     - 176.31 mW
     - 176.32 mW
   * - Static drop, VDD
     - 0.247%
     - 0.247%
   * - Line and branch coverage
     - 99.5% and 98.9%
     - 99.5% and 98.9%
   * - Mutants, all and control
     - 96.7% and 95%
     - 96.7% and 95%

The worst setup path of both is the accumulator's (``read_select`` to
``total_q``), which the ECO does not touch. Flat timing of the ECO'd top with
the slices' netlists gives setup +0.506 ns and hold +0.051 ns, as for release
1.0.

Own checks on the ECO'd top
---------------------------

All passed: scan shift through all 20 chains, clock-pin slew (worst 0.163 ns
at the top), clock trunks (2,085 wires, none off the rule), flat timing, the
four-state reset run on the patched sources, the floorplan and scan check
(35.0% of the core), the feed points, the current density (worst 62.7%, and
the doubled currents fail as they must), the ECO's bench (thirteen runs) and
its failure on release 1.0's RTL, and the equivalence of the ECO'd netlist to
the patched RTL (equivalent, the checker's certificate accepted). The
sign-off's ``rtl`` check left 119 of 14,349 compare points of the ECO'd top to
random cycles (verification page, section Netlist against RTL). The views of
release 1.1 passed their check (6 of 6, 516 and 756 arcs), and the manifest
names release 1.0 for the slice's 13 files and 1.1 for the top's, all built
from ``a99b3bc``.

What failed on the way
----------------------

A first trial of the ECO stage read nets of the start by equal values on
random patterns alone. The sign-off's ``equiv`` and ``rtl`` checks then
found ``read_data[12:9]`` wrong: the carry into bit 9 of a counter is almost
never 1 on uniform random values, so the counter's next bit had matched the
bit itself. The stage now reads a net of the start only where its cone has
the same structure, and biases some patterns towards 1 or 0. A second trial
read nets at their fanout limit, and the timing stage then added 15 buffers
and resized 3 cells of the start; the stage now keeps under the limit. A
third gave a buffer and its output net one name, which the sign-off's
netlist reader refused.

Not checked
-----------

The cones' count of rerouted nets leaves out the nets that lose a reader to a
removed cell, so its target carries an allowance of as many nets again. The
ECO's reads of ``STATUS`` all fall while
the queue is still; no read meets a report arriving, taken or dropped in the
same cycle. None of the sign-off's drawn mutants fell on the ``STATUS`` logic.
