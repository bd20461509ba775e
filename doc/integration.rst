Integration notes
=================

The detector is delivered as one hardened block, ``cid_top``, with its four
``cid_slice`` partitions inside.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
   * - ``cid_top``
     - 3051.84 x 2347.38 um (1.3:1)
     - 7.164 mm2
   * - ``cid_slice``, four inside the top
     - 1419.36 x 887.04 um (1.6:1)
     - 1.259 mm2
   * - ``cid_top`` of the 8-lane derivative
     - 2868.48 x 2206.26 um (1.3:1)
     - 6.329 mm2
   * - ``cid_slice`` of the 8-lane derivative
     - 1280.16 x 800.10 um (1.6:1)
     - 1.024 mm2

One chip takes one part. The derivative has the same ports, pins, edges,
layers, supply straps, clocks, modes and port budgets as the 23-lane part,
and a die 183 um narrower and 141 um lower. Its views are built in
``build/l8/`` (``make views PART=l8``), and their manifest gives the release
as ``2.0_l8``. The two parts' slices share the module name ``cid_slice``, so
the slice views of one part must never be mixed with the other's top
(``make lanes-check``).

.. list-table:: Pins of ``cid_top``
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west, at mid-height
     - ``rst_n`` and the sample bus ``smp_*``, four tracks apart
     - Metal3
   * - west, just below them
     - ``clk``, at twice the layer's width and four slots clear
     - Metal5
   * - north, over the channel between the north slices
     - the report stream ``rpt_*`` and ``irq``, one track apart
     - Metal2 and Metal4
   * - north, over the west margin
     - ``presetn`` and the APB ``p*``, one track apart, and ``pclk`` at twice
       the layer's width beside them
     - Metal2 and Metal4
   * - east, at mid-height
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - Metal3

Each input pin but ``clk`` and ``pclk`` drives one ``sg13g2_buf_2`` of the
block's own, fixed within 25 um of the pin, so the chip's driver sees that
buffer's input and a short wire (floorplan page, section Input pin buffers).
The north pins' buffers stand in two small pockets of rows above the north
slices. Outputs are driven from inside the block, some over long wires: the
report and APB outputs run about 950 um from the spine to the north edge.

The supply pins are the top's TopMetal2 straps, ``VDD`` and ``VSS``, 4 um
wide at a 60 um pitch, running east to west over the whole die. The block
uses no layer above Metal5 for signals.

Clocks and resets
-----------------

``clk`` (140 MHz, 7.14 ns, in release 2.0; 125 MHz in releases 1.0 to 1.3) and ``pclk`` (40 MHz) are unrelated, and every path between
them goes through the block's own request and acknowledge synchronizers.
Both resets are asserted asynchronously and released through the block's
synchronizers, so the chip need not align them with a clock. Each must stay
low for at least 8 ``clk`` and 4 ``pclk`` cycles (100 ns at the nominal
clocks). Either can be given alone. ``rst_n`` alone clears the core and keeps
the APB registers, which are then sent to the core again before
``smp_ready`` rises; ``presetn`` alone returns the APB registers to their
reset values, sends those to the core and restarts every carrier's
integration, while bursts and reports in flight go on (interface page,
section Clocks and resets).

The chip's clock tree must allow for the block's own insertion delay, which
the top's timing views give as clock-tree paths (tables over the transition
at the port). In run r24 (release 2.0) the sign-off gives the mean clock
arrival at the registers, from the port: ``clk`` 2.566 ns at the slow corner,
1.579 ns at the typical and 1.055 ns at the fast corner (1.375, 0.845 and
0.561 ns inside a slice, from its own port), and ``pclk`` 2.333, 1.439 and
0.984 ns. The spread around those means is in the timing views' clock-tree
paths. The port budgets count from the mean arrival at the port registers,
so the chip need not balance its tree to the block's ports beyond that.

In scan shift both clock ports carry the tester's 25 MHz clock in phase, and
``test_mode`` must be 1, which holds every internal reset released.

Port timing
-----------

