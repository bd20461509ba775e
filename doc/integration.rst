Integration notes
=================

The detector is delivered as one hardened block, ``cid_top``, with its four
``cid_slice`` partitions inside. This page is for the chip integrator: what
the block needs from the chip, what it gives, and what is not ready yet.

Hand-off views
--------------

``make views`` writes every view of both levels from the finished layouts of
one build, into ``build/views/cid_slice/`` and ``build/views/cid_top/``. The
slice's views are the ones that the top was built with, so the two levels
always agree. Nothing under ``build/`` is committed, and ``make final views``
rebuilds everything from a checkout (pass ``BUILD=`` for another folder).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the finished layout, merged with the kit's cells, the SRAMs and, at
       the top, the slices
   * - ``LEVEL.lef``
     - abstract: pins, obstructions on every layer in use, the supply pins,
       and the antenna areas of each signal pin
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing view of each corner, each written in a router session of its own
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of each corner, the same that its timing view was written from
   * - ``LEVEL.v``
     - final netlist, without fill cells
   * - ``LEVEL_physical.v``
     - final netlist with every cell (fill, antenna diodes, tie cells) and the
       supply connections, for the chip's LVS (the platform places no tap
       cells on this kit)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``grade.tcl``
     - the constraints by mode and the grade script, as in ``constraints/``

``build/views/manifest.txt`` has one line for each file: its path, level,
view, corner or mode, SHA-256 and the commit that it was built from
(``git rev-parse HEAD``, with ``-dirty`` when ``git status`` shows changes).

The port budgets in the SDC files use ``at_mean_arrival`` from the sign-off's
``sdc.tcl``, which the chip's timing set-up must source as well.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Capacitance
     - Derates in setup and hold arcs (early / late)
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 of nominal
     - 0.95 / 1.1025
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
     - 0.95 / 1.05
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 of nominal
     - 0.95 / 1.05

Note that the kit characterizes its SRAMs' fast corner at -55 C and its cells
at -40 C. The top's views read the slices by their own views of the same
corner.

Every timing view is written under the level's ``func`` constraints, with the
clock propagated through the built tree and ideal at the port: no driving
cell, a transition of 0 and no source latency. ``scan_en`` and ``test_mode``
are held at 0 there, so they have no arcs, and there is no view of the
``shift`` mode. The arcs hold no clock uncertainty, and the SDC's port
delays and loads are not in them. Setup and hold arcs include the grade's
derates of the corner, because a level that reads the view derates no check
arc. Clock-to-output arcs are written without derates, because that level
derates cell arcs itself. Input arcs are tables over the clock and the data
transition at the pin. Output arcs are tables over the clock transition and
the total load on the block's driver, and the early values stand in the
groups with an ``sdf_cond``. The router leaves path exceptions with
``-through`` or ``-to`` out of a view. At the top that affects only the
``clk`` to ``pclk`` crossings, which no port path takes.

Parasitics
~~~~~~~~~~

The kit has one calibrated set of extraction rules, and it is nominal (the
platform's ``rcx_patterns.rules`` is the kit's ``IHP_rcx_patterns.rules``).
The kit also has minimum, nominal and maximum sets made with open tools. On
the routed slice those give about 2.5 times the capacitance of the calibrated
set (466 pF against 190 pF in all), so we don't extract with them. Their
spread about their own nominal set (0.880 and 1.116 of its total capacitance)
is what we apply to the calibrated set, rounded to 0.88 at the fast corner
and 1.12 at the slow one, the same factors as in the sign-off's timing. The
factor stands in the SPEF header (``*C_UNIT 1.12 PF``), so every capacitance
in the file is scaled, couplings included. Resistance stays nominal, although
the same sets also spread it by about 9%.

Vias get the technology LEF's resistance (20 ohm on ``Via1`` to ``Via4``,
4 ohm on ``TopVia1`` and 2.2 ohm on ``TopVia2``), because the flow's
``set_layer_rc`` leaves a tenth of that in the database.

Antenna areas
~~~~~~~~~~~~~

The router's abstract states a gate area for each input and a diffusion area
for each output. Before the abstract is used, the antenna step recomputes
both from the kit's LEF files: the gate areas of all cell inputs on the pin's
net, and the diffusion areas of its driver and of any antenna diode on it.
It fails where the two differ by more than 1% or where a cell pin has no
area in the LEF, and it adds a value that the abstract leaves out. The top's
nets into a slice count that slice's own gate areas. The partial metal areas
and ratios in the abstract are the router's and are not checked.

