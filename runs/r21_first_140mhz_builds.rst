r21: first builds at 7.14 ns
============================

The fixes chosen from run r20 went into four builds of both levels with
``make final`` (8 threads; the last build, the release run's rehearsal, at the 4 of
CI and the release run), each timed by ``signoff run --only
slack,clocks,electrical`` with its own ``--out`` and by ``make flat-timing``
on those reports. The builds are named by their sign-off folder, a1 to a4.

.. list-table::
   :header-rows: 1

   * - Build
     - What changed before it
     - Slice setup / hold (ns)
     - Top setup / hold (ns)
     - Flat ``func`` slow (ns)
   * - a1
     - Ingress with no gate before its pin flops, SRAM clock taps by window
     - +0.225 / +0.091
     - +0.038 / +0.062
     - -0.122 (``smp_ready``)
   * - a2
     - ``smp_ready`` from registered products, report count selected by
       ``rpt_ready``, pin hold cells, sample-bus band
     - +0.155 / --
     - no result: the sign-off's SPEF reader stopped on a hold cell's net name
     - --
   * - a3
     - Squarer select copied per byte, hold cells' names without the
       database's escapes
     - +0.184 / +0.108
     - +0.017 / +0.089
     - +0.017
   * - a4
     - Two-stage pin hold cells with their nets held (review row V1), top
       setup repaired to 0.1 ns after the tree, spare groups 25 um inside
       the reach
     - +0.155 / +0.111
     - +0.071 / +0.092
     - not run

Every build passed the clock and electrical checks at both levels.

SRAM clock branch
-----------------

The clock stage of a1 took release 1.3's aim at 0.5 ns out. Its first try
stopped on the slice (``FLW-0066``) because ``smp_bank0``'s only taps with
enough lead were the root net and a leaf net that two other SRAM buffers had
filled; a buffer by the SRAM pin put the root net over the slew aim. With
the buffer allowed on the way to the tap net's driver, every SRAM found a
tap. In a4 the stage built these leads (placement estimates, slow corner;
the window is the stage's own, from the first tap that it timed):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Window (ns)
     - Built lead (ns)
     - Read slack (ns)
     - Input slack (ns)
   * - ``smp_bank0`` to ``rep_bank1`` (slice)
     - 0.69 to 5.0
     - 0.83 to 0.86
     - +0.21 to +0.23
     - +4.4 or more
   * - ``psum0``
     - 0.76 to 2.40
     - 0.79
     - +0.13
     - +1.91
   * - ``psum1``
     - 0.77 to 2.41
     - 1.02
     - +0.32
     - +1.73
   * - ``psum2``
     - 0.75 to 3.71
     - 0.80
     - +0.14
     - +3.21
   * - ``psum3``
     - 0.76 to 3.72
     - 0.78
     - +0.12
     - +3.24
   * - ``rpt_queue``
     - to 5.32
     - 0.59
     - +1.28
     - +5.02

Release 1.3 built 0.44 to 0.46 ns in the slice and 0.75 to 1.92 ns at the
top (run r20). The slice's reads went from -0.113 ns to +0.155 ns at sign-off.

What failed on the way
----------------------

* The first top placement stopped in detailed placement: the sample-bus band
  (30 um deep) had no room for the 30 pin registers beside the port buffers.
  It is 60 um deep.
* The top's placement stopped twice in the spare step (``FLW-0131``): global
  placement had left an APB decode gate first in the hard-blocked margin
  beside ``u_slice0`` and then in the west pin pocket, and no group fits
  there. An exclusive region over the pockets made it worse (the placer then
  had no free row area for the pocket's buffers, ``GPL-0303``) and was taken
  out. Cells that the first placement leaves over a blockage are no longer
  reach targets, since the next placement moves them.
* In a1 repair put a four-stage delay cell (0.67 ns) between ``smp_last`` and
  its pin register for hold, which left +0.038 ns of the bus's 1.70 ns. A
  one-stage cell placed before repair was not enough, since repair then
  stacked the four-stage cell behind it (review row V1, -0.021 and
  -0.073 ns in two builds). A two-stage cell with its nets held from repair
  ends this.
* In a2 the hold cells' net names carried the database's escaped brackets,
  and the sign-off's SPEF reader stopped on them (``STA-1670``).
* In a3 the top's worst path was the squarer's ``middle_low`` product at
  +0.017 ns, which the flow read at +0.120 ns. The top's repair after the
  tree now keeps 0.1 ns.
* In a4 the slice's floorplan check failed on the spare reach: a tie cell of
  ``rep_bank0``'s test pins finished 185 um from a group, over the 180 um
  reach, since ties end at their pins at the SRAM's far end. The spare step
  now takes a tie cell's place from its pin, and a slice may hold 38 groups.
* The placed slack (ideal clocks) read -0.483 ns on the slice's SRAM reads
  before the planned lead was counted, and reads -0.158 ns at the top on
  ``rpt_ready`` into the report count, which the finished top holds at
  +0.27 ns or more, once the port budget counts from the built tree's mean
  arrival.

Not run on these builds: the sign-off's other checks and the own checks
other than the floorplan check; the release run r23 runs them all (a first release run, r22, stopped on a crossing entry).