The port budgets are the specification's, counted from the mean clock
arrival at the block's port registers. The timing constraints page, section
Top port budgets, lists them by interface and mode, with the driver and the
load that every port is timed with. They keep their values in ns at the
140 MHz grade, so at 7.14 ns the channelizer must deliver the sample bus, and
take ``smp_ready``, within 5.2 ns of the block's mean clock arrival (1.70 ns
are left inside, against 2.56 ns at 8 ns), and the report sink has 3.6 ns
for ``rpt_valid``, ``rpt_data`` and ``rpt_ready`` and 3.2 ns for ``irq``;
the minimum delay at every port is 0. The channelizer's registers should sit
near the west edge. Inside the block every sample-bus pin goes through its
input buffer straight to a flop (with one hold delay cell on most), and
``smp_ready`` comes from flops through a few gates (specification, section
The 140 MHz grade). The handshake is cycle for cycle that of release 1.3.

Burst content
-------------

Every slice demodulates the QPSK host of a burst before it correlates the
residual, and one set of slice settings serves all eight carriers. The
channelizer must therefore deliver the bursts of every carrier within one
set of ranges: a common timing phase, host amplitude, Es/N0, carrier
frequency offset and position of the unique word. The interface
specification, section Sample bus, gives these ranges and the share of
bursts that lock within them. A burst that does not lock is marked bad and
adds nothing to its carrier's sums.

Power
-----

The specification's 3% static drop is shared between the slices and the top
(floorplan page, section Power grid). The top assumes that the chip's supply
reaches it at both ends of every TopMetal2 strap, on the die's west and east
edges (78 feed points a rail), and the slices are fed where the top's
TopMetal2 straps cross their TopMetal1 pins. The sign-off computes each
level's drop from exactly those points (``signoff/cid_top.feed.toml`` and
``signoff/cid_slice.feed.toml``,
which ``make feed-points`` writes from the routed top and ``make feed-check``
holds to it). A chip grid that feeds the straps only at one edge, or from
above at fewer points, must keep its own share within what is left of the 3%.

Since release 1.2 nearly every register group sits behind a clock gate
(specification, section Clock gating), so the block's power follows its
load. On the workload run at the typical corner, at the 140 MHz grade,
release 2.0 draws 104.18 mW in all, 23.43 mW in each slice (run r24), with
the drop at 0.146% at the top and 0.042% in a slice. At 125 MHz release 1.3
drew 93.30 and 20.96 mW (run r19), release 1.2 89.65 and 20.24 mW and
release 1.1 176.3 and 37.17 mW. The rise at 140 MHz is the clock's ratio
of 1.12 in every group, the SRAMs included. The workload feeds bursts at
about 71% of the stated throughput. At full throughput the lanes' gates are
open in at least 95% of cycles (68% on the workload) and the demodulator's
in about 8% (6%), and the sample and replica SRAMs are read in 1.4 times as
many cycles. Scaling the busy units' power of run r16 by those shares and by
the clock's ratio gives about 29 mW a slice and 129 mW in all at full
throughput and 140 MHz, an estimate that no run has measured. A chip's grid
and IR budget should use that full-rate figure. Every clock edge of an idle
period is saved, so the current steps by several milliamperes when bursts
start after a gap; the block's own decap fill is what the layout gives, and
a chip grid should not assume more.

``make current-density`` holds every piece of both grids to the technology
LEF's average current density limit, at the currents of that drop analysis:
a wire by the narrowest supply wire that the level draws on its layer, a via
by the smallest via array on its pair of layers, so that each piece is judged
at its worst. In run r24 the worst pieces are at 71.6% of the limit at the
top and 35.3% in a slice (run r23: 45.9% and 35.3%; run r19 at 125 MHz:
40.9% and 26.1%). The top's worst is the via stack under the first VDD strap
at the spine's west end, which feeds ``clk``'s root buffer and two large leaf
buffers. The
figures rest on the workload's power at the typical corner; a chip that runs
the block harder, or judges current at a hotter corner, should scale them.

Scan
----