Checks
~~~~~~

``make views-check`` first holds the folder to the manifest: every file named,
present, not empty and with its checksum. It then runs one router session for
each level and corner, with that corner's libraries, the level's final
database, the view's SPEF and the constraints as the view was written, less
the uncertainty. For every data input it takes the worst setup and hold
margin for a rising and a falling input from ``report_checks`` from that
port. For every output it takes the latest and the earliest clock-to-output,
with derates off, at the load that the block's driver sees. Each is compared
with the view's table at the same transitions and load, interpolated linearly
as a timer would. An arc passes within 5 ps plus 1% of the routed value. The
check fails on any miss, on a port that has a routed path and no arc or the
reverse, and on any Liberty statement or report line that it can't parse.

``make views-check-damaged`` runs the same check on a copy of the slice's
slow view with the rising setup table of ``bin_valid`` moved 50 ps later. It
passes only when the check fails on that arc alone.

The check does not cover the clock tree, pulse width and period arcs, pin
capacitances and limits, table points away from the writing conditions, the
``shift`` mode, the resets (bounded by a maximum delay that a view can't
hold), or the extraction itself, since both sides read the same SPEF. The
LEF and GDS of the slice are judged by the top's sign-off, and the netlists
and the top's LEF and GDS are not checked here.

An input pin with a long net behind it is the weak spot of a view. The view
knows only the transition at the pin, while the delay through such a net also
depends on the driver, and the transition falls between widely spaced table
points. The top's APB inputs carry 0.2 to 0.3 pF each, with transitions
around 0.45 ns from the ``sg13g2_buf_4`` of the SDC. In one of the builds
checked, two to four hold arcs of these pins at each corner came out 5 to
14 ps from the routed timing and failed the check, and in the next build all
of them passed. The chip should keep at least 15 ps of hold margin on these
pins.

Clocks and resets
-----------------

``clk`` (125 MHz) and ``pclk`` (40 MHz) are unrelated, and every path between
them goes through the block's own request and acknowledge synchronizers.
Both resets are asserted asynchronously and released through the block's
synchronizers, so the chip need not align them with a clock. Each must stay
low for at least 8 ``clk`` and 4 ``pclk`` cycles (100 ns at the nominal
clocks). Either can be given alone; the block then brings itself back on the
settings that its APB registers hold (interface page, section Clocks and
resets).

In scan shift both clock ports carry the tester's 25 MHz clock in phase, and
``test_mode`` must be 1, which holds every internal reset released.

Port timing
-----------

The port budgets are the specification's, counted from the mean clock
arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside budget
   * - sample bus and ``smp_ready``
     - west
     - 5.2 ns of 8 ns
   * - report stream
     - north
     - 3.6 ns
   * - ``irq``
     - north
     - 3.2 ns
   * - APB
     - north
     - 10 ns of 25 ns
   * - scan, in ``shift``
     - east
     - 16 ns of 40 ns

Every input is timed as driven by ``sg13g2_buf_4`` and every output into
20 fF. The sample bus has only about 2.5 ns inside the block, so the
channelizer's registers should sit near the west edge. ``smp_ready`` takes
the port's valid, first and last flags into its flop through two gates.

Scan
----

``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: 0 to 2 on ``clk``
and 3 on ``pclk`` at the top, and 4 to 19 in the slices (four each, slice 0
first). No chain mixes the two clocks, so the tester may shift each clock's
chains with that clock alone. ``scan_en`` drives every scan flop's enable and
the test enable of every clock gate through its own buffer tree.

Power
-----

The top's supply pins are its TopMetal2 straps (``VDD`` and ``VSS``, 4 um
wide at a 60 um pitch). The chip grid connects to them from above. The
specification's 3% static drop is shared as 1.5% inside the slices and 1.5%
at the top, so the chip must deliver the supply at the TopMetal2 straps
within its own budget. The drop has not been analysed yet (floorplan page).

Memories
--------

All 21 SRAMs are the kit's single-port macros with their BIST ports tied off
and ``A_DLY`` tied to 1. The block contains no memory BIST, so memory test
relies on the chip's own scheme reaching the macros through functional
access, or on a later revision that brings the BIST ports out.
