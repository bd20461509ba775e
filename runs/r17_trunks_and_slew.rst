r17: clock trunks at the rule's width, and clock slew with margin
=================================================================

Two items of release 1.2 are closed here on both levels, with release 1.2's
function: the router's marker on a trunk patch in the slice, which stood in
``signoff/pending``, and the top's clock pin at 0.399 ns, 1 ps under the
clock transition limit. The run is ``make final`` of commit ``db48e21`` from
the RTL, then ``signoff run --only timing`` at each level and the own checks
``clock-slew``, ``clock-trunks``, ``flat-timing``, ``pending-check`` and
``final-layout-check`` on the result, and ``signoff run --only routing,power``
at each level. Release 1.2's figures are those of run
r16.

Trunk rule at the pins
----------------------

The router tapers every net on a non-default rule to the default width where
its wire lies over a pin, and it has no setting that keeps the rule there. On
a trunk the taper runs up the 2.5 um tall output pin of a ``buf_4``,
``buf_8`` or ``buf_16`` driver on Metal4. We routed r16's slice again from its
global route without the widening step: the clock-trunk report found 32 of
2,595 trunk wires off the rule, each 0.2 um wide and 2.09 to 2.72 um long over
a driver's output pin, and the router itself counted 347 um of tapered wire.
Release 1.2 covered these pieces with patches of the rule's width after
routing. A patch is a rectangle laid beside the net's path, which the router's
check expects to sit on a node of that path, and one of r16's did not: that
was the one marker of r16.