``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: 0 to 2 on ``clk``
and 3 on ``pclk`` at the top, and 4 to 19 in the slices (four each, slice 0
first). No chain mixes the two clocks, so the tester may shift each clock's
chains with that clock alone. ``scan_en`` drives every scan flop's enable and
the test enable of every clock gate through its own buffer tree, so every
gate is open in shift and every register is on a chain, the gated ones
included. In capture the gates follow their functional enables (62 gates in
a slice and 19 at the top since release 1.2), which ATPG must model.

Memories
--------

All 21 SRAMs are the kit's single-port macros with their BIST ports tied off
and ``A_DLY`` tied to 1. Each SRAM's clock pin is driven from a branch of
its own that leads its read flops by 0.71 to 1.22 ns at the slow corner (run r24),
inside a window that the clock stage derives from the read and the SRAM's
input setup (specification, section The 140 MHz grade, which gives each
SRAM's window and lead). A chip-level timing run of the views sees these
leads in the clock-tree paths of the views.

The block contains no memory BIST, so memory test
relies on the chip's own scheme reaching the macros through functional
access, or on a later revision that brings the BIST ports out.

Hand-off views
--------------

``make views`` writes the views of release 2.0 (both levels' finished
layouts, or the top after its ECO when ``ECO_PATCH`` gives a change)
from the finished layouts of one build, into ``build/views/cid_slice/`` and
``build/views/cid_top/``. The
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
view, corner or mode, SHA-256, the release that it belongs to (2.0 for both
levels) and the commit that it was built from (``git rev-parse HEAD``, with
``-dirty`` when ``git status`` shows changes other than the sign-off record
``runs/signoff.csv``). Releases 1.0 to 1.3 (commits ``d022c50``,
``a99b3bc``, ``aea69fd`` and ``f82a5e6``, the 125 MHz grade) each build their
own views from a checkout of their commit.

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
4 ohm on ``TopVia1`` and 2.2 ohm on ``TopVia2``), as in the sign-off's
extraction and in every timing step of the flow, because the platform's
``set_layer_rc`` gives a tenth of that.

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
points. In run r09 the top's APB inputs carried 0.2 to 0.3 pF each, down
950 um of wire from the north edge, and one slow setup arc (``pwdata[4]``)
came out 5.5 ps from the routed timing against 5.48 ps allowed. Since run r10
every input pin drives a buffer of its own within 25 um (section Outline and
pins).

Constraints and grade
---------------------

``constraints/`` holds the SDC of each level and mode (``func``, ``shift``) and
``grade.tcl``, which every SDC sources after its clocks, drivers and loads.
The grade sets the long-life derates, the data and clock transition limits,
the kit's fanout limit, and the clock-trunk rule that the layout gives the
tree (timing constraints page, section Grade). It reads the corner of the
session from ``SIGNOFF_ROLE`` and ``SIGNOFF_CORNER`` and takes the slow
corner's derates when they are not set. At the chip, the block's SDC files
state the environment that the block was closed against, which is the port
budgets with their driver and load (section Port timing). The chip's own
constraints must give the block at least that. The Liberty views carry the
derates of the corners table, so a chip that reads them derates no check
arc.

Clock trunks
------------

The specification asks for clock trunks above the leaf buffers on Metal4 and
Metal5 at twice the width and spacing. The layout gives every trunk net the
rule ``CID_CLOCK_TRUNK`` after the clock tree, holds those nets to Metal4 and
Metal5 in both routers, and after detailed routing writes the rule back into
the router's own wire where the router tapered it over a driver's pin, with
the router's check clean afterwards (run r17).
``make clock-trunks`` runs ``flow/report_clock_trunks.tcl`` on each finished
layout. The report lists every segment of every trunk with its net, layer,
width, length and place, and judges each trunk wire by the rule that the
verification page gives (section Own checks, Clock trunks). In
run r24 (release 2.0) the slice had 2,795 trunk wires and the top 2,598, and
no exception (run r19: 2,630 and 2,764). The top's clock root buffers stand
within 35 um of their pins, and each clock port net is on the rule from the
pin.
A clock gate counts as a load of the free tree, like a register, so a net
into gates is a leaf net; the tree below each gate has trunks of its own,
which get the rule.

ECO stage
---------

