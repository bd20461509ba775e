Timing constraints
==================

The detector is timed in two modes at each of its two levels, which gives
four constraint files. Each is read on its own for one mode, flat, at one
corner per session, and each sources the grade script, which adds the
long-life derates and limits for that corner.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/cid_top_func.sdc``
     - ``cid_top``
     - ``func``
   * - ``constraints/cid_top_shift.sdc``
     - ``cid_top``
     - ``shift``
   * - ``constraints/cid_slice_func.sdc``
     - ``cid_slice``
     - ``func``
   * - ``constraints/cid_slice_shift.sdc``
     - ``cid_slice``
     - ``shift``
   * - ``constraints/grade.tcl``
     - both
     - both

The files name only ports and leaf pins, never the pins of a module, because
the sign-off reads the layout flat. At the top, the slices are hardened blocks
and are timed through their own Liberty views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func``
     - ``shift``
   * - ``clk``
     - top and slice
     - 7.14 ns (8.0 ns in releases 1.0 to 1.3)
     - 40.0 ns
   * - ``pclk``
     - top
     - 25.0 ns
     - 40.0 ns

Every clock has 0.24 ns of setup uncertainty and 0.05 ns of hold
uncertainty, in both modes.

In ``func`` the two clocks are unrelated. In ``shift`` the tester drives
both ports from one 25 MHz source in phase. We define two clocks with the
same period and waveform and let the timer check paths between them as it
would between two registers of one clock. That covers the capture cycles of a
scan test, in which data does cross from one domain to the other. Because the
``clk`` and ``pclk`` trees are built separately, the hold checks of those
crossings in ``shift`` depend on how well the two trees are balanced, and the
layout must repair them in that mode.

Grade
-----

``grade.tcl`` is sourced by every SDC, after the clocks, drivers and loads
and before the port budgets, so that the mean clock arrival that the budgets
count from is measured under the derates. It picks the corner from the
variables that the sign-off sets for each session (``SIGNOFF_ROLE`` and
``SIGNOFF_CORNER``). Any other session, such as synthesis or the layout's
own timing repair, is treated as the slow corner.

.. list-table:: Derates, on cell and net delays, clock and data paths
   :header-rows: 1

   * - Corner
     - Early
     - Late
     - Reason
   * - slow
     - 0.95
     - 1.1025
     - 5% OCV with the 5% end-of-life slowdown on top (1.05 x 1.05)
   * - typical
     - 0.95
     - 1.05
     - 5% OCV, unaged
   * - fast
     - 0.95
     - 1.05
     - 5% OCV, unaged, where hold binds

The timer holds one pair of derates per session, and hold at the slow corner
is therefore checked with the same 0.95 and 1.1025 as setup there. That is tighter than an
unaged 1.05 on the capture clock, and we keep it, because the grade may only
tighten and hold at the fast corner is the binding case anyway.

The limits are read from the kit's standard-cell Liberty for the session's
corner (``default_max_transition`` and ``default_max_fanout`` in the
library header). The grade takes the smaller of its own value and the kit's.

.. list-table:: Limits
   :header-rows: 1

   * - Limit
     - Value
     - Set on
   * - Data transition
     - 0.8 ns
     - the design
   * - Clock transition
     - 0.4 ns
     - every clock's paths (``-clock_path``)
   * - Fanout
     - 8
     - the design, from the kit's Liberty

Pin limits in the kit's Liberty that are tighter than the grade stay in
force, because the timer always takes the smaller limit. The SRAM inputs, for
example, allow 0.595 ns.

The clock trunks above the leaf buffers are routed on Metal4 and Metal5 at
double width and double spacing. The grade script provides
``create_clock_trunk_rule``, which the clock-tree hook calls once the tree is
built. It creates the non-default rule ``CID_CLOCK_TRUNK`` from the widths and
spacings of the technology LEF in the database, and returns its name. The hook
gives the rule to the trunk nets and keeps them on those two layers.

.. list-table:: ``CID_CLOCK_TRUNK``
   :header-rows: 1

   * - Layer
     - Width
     - Spacing
   * - Metal4
     - 0.40 um (0.20 doubled)
     - 0.42 um (0.21 doubled)
   * - Metal5
     - 0.40 um (0.20 doubled)
     - 0.42 um (0.21 doubled)
   * - other routing layers
     - the layer's own
     - the layer's own

Top port budgets
----------------