The widening step now writes the rule into the router's own wire instead.
Each tapered path of a trunk on Metal4 or Metal5 is encoded again with the
rule's layer rule, so the wire is 0.4 um wide from via to via and there is no
patch. The router's check then runs on the whole level, and every signal or
leaf clock net that it marks, or that stands within the rule's spacing of a
widened segment, is taken up and routed again. A round ends when nothing is in
the way, in at most four rounds. Where the wide segment would sit within the
rule's spacing of an SRAM's own metal (a trunk that drops from Metal5 to
Metal4 just above the report queue's Metal4 supply strap, at the top), it
takes the rule without its end extensions, and the wide wire beyond it covers
its ends. The report lists such a segment as a patch, since it lies inside a
wire of its net.

The router's taper cannot be turned off, so the rule still comes after
routing, but as the router's own wire type on its own paths. The router's
check on the final databases of both levels counts no violation and no place
inside the rule's spacing::

    [INFO FLW-0081] round 1: 257 tapered trunk segments given the rule, 3 nets in the way
    [INFO FLW-0081] round 2: 19 tapered trunk segments given the rule, 0 nets in the way
    [INFO FLW-0083] 212 trunk nets, 276 tapered segments given the rule, 0 left narrow, 0 within the rule's spacing of another shape

    CLOCK TRUNKS PASS cid_slice: every trunk wire on Metal4 or Metal5 at double width
    CLOCK TRUNKS PASS cid_top: every trunk wire on Metal4 or Metal5 at double width

The 19 segments of round 2 are trunks that round 1's route moved to make
way, which came back tapered. The top took 227 and 6 segments and moved one
net. ``signoff/pending`` is now empty, and ``make pending-check`` passes with
no router violation at either level.

Clock slew
----------

In r16 the worst clock pin was ``clkbuf_leaf_2_clk/A`` at the top. Its driver
``clkbuf_4_0__f_clk`` is a ``buf_4`` on a trunk that reaches two ``buf_16``
leaf buffers 560 um to the west and 540 um to the east, with an input slew of
0.236 ns of its own. The tree builder keeps every clock net within the
clock-path transition limit of 0.4 ns on placement estimates, and routed
trunks come out slower than those estimates:

.. list-table:: r16 top, slow corner
   :header-rows: 1

   * - Pin
     - Placement estimate (ns)
     - Extracted (ns)
   * - ``clkbuf_leaf_2_clk/A``
     - 0.334
     - 0.399
   * - ``clkbuf_leaf_3_clk/A``
     - 0.336
     - 0.391
   * - ``clkbuf_3_5__f_u_accumulator__0002_/A``
     - 0.261
     - 0.334

The gap is up to 30%, so the tree is now built to 0.28 ns (a clock-path
transition limit set before the tree in ``cts_prepare.tcl``; the clock-tree
hook reads the constraints again, which restores 0.4 ns for the repairs). We
judged it at the tree stage of the top first: with the same placement the
worst estimate over the tree's pins fell from 0.334 to 0.247 ns. Since the
aim binds every net of the tree, it holds when spare flops add sinks. The
leaf aim at the registers is unchanged (167 ps). The limit of ``make
clock-slew`` is now 0.38 ns, 0.02 ns under the specification's limit, so that
a later metal-only change has room. Run on r16's top with r16's SPEF, the
check at this limit fails, as it must::

    CLOCK SLEW FAIL cid_top func slow_1p08V_125C: 5830 clock pins, 2 over 0.38 ns, 0 without a slew, worst 0.399 ns at clkbuf_leaf_2_clk/A

Results
-------

.. list-table:: r16 (release 1.2) against r17
   :header-rows: 1

   * - Figure
     - Slice, r16
     - Slice, r17
     - Top, r16
     - Top, r17
   * - Router violations on the final database
     - 1 (the patch marker)
     - 0
     - 0
     - 0
   * - Trunk wires, off the rule, patches (``clock-trunks``)
     - 3,093, 0, patches
     - 2,802, 0, 0
     - 2,719, 0, patches
     - 2,468, 0, 1
   * - Worst clock pin, slow corner (ns)
     - 0.256 (``clkbuf_leaf_13_clk/A``)
     - 0.237 (``clkbuf_3_3__f__0489_/A``)
     - 0.399 (``clkbuf_leaf_2_clk/A``)
     - 0.256 (``sram_clock_psum3_u_sram12031/A``)
   * - Worst clock pin, fast corner (ns)
     - 0.126
     - 0.139
     - 0.196
     - 0.147
   * - Clock buffers from the tree builder
     - 853
     - 849
     - 664 and 90 (``clk``, ``pclk``)
     - 684 and 99
   * - Setup, sign-off (ns)
     - +0.705
     - +0.761
     - +0.346
     - +0.621
   * - Hold, sign-off (ns)
     - +0.103
     - +0.029
     - +0.106
     - +0.061
   * - Flat timing, setup and hold (ns)
     - --
     - --
     - +0.242, +0.103
     - +0.565, +0.030
   * - Workload power, typical (mW)
     - 20.24
     - 20.47
     - 8.69 own, 89.65 in all
     - 8.87 own, 90.74 in all
   * - Standard-cell area (um2)
     - 566,249
     - 566,877
     - 509,930
     - 504,494
   * - Top global route over the adjusted capacity
     - --
     - --
     - 69 edges, 92 tracks
     - 93 edges, 106 tracks

Sign-off timing passed all eight of its checks at each level
(``slack``, ``corners``, ``electrical``, ``clocks`` and the rest)::

    figures: period_ns=8 setup_slack_ns=0.76143 hold_slack_ns=0.029375 ...
    figures: period_ns=8 setup_slack_ns=0.62135 hold_slack_ns=0.061084 ...

Hold margin was given up in the slice. Its worst hold path ends at
``smp_bank1.u_sram/A_ADDR[3]`` at the fast corner (+0.029 ns), from a flop on
the bank-address gate's new subtree. The tree stage's SRAM step, which gives a
delay cell to any SRAM input under 0.2 ns of estimated hold slack, saw more
there, and hold repair put one buffer on the path. The flow's routed figure
for the slice was +0.032 ns and flat timing reads +0.030 ns. Setup improved at
both levels. The slice is at 62.2% utilization. Power rose by 0.23 mW a
slice and 0.18 mW at the top's own logic, against the goals of 31.6 and
149.9 mW (the block's figure adds four slices to the top's own, as in r16).
The top's global route ends over more edges than in r16, all with free
tracks, and the detailed route ends clean.

What failed on the way, and what was not checked
------------------------------------------------

* Widening every taper with its end extensions left the router's rule-spacing
  warning at 5 places at the top, all where a trunk drops to Metal4 beside the
  report queue's Metal4 strap, which the router had tapered to keep the
  rule's spacing. The old step held SRAM metal to the layer's spacing only;
  it is now held to the rule's, and such segments lose their end extensions.
* A ``make clock-slew`` run read the SPEF of the previous sign-off against a
  layout that the flow had rebuilt since. The timer warned that 1,870 nets had
  no parasitics and many loads were not joined to their drivers, and the check
  still passed, with a false worst pin of 0.355 ns. The check does not hold
  the SPEF to the layout that it times. The figures above are from a SPEF and
  layout of the same build.
* Of the sign-off, only timing, routing and power ran at each level (with
  ``--only``), and all passed. DRC, LVS, antennas, IR drop, the bench,
  equivalence and the rest were not run on these layouts. The sign-off's
  routing check holds trunk wires to the layer's spacing, not the rule's, so
  the rule's spacing rests on the flow's own count and the router's check.
* The spare cells of release 1.3 are not in this layout. The slew aim and the
  rule rounds do not depend on the sinks, but the margins above are this
  placement's.