Between routing and finishing, make runs ``flow/scripts/eco.tcl`` on each
routed database. It times the layout on extracted wires at the slow and fast
corners, the slow corner on 1.12 times the extracted capacitance as at
sign-off (section Parasitics), and holds slews to 0.78 ns. Where setup, hold,
slew, load or fanout fails, it repairs on the routed database, allowing for
the same factor near its target: it sizes cells and adds buffers, routes only
the nets that changed and lays the fillers again. On nominal capacitance the
23-lane top of run r26 read +0.124 ns where the sign-off read -0.126 ns, on a
path of small drivers into long wires. Slew and load are counted, and repaired,
a second time with ``scan_en`` and ``test_mode`` free, since the functional
constraints hold them at 0 and leave their trees without transitions. It
changes no logic function, and the
equivalence check proves the finished netlists against the RTL. Where all is
met it copies the database unchanged, as in runs r10 and r12.

A second stage, ``flow/scripts/eco_shift.tcl``, then times the same database
in the shift constraints, with ``scan_en`` free and ``clk`` and ``pclk`` in
phase, and repairs hold there the same way. The functional constraints
cannot see the paths between the two clocks, and behind the clock gates the
trees no longer match leaf by leaf: in run r16 the top's shift hold was
-0.191 ns before this stage and +0.096 ns after it, and the slice needed
nothing. From release 2.0 the stage leaves the paths of the functional ports
alone, since their hold in shift equals their hold in functional use, which
the first stage has repaired: in a 4-thread build it had padded the paths of
``rpt_ready`` for hold and left the report register 0.58 ns short of setup.

Functional ECO
--------------

Release 1.1 changed the top after release 1.0 by a functional ECO on its
finished database (commit ``a99b3bc``, run r14), and release 1.2 folds that
change into the sources. The ECO stage stays in the tree for the next small
change: ``flow/eco.mk``, ``flow/eco_cones.py``, ``flow/eco_design.py``,
``flow/scripts/eco_change.tcl`` and the router hook it names. Make includes
``flow/eco.mk`` only when a change is given, so the main line builds no ECO.

A change goes through the stage in these steps:

#. Write the change as a patch (``patch -p1``) to the model, the cases, the
   testbench and last the RTL, with a new bench run that fails on the
   release's RTL. Note that the testbench and cases are locked, so a change
   to them needs a new lock first.
#. Write a sign-off configuration for the ECO'd top, as
   ``signoff/cid_top_eco.toml`` of commit ``a99b3bc`` is written: it
   includes the top's locked limits, points at the patched sources
   (``build/eco/src/design_eco.json``) and at ``build/eco/final``, and has a
   ``[frozen]`` table whose start is the release's finished top.
#. Run ``make eco eco-test equiv-eco eco-checks ECO_PATCH=... ECO_NEW_RUN=...``.
   The stage synthesizes the patched RTL with the release's script, finds the
   changed compare points by simulating the release's finished netlist
   against the new one on the same random register and port values, copies
   the changed cones into the release's finished database (reading nets of
   the start only where their cone has the same structure and is under the
   fanout limit), removes the logic that nothing reads, places the new cells
   on free sites with the start's cells locked, routes only the nets that
   changed, repairs antennas and finishes in ``build/eco/orfs``. The costs
   that the cones give (cells added and removed, nets rerouted) go into the
   configuration as goals.

This cone-copy stage places new cells and so changes every mask. It stays
for a change that the spare cells cannot take. A change that adds registers
also needs their scan stitching, which the stage does not do, and a register
behind a clock gate needs that gate's enable to cover its load condition
(specification, section Clock gating).

Spare cells
-----------

From release 1.3 each level holds spare groups of 15 cells (two
``sg13g2_sdfrbp_1``, two ``sg13g2_inv_1``, one ``sg13g2_buf_1``, three
``sg13g2_nand2_1`` and three ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_xor2_1`` and ``sg13g2_mux2_1``) with four
``sg13g2_tielo`` and one ``sg13g2_tiehi`` that tie their inputs. A group's
cells are named ``spare_NN_KIND_K`` and stand fixed in two rows. The slice
holds 26 groups and the top 30 in run r19 (specification, section Floorplan and spare
cells; floorplan page, section Spare cells, for the places). Spare flops are
on the scan chains with ``D`` tied low and ``RESET_B`` tied high, clocked from
the ungated ``clk``, or from ``pclk`` for one flop of each group beside the
APB registers.