The budgets are the time that the outside takes, set as input and output
delays against the mean clock arrival at the registers
(``at_mean_arrival``). Every minimum delay is 0. Every input is driven by
``sg13g2_buf_4`` and every output has a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - sample bus
     - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_tag``, ``smp_i``,
       ``smp_q``, ``smp_ready``
     - ``clk``
     - 5.2 ns
     - 16.0 ns
   * - report stream
     - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - ``clk``
     - 3.6 ns
     - 16.0 ns
   * - interrupt
     - ``irq``
     - ``clk``
     - 3.2 ns
     - 16.0 ns
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``,
       ``pprot``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 10.0 ns
     - 16.0 ns
   * - scan chains 0 to 2 and 4 to 19
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.2 ns
     - 16.0 ns
   * - scan chain 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 3.2 ns
     - 16.0 ns
   * - scan enable
     - ``scan_en``
     - ``clk``
     - held at 0
     - 16.0 ns

In ``func`` the scan outputs still carry the last register of each chain, so
they are timed at 3.2 ns.

At 7.14 ns the budgets keep their values in ns, so the time left inside the
block shrinks by the 0.86 ns that the period lost: the sample bus leaves
1.70 ns (2.56 ns at 8 ns), the report stream 3.30 ns and ``irq`` 3.70 ns.
The sample bus's share is spent in the specification's section The 140 MHz
grade.

Slice port budgets
------------------

Every slice port is registered on both sides of the boundary. A path that
crosses it therefore runs from a register of one level to a register of the other. Of
the 6.90 ns that such a path has at 7.14 ns (7.14 ns less 0.24 ns of
uncertainty), we give the outside 4.0 ns, as at 8 ns, and the slice the
remaining 2.90 ns.

The outside share must cover what the top spends between its register and the
slice pin. The top places the collector and dispatcher registers next to the
slices' pins at the die centre, within about 250 um of them. At the slow
corner, a scan flop's clock-to-output is 0.30 ns and two ``sg13g2_buf_4``
stages driving that wire take 0.48 ns, which makes 0.78 ns, or 0.86 ns aged. The slice's
own clock tree hangs below the top's, and we allow 0.8 ns for the difference
between the top register's clock and the slice registers' mean arrival. The
top therefore needs about 1.7 ns of its 4.0 ns. Inside, the slice needs an
input buffer and the setup of a scan flop (0.37 ns), about 0.6 ns of its
2.90 ns. Outputs are the same in reverse. In run r20, which timed release
1.3's slice at 7.14 ns, the worst functional input still had 1.45 ns to
spare inside the slice.

The scan ports and the reset are different, because the top carries them
from its own edge to the slices' pins at the die centre, about 1,475 um from
the east edge. Three ``sg13g2_buf_4`` stages of about 490 um each take about
0.8 ns, or 0.9 ns aged. We allow 1.2 ns for the top's wire and add it to the
top's own scan budget. A scan input loses 0.9 ns more, because the top's
budget counts from the top's mean clock arrival and the slice's registers see
the clock about 0.9 ns before it (flat timing of a 140 MHz build, run r21,
missed by 0.083 ns from ``scan_in[4]`` into the first flop of a slice's
chain). A scan output gains the same and keeps 4.4 ns. The reset's bound of
7.14 ns at the top is shared in half.

