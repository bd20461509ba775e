r23: release 2.0, the 140 MHz grade
===================================

Run r23 is ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` of commit
``d2b01ca`` from a clean clone, at 7.14 ns, followed by ``signoff run
--release`` at each level in its own folder. The sign-off command gives
SIGNOFF PASS at ``cid_slice`` (30 checks) and ``cid_top`` (31), and every own
check passes but the clock-trunk report, which finds three trunk wires off
the rule, so release 2.0 is not signed off by the specification's
definition. Its layouts are byte for byte those of run r22, which stopped at
the top's crossings check (below), and of build a8 of run r21. The run took
65 minutes and ends with these lines:

.. code-block:: text

   SIGNOFF PASS cid_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS cid_top: 31 passed; not applicable: frozen, rebuilt, record
   gate-check: 15 runs, traces equal
   SCAN PASS 20 chains
   CLOCK TRUNKS FAIL cid_slice: 1 wires off the rule, 0 trunk nets unrouted
   CLOCK TRUNKS FAIL cid_top: 2 wires off the rule, 0 trunk nets unrouted
   FLAT TIMING PASS func slow_1p08V_125C: setup 0.132 ns, hold 0.132 ns
   views-check: 6 passed, 0 failed
   CURRENT DENSITY PASS cid_top: 377204 pieces, worst 45.9% of its limit
   acquisition: 99.94% locked within 1.0 samples (at least 99.8%), 99.25% from 1.0 to 2.0 (at least 99%): pass
   signoff: FAILED, see above

Every other own check passed: the damaged gate and the four-times currents
failed as they must, the four-state run, the floorplan checks of both
finished levels, the feed points and the equivalence of both finished
netlists with the RTL. The release runs (``signoff run --release`` at each
level in its own folder, after the record) gave:

.. code-block:: text

   SIGNOFF PASS cid_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cid_top: 32 passed; not applicable: frozen, rebuilt

.. image:: figures/r23_cid_top_final.png

Classes before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - r20, release 1.3 at 7.14 ns (ns)
     - r23 (ns)
     - Fix
   * - Sample bus into the ingress
     - -0.434
     - +0.377 (hold +0.124 at the fast corner)
     - pins straight into flops, a band at the west pins, two-stage hold
       cells held from repair
   * - ``smp_ready``
     - -0.093 (into its flop)
     - +0.643 at the port (hold +0.213)
     - ready from registered terms
   * - SRAM reads, slice
     - -0.113
     - +0.028 is the slice's worst (a scan input), reads +0.137 or more
     - clock lead by window
   * - SRAM reads, top
     - +0.095
     - +0.131 (``psum0``), the top's worst path
     - clock lead by window
   * - Demodulator, lanes, settings, collector
     - -0.035 to -0.095
     - met
     - synthesis and repair at 7.14 ns
   * - Accumulator read-modify-write
     - -0.069
     - met (it read -0.306 ns in build a6 before the select copies)
     - select flops copied per quarter
   * - Squarer
     - met (about +0.4 at 8 ns)
     - met (it read +0.017 ns in build a3 before the select copies)
     - select flops copied per byte, 0.1 ns repair margin
   * - Report count from ``rpt_ready``
     - met
     - +0.427 (it read +0.041 ns in build a1)
     - count for both values of ``rpt_ready``
   * - ``scan_in`` into a slice's first scan flop, flat
     - -0.10
     - +0.028 in the slice, flat +0.132 overall
     - slice scan input budget of 5.3 ns

Each SRAM's lead, planned window against built, is in the specification,
section The 140 MHz grade. The routed leads at the slow corner (the clock
report of the finished level) are 0.76 to 1.04 ns in the slice and 0.69 to
1.55 ns at the top.

Worst paths
-----------

The slice's worst setup path runs from ``scan_in[0]`` (5.3 ns outside)
through its port buffer, two inverters and a buffer (0.78 ns) to the scan
input of ``spare_07_sdfrbp_1``, +0.028 ns. Its worst functional paths are
the sample SRAM's reads into ``sample_data0``, +0.137 ns. The top's worst is
``psum0``'s read into ``u_accumulator.read_flops[46]``, +0.131 ns. Hold is
+0.099 ns in the slice and +0.083 ns at the top, both at the fast corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice r19 (8 ns)
     - Slice r23
     - Top r19 (8 ns)
     - Top r23
   * - Setup, worst over modes and corners (ns)
     - +0.747
     - +0.028
     - +0.426
     - +0.131
   * - Hold (ns)
     - +0.079
     - +0.099
     - +0.084
     - +0.083
   * - Flat setup and hold (ns)
     - --
     - --
     - +0.299, +0.074
     - +0.132, +0.083
   * - Workload power, typical corner (mW)
     - 20.96
     - 23.43
     - 93.30 in all
     - 104.31 in all
   * - of it clock network, sequential, combinational, macro (mW)
     - 3.42, 8.31, 2.60, 6.61
     - 3.58, 9.36, 3.08, 7.41
     - 2.60, 4.22, 1.19, 85.29
     - 2.82, 4.71, 1.41, 95.37
   * - Cells synthesized
     - 27,588
     - 27,887
     - 23,573
     - 23,678
   * - Standard-cell area (um2)
     - 573,844
     - 578,324
     - 516,959
     - 514,740
   * - Slice utilization (floorplan check)
     - 62.9%
     - 63.4%
     - --
     - --
   * - Spare groups (share of cells)
     - 26 (1.27%)
     - 34 (1.63%)
     - 30 (1.54%)
     - 24 (1.23%)
   * - Worst clock-pin slew, slow corner (ns)
     - 0.211
     - 0.201
     - 0.269
     - 0.270
   * - Static IR drop
     - 0.032%
     - 0.042%
     - 0.126%
     - 0.138%
   * - Current density, worst piece of its limit
     - 26.1%
     - 35.3%
     - 40.9%
     - 45.9%
   * - Trunk wires off the rule
     - 0
     - 1 of 2,793
     - 0
     - 2 of 2,714
   * - Top global route over the adjusted capacity
     - --
     - --
     - 203 edges, 251 tracks
     - 50 edges, 53 tracks, at most 3 on one
   * - Router's own check on the final database
     - 0
     - 0
     - 0
     - 0

The power at 140 MHz is 1.12 times release 1.3's at 125 MHz in each group
but the macros', which also scale with the clock; the SRAMs' 7.41 mW is
0.80 mW more than at 125 MHz. The slice's 34 spare groups against 26 come
from placing the groups 25 um inside the reach, and the top's 24 against 30
from leaving out cells that the first placement leaves over a blockage. The
top's global route fell from 203 edges over to 50 (53 tracks), with fewer spare groups
in the spine and the pockets' readers moved into it.

What failed on the way
----------------------

* Run r22 (commit ``bfa21ba``, the same layouts) stopped at the top's
  crossings check: the core-side read index into ``dropped_since_read``,
  which release 1.3's change added, was listed only in the ECO'd top's
  configuration, which left the main line with the change. The entry is in
  ``signoff/cid_top.toml`` now.
* The clock-trunk report failed in r22 as in r23. In the slice, a 1.92 um
  Metal3 jog of ``clknet_0_u_lanes_g_lane_18__u_lane__001_`` between a
  Metal2 pin access and its Metal4 trunk measures 2.12 um drawn, over the
  report's 2.0 um for a stub. At the top, ``pclk``'s port net runs 31 um
  and 4 um on Metal5 at the router's width along the die's north edge,
  which the trunk step left narrow beside fixed metal. Two tries on a build
  of the same commit did not mend it: routing every narrow trunk net again
  left 21 narrow, and routing only the clock ports' nets again moved the
  taper to ``clk``'s port net at the west pin. Both were taken out. The
  three wires stand in ``signoff/pending``.

Not run: the kit's stricter antenna deck; LVS of the physical netlist at
chip level.
