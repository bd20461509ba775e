r15: clock gating of both levels, judged on the routed layouts
===============================================================

Release 1.1 burns 176.3 mW on the workload at the typical corner, 37.17 mW
in each slice, and most of it is flip-flops taking clock edges that change
nothing. This run adds clock gates to the register groups of both levels
(specification, section Clock gating), builds both levels from the RTL to
GDS in a development build, and measures each level with the sign-off's own
power run (``signoff run --only power``) on the finished layouts. The
breakdowns come from ``flow/power_breakdown.py``, which groups the power run's
``instances.tsv`` by cell kind and by unit and reads each gate's open share
from the run's activity.

.. image:: figures/r15_cid_top_final.png

Before: release 1.1
-------------------

From the sign-off reports of run r14 (slice and ECO'd top). The slices sit in
the top's figure as macros, at their own run's power.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - Slice
     - Top, own logic
   * - Clock network
     - 5.93
     - 6.25
   * - Sequential
     - 21.57
     - 18.82
   * - Combinational
     - 3.05
     - 1.13
   * - Macro (SRAMs)
     - 6.61
     - 1.46
   * - Leakage (within the above)
     - 0.008
     - 0.008
   * - Total
     - 37.17
     - 27.65, and 176.3 with the slices

A flop that takes every edge costs 4 to 6 uW here whatever its data does,
and the tree adds about 1.2 uW (slice) and 1.5 uW (top) for each flop it
reaches. Combinational power is small, so operand isolation of the
multipliers and buses has little to gain (3.05 mW in all in a slice, most of
it in the lanes' adders, which work while a pass runs).

.. list-table:: Power by unit, mW, with each unit's busy share in the workload
   :header-rows: 1

   * - Unit
     - Power
     - Flops
     - Busy
   * - Slice: demodulator core, filter, remodulator
     - 3.16, 4.19, 2.41
     - 664, 764, 496
     - 6.0% (``u_demod.active``)
   * - Slice: lanes
     - 8.88
     - 2,024
     - 67.6% (a pass running)
   * - Slice: residual and drain
     - 1.10
     - 184
     - 67.6% and 17.5%
   * - Slice: settings
     - 1.35
     - 256
     - 0.01% (settings writes)
   * - Slice: code generator, burst receive, pass control
     - 0.56, 0.46, 0.22
     - 89, 102, 44
     - 68%, 6%, 68%
   * - Slice: SRAM ports and slice registers
     - 2.35
     - 309
     - 3% to 79% by group
   * - Slice: sample and replica SRAMs
     - 3.31, 3.31
     - --
     - 36.6% enabled each
   * - Slice: clock tree
     - 5.84
     - --
     - --
   * - Top: power, noise and peak
     - 5.19, 1.81
     - 1,020, 389
     - 18.5% and 0.2% (dumps)
   * - Top: accumulator, derotator, collector
     - 2.05, 1.58, 1.89
     - 440, 261, 398
     - 27.8%, 27.3%, 12% to 30%
   * - Top: dispatcher, ingress
     - 1.81, 0.61
     - 369, 127
     - 22.6%, 22.5%
   * - Top: report queue
     - 1.44
     - 282
     - 0.2%
   * - Top: settings crossing, core registers, APB registers
     - 1.19, 1.07, 0.81
     - 267, 204, 471
     - under 0.3%
   * - Top: partial-sum SRAMs
     - 1.43
     - --
     - 3.5% to 11% enabled
   * - Top: clock tree
     - 6.15
     - --
     - --

The largest consumers left alone are the slices' sample and replica SRAMs
(6.6 mW a slice): every pass reads the stored burst once, one word a cycle,
which the function sets, and they are enabled only on an access already.
The lanes stay busy for two thirds of the workload, so gating saves only the
third in which they idle.

Derived savings
---------------

Each gated group was expected to save its flops' power and their share of
the tree in the cycles its gate is closed: flops x (the unit's power per flop
+ the tree's per flop) x (1 - busy share), all from r14. The gates, their
enable logic and the tree above the gates were not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Derived saving
     - Derived power
     - Measured power
     - Measured saving
   * - Slice
     - 17.8 mW (demodulator 11.1, lanes 2.6, settings 1.7, slice registers
       1.0, residual and drain 0.7, receive 0.5, code generator 0.2)
     - 19.4 mW
     - 20.24 mW
     - 16.9 mW (45.5%)
   * - Top, own logic
     - 20.1 mW (power 5.6, noise and peak 2.4, accumulator 2.3, report
       queue 1.8, dispatcher 1.5, settings crossing 1.4, collector 1.3, core
       registers 1.3, derotator 1.2, APB 0.9, ingress 0.4)
     - 7.5 mW
     - 8.69 mW
     - 19.0 mW (68.6%)
   * - Block
     - 91.3 mW
     - 85.1 mW
     - 89.7 mW
     - 86.6 mW (49.1%)

Both levels fall about 1 mW short of the derivation. The clock tree above
the gates still runs every cycle (2.77 mW of tree remains in a slice, 1.98 mW
at the top), the 62 and 19 gates and their enable logic take their own
share (the lanes' clock network rose from 0.04 to 0.14 mW with the 23 sum
gates), and the new enable flops run on the free clock. Each level reached
about 95% of its derived saving, so no measure needed a cause of its own.

After
-----

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - Slice, r14
     - Slice, r15
     - Top own, r14
     - Top own, r15
   * - Clock network
     - 5.93
     - 3.00
     - 6.25
     - 2.14
   * - Sequential
     - 21.57
     - 8.03
     - 18.82
     - 3.91
   * - Combinational
     - 3.05
     - 2.60
     - 1.13
     - 1.18
   * - Macro (SRAMs)
     - 6.61
     - 6.61
     - 1.46
     - 1.46
   * - Total
     - 37.17
     - 20.24
     - 27.65
     - 8.69

By unit the slice's lanes went from 8.88 to 6.68 mW, the demodulator from
9.76 to 1.13, settings from 1.35 to 0.01, and the slice registers from 2.35
to 1.59. At the top the power unit went from 5.19 to 1.08, noise and peak
from 1.81 to 0.01, the accumulator from 2.05 to 0.37, and the report queue,
settings crossing, core and APB registers together from 4.51 to 0.31. The
gates' open shares in the workload match the busy shares above (demodulator
6.1%, lane sums 67.6%, power unit 8.5% and 18.5%).

The slice's outline stays: its finished standard-cell utilization is 62.1%
(566,249 um2 of cells, 1,230,974 um2 of core less 318,880 um2 of SRAMs),
against 61.6% in release 1.1 and the target of 62 +/- 2%, since every
register keeps its own load enable and only gates, enable logic and a few
flops were added. The top holds 508,649 um2 of cells (493,816 in release
1.1).

Timing, after the flow's ECO stage on extracted wires:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, r15
     - Hold, r15
     - Worst clock-gating setup
     - Largest clock slew
   * - Slice
     - +0.711 ns
     - +0.075 ns
     - +3.752 ns (``u_lanes.u_gate_drain``)
     - 0.212 ns (at the remodulator's gate)
   * - Top
     - +0.361 ns
     - +0.082 ns
     - +1.588 ns (``u_power.u_gate_square``)
     - 0.182 ns

No setup or hold slack was given up for power: the slice's setup improved
from +0.559 ns (sign-off, r14) and the top's path to the SRAM inputs lost
about 0.15 ns (below).

What failed on the way
----------------------

The first gated top passed its bench and the gate check but failed the
sign-off's power run, whose workload on the finished netlist returned every
report as 0, and the equivalence check found the netlist unequal to the RTL::

    Found difference for PO: psum0.u_sram.A_CLK (index 0)
    suspect: psum0.u_sram.A_CLK (pin) net sram_clock_psum0_u_sram11679,
      may have to be the complement of the golden's u_accumulator.read_clk

The clock-tree script hangs each SRAM's clock pin on the tree net above its
read flops, and the accumulator's read flops now sit behind a gate, so the
partial-sum SRAMs were clocked by the read gate. The walk up the tree now
drops the gated nets and goes on above the gate. In the next build two SRAM
buffers on one trunk net of the top took it to 0.45 ns routed, against the
clock limit of 0.4 (the placement estimate read 0.31), and the ECO stage
could not mend it. A tap is now taken only if it keeps every slew within its
limit with its estimate under 0.25 ns. The partial-sum SRAMs then take their
clock 0.86 to 1.67 ns ahead of their read flops, against the aim of 0.5 ns,
because the gate's delay now sits in front of the read flops and the taps
above the gate are few, which is where the top's setup went from +0.507 to
+0.361 ns.

In a two-state simulation that starts in reset the synchronized reset never
has a falling edge, so registers behind a closed gate never took their reset
values, and 11 of 13 bench runs failed at each level at first. Each enable
with reset registers behind it is now also high in reset.

The top's global route got worse: 69 gcell edges (92 tracks) over the
adjusted capacity at the first global route, against 18 (19) in release
1.0, 95 edges after the repairs, all within the physical tracks, and the
detailed route still ends with no violation. The overflow lies in the spine
around the report-queue SRAM and the accumulator, and the congested edges
carry the new gated subtrees' clock nets (``clknet_*_u_report_queue_*``,
``clknet_*_u_collector_*``), which take double width and spacing on Metal4
and Metal5. It remains an open routability item, not a target.

Not measured here: the sign-off's other checks, which the release run r16
makes.