Slice inputs are driven by ``sg13g2_buf_4``, as the top's repair buffers
are, and outputs have a load of 20 fF. That is about 100 um of signal wire
(0.173 fF/um in the platform's wire figures) and one input pin. The top
must therefore place its receiving register or a buffer within about 100 um of each
slice output pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``bin_*``, ``run_grant``, ``lsum_ready``, ``cfg_*`` (in)
     - 4.0 ns
     - 20.0 ns
   * - ``bin_ready``, ``run_req``, ``lsum_*``, ``stat_*`` (out)
     - 4.0 ns
     - 20.0 ns
   * - ``scan_in``
     - 5.3 ns (3.2 + 1.2 + 0.9)
     - 17.2 ns (16.0 + 1.2)
   * - ``scan_out``
     - 4.4 ns (3.2 + 1.2)
     - 17.2 ns (16.0 + 1.2)
   * - ``scan_en``
     - held at 0
     - 17.2 ns (16.0 + 1.2)
   * - ``rst_n``
     - bounded to 3.57 ns
     - bounded to 3.57 ns

The 8-lane derivative keeps these budgets and the same constraint files. Its
top places the collector and dispatcher registers at the same inner corners,
since the centre block keeps its width, and its slice pins are those of the
23-lane slice. Its die is 183 um narrower, so the scan and reset wires from
the east edge to the slices' pins are about 1,380 um long, shorter than the
1,475 um that the 1.2 ns allowance was set for.

That argument does not hold for the scan inputs as built. In the flat timing
of run r25 the top's wire from ``scan_in[15]`` to ``u_slice2`` takes 1.69 ns,
not 1.2 ns, and the slice's registers see the clock 0.64 ns before the top's
reference, not 0.9 ns. The outside therefore needs about 5.53 ns
(3.2 + 1.69 + 0.64) where the slice's constraints give it 5.3 ns, and the
slice's own sign-off (+0.142 ns) does not cover the boundary. Flat timing
does, and passed at +0.004 ns in ``func`` in run r25. With the top laid out
again, flat timing passes at +0.134 ns in ``func`` at its worst path (run
r27). The budgets of the derivative must
be derived again from its top, and the top's scan wiring made faster or the
slice's share closed at the new budget, before the derivative is signed off.
The functional ports pass flat timing with their budgets, and the flat run is
the check that holds them.

In ``shift`` the functional ports get half of the 40 ns period on the same
reasoning. The slice's sign-off configuration must list these budgets, with
the driver and the load, as its port limits, since the slice's locked limits
give none.

The split leaves margin on both sides, and the budgets of the two levels only
add up if the top's placement keeps to the distances above. The flat timing
across both levels checks that.

Resets and test pins
--------------------

``rst_n`` and ``presetn`` are asynchronous inputs. They reach only the reset
synchronizers of each level, and the synchronizers retime the release. Each
is bounded with a maximum delay from its port, with clock latency ignored,
and its hold and removal checks are removed. Neither reset is held at a
constant in any mode.

``test_mode`` is held at 0 in ``func`` and at 1 in ``shift``, where it holds
every internal reset released, and the reset trees are therefore not timed
in ``shift``. ``scan_en`` is held at 0 in ``func`` and timed as a port in
``shift``.

Exceptions
----------

Every exception in the SDC files has its reason in a comment right above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - scan is off in functional use
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``
     - the tester holds it at 1 while shifting
   * - ``set_max_delay 7.14 -ignore_clock_latency`` from ``rst_n``
     - top, both modes
     - asynchronous reset, one core period to every synchronizer
   * - ``set_max_delay 25.0 -ignore_clock_latency`` from ``presetn``
     - top, both modes
     - asynchronous reset, one APB period
   * - ``set_max_delay 3.57 -ignore_clock_latency`` from ``rst_n``
     - slice, both modes
     - the slice's half of the top's 7.14 ns
   * - ``set_false_path -hold`` from each reset
     - all
     - the release is retimed by the synchronizers
   * - ``set_max_delay 7.14 -ignore_clock_latency`` between ``clk`` and
       ``pclk``, both ways
     - top ``func``
     - unrelated clocks, crossing only through synchronized handshakes
   * - ``set_false_path -hold`` between ``clk`` and ``pclk``, both ways
     - top ``func``
     - hold has no meaning between unrelated clocks

The crossings between ``clk`` and ``pclk`` are all request and acknowledge
handshakes through two-flop synchronizers, with the data held still while
the request is up. The receiving side reads the data at least two of its own
cycles after the request changes, which is 14.28 ns at ``clk`` and 50 ns
at ``pclk``. A bound of one core period (7.14 ns at the 140 MHz grade) on
every crossing path therefore keeps data ahead of the request by at least
one more period. The releases at 125 MHz bounded the same paths to 8.0 ns
for the same reason. Because no clock groups and no setup false paths are used, every
crossing keeps a bound.

Use in the flow
---------------

The port delays come from ``at_mean_arrival``, which gives only the clock
before the clock tree is built and adds the reference register after it. The
layout therefore sets ``::clock_tree_built`` to 1 after the tree and sources
the SDC again before timing repair. Each port gets one input or output delay
per clock and edge, since OpenSTA can't replace a delay that has a reference
pin.

When a level's timing views are written, the clock ports' driving cell must
be left out, or the view counts it into every arc. The SDC files of both
levels leave it out when the variable ``cid_timing_view`` exists, so the view
step sets that variable before sourcing them.

Synthesis reads the ``func`` file of its level. It copies both mode files
and the grade script into its output folder, so the copies can be sourced
from there.