Metal-only ECO
--------------

A change that fits the spare cells goes in through metal and via layers only,
on the base's finished top. Release 1.3's change (``STATUS`` [3] and ``ID``)
went in this way. The steps are:

#. Write the change as a patch (``patch -p1``) to the model, the cases, the
   testbench and last the RTL, with a new bench run that fails on the base's
   RTL, as for the cone-copy stage.
#. Write the change in spare cells (release 1.3's
   ``eco/status_drop_spares.tcl``, at commit ``f82a5e6``, is the example). Each cell gives a name, its spare kind, and for each input pin
   its source: the output of a register of the base (``q``, or ``nq`` for a
   register that resets to 1, which the kit's flops hold inverted), a net on
   a pin of the base, the value of an input port, or another cell of the
   change. A flop also names its clock. Reconnections then move pins of the
   base, usually a register's ``D``, onto cells of the change. The logic is
   written from the RTL change at the register inputs, and the equivalence
   check proves the ECO'd netlist against the patched RTL.
#. Give the change a sign-off configuration (``signoff/cid_top_eco.toml``,
   as at commit ``f82a5e6``) with its
   ``[frozen]`` table against the base's finished top, keeping ports, pins,
   pin order, outline, placement, clock tree and base layers, and goals of
   no cell added, removed, moved or resized and at most twice the nets that
   the mapping touches.
#. Run ``make eco eco-checks ECO_PATCH=... ECO_SPARES=... ECO_NEW_RUN=...``
   (``ECO_PATCH`` is empty by default, since release 2.0 carries release
   1.3's change in its sources; given one, ``make signoff`` runs the ECO'd
   top beside the base). The stage
   (``flow/scripts/eco_spares.tcl``) places each cell of the change by its
   sources, readers and neighbours, takes the free spare of that kind nearest
   to it, follows a port's value along the repeaters that repair put on its
   net to the piece nearest the cell, frees the spares from their ties,
   reconnects them, and with every cell locked routes only the nets that it
   touched. It adds no repair, since that would add or resize cells. The
   mask check then compares the base's and the ECO'd GDS layer by layer.

A spare flop is already on a chain, so a change that uses one keeps scan.
Its data and reset come from the change, and its clock stays the ungated one.

Not covered
-----------

* Memory test: the SRAMs' BIST ports are tied off (section Memories).
* Current density in signal wires is not judged (in the supply grids it is,
  section Power).
* The kit's stricter antenna deck, which counts no diode that only a higher
  metal joins, ran once by hand on the merged top GDS of run r12 and found
  nothing; it is not part of ``make signoff`` and has not been seen to fail.
  The sign-off's antenna check and the router's own, with a 15% margin, are
  clean.
* The physical netlist was not run through LVS at chip level, and the views
  have no ``shift`` mode (section Hand-off views).
* The demodulator's phase estimate under a carrier offset is not measured,
  only its lock rate (demodulator specification, section Acquisition).

Open items
----------

The top's global route is left over its adjusted capacity. In run r12 the
first global route ends 18 gcell edges (19 tracks) over, and 20 edges
(25 tracks) after the repairs' incremental re-routes, all within the physical
tracks. The detailed route starts from 260 violations and reaches 0 in its
sixth pass, and the sign-off and the hand-off views are of that finished
layout, with whatever detours the router took. Zero overflow was an aim of
the closure, not a target of the specification, and release 1.0 is signed
off with this item open.

Eleven of the 18 edges lie on the west edge of the report-queue SRAM, which
the west psum pair's words cross on Metal5 to reach the one adder east of the
queue. The rest are single tracks in the derotator, the collector, the mouth
of the east gap and under the APB pins. Wider accumulator gaps and the APB
pins moved off the channel (run r03), other placement and queue positions
(r11) and one accumulator a psum pair as an RTL trial (r13) did no better
(floorplan page, section Open items). The die is at its area goal, so the
spine cannot grow.
