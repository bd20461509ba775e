Floorplan
=========

The detector is laid out as four copies of one hardened slice, placed as two
mirrored pairs above and below a horizontal spine that holds the top's own
logic and SRAMs. A burst enters at the west end of the spine, the dispatcher
sends it to a slice, and the lane sums come back to the centre of the spine,
where all four slices have their pins. The report stream leaves through the
40 um channel between the two north slices, and the APB comes in over the
west margin. Everything below was derived from the data flow and from the
first synthesis of the RTL, and is checked on every placement and on the
finished layouts by ``flow/check_floorplan.tcl``.

.. figure:: ../runs/figures/r01_cid_top_place.png
   :width: 90%

   The top after placement in run r01, with the slices as abstracts. The APB
   pins and the accumulator gaps are as they were before run r03. The supply
   grid is left out of the picture.

Slice
-----

Outline
~~~~~~~

The slice is sized from its placed standard-cell area at 62% utilization,
counted as standard-cell area over the core area less the SRAMs. The figures
come from run r01 (the trial placement in runs/), at 23 lanes. Placement
grows the synthesized area by about 26% (scan flops, reset ties, repair
buffers), a factor that we measured on the first placement at 32 lanes in
run r00 (516,640 to 655,169 um2).

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
     - Note
   * - synthesized cells
     - 448,101
     - 26,989 cells, 4,858 of them registers
   * - after the scan swap and placement repair
     - 564,451
     - scan flops, reset ties and repair buffers
   * - core less SRAMs at 62%
     - 910,400
     -
   * - four 512x32 SRAMs
     - 318,880
     - 416.64 x 191.34 um each
   * - core
     - 1,229,300
     -

A 1.6:1 die of 1419.36 x 887.04 um with a 4.8 um core margin gives
1,230,974 um2 of core and 61.9% utilization. The width is a whole number of
Metal2 tracks (0.48 um) and the height of Metal1 tracks (0.42 um), so the
mirrored copies at the top still have their pins on the track grid. The slice
is 1.26 mm2, a little above the architecture's 1.2 mm2 and below the 1.3 to
1.4 mm2 that the design review expected at 32 lanes. The outline followed
the synthesized area until RTL freeze at run r02, and it has been locked
since.

Macros
~~~~~~

The four SRAMs form an unrotated 2 by 2 block in the north-west corner, away
from the spine-facing (south) edge. Each bank pair (``smp_bank0`` with
``rep_bank0``, and the same for bank 1) is read at one address during a pass,
so a pair shares a column. The sample bank sits on top in R0 with its pins
facing down, the replica bank below it in MX with its pins facing up, and the
two read words meet in the 92 um gap between them. That gap holds the read
flops, the bank multiplexers after them and the residual subtraction. The two
columns are 40.32 um apart.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``smp_bank0/u_sram``
     - R0
     - 5.22, 687.96
   * - ``smp_bank1/u_sram``
     - R0
     - 462.18, 687.96
   * - ``rep_bank0/u_sram``
     - MX
     - 5.22, 404.46
   * - ``rep_bank1/u_sram``
     - MX
     - 462.18, 404.46

The floorplan script finds each SRAM by its master name and instance name, so
nothing depends on the order of the netlist. Each SRAM has a placement
keep-out of 2 um on its pin edge (one row more where that row's n-well would
face the pins from less than a row away, for the kit's rule NW.b1) and 10 um
on the other three, and the channel
between the columns is blocked over both rows, because it carries only supply
straps and through wires. The macro placer adds no halo of its own, since a
40 um halo would have filled the read gap. The 40 um spacing between SRAMs is
held by the check instead.

The SRAM's clock to data is 7.2 ns of the 8 ns period at the slow corner with
the end-of-life derate, so every flop that ``A_DOUT`` drives is put in a
region 30 um deep along its SRAM's pin edge before global placement. The
demodulator settles beneath the SRAM block along the south edge, and the lanes
fill the east half up to the pins.

Pins
~~~~

All 133 signal pins are on the south edge, starting 10 um from the south-east
corner, which is the inner corner next to the die centre once the slice is
placed. Pins come in pairs, one on Metal2 and one on Metal4 at the same x,
with pairs 0.96 um apart. Going west from the corner the order is ``lsum_``,
``cfg_``, ``run_``, ``stat_``, ``bin_``, then ``clk``, then reset and scan.
``clk`` is a single Metal4 pin at twice the layer's width with four free
slots on either side, because between close pins the router had left the
trunk narrow along the edge. The group is about 73 um long. The supply pins
are the TopMetal1 straps.

Top
---

Die
~~~

The die follows from the slices and the spine. Across, it holds two slice
widths and the channel between them. Up, it holds two slice heights, the spine
and the margins.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Reason
   * - channel between the slices of a pair
     - 39.84
     - 83 tracks, at most 40 um
   * - spine
     - 513.24
     - two 191.34 um SRAMs, a 115 um accumulator gap, 6 to 9 um to each slice
   * - north strip
     - 39.90
     - room for north ports along the slices, which the pins no longer need
   * - south margin
     - 20.16
     -
   * - die height
     - 2347.38
     - 39.90 + 2 x 887.04 + 513.24 + 20.16
   * - die width
     - 3051.84
     - 1.3 times the height
   * - west and east margins
     - 86.4 and 86.7
     - what the 1.3:1 ratio leaves beside the slices

The die is 7.16 mm2, against the architecture's estimate of 6.3 mm2. The ratio, not the logic, sets the side margins, and the
spine height is set by the two stacked 512x64 SRAMs. A smaller die would need
a lower spine, which those SRAMs do not allow.

Slices and spine
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_slice0`` (north-west)
     - R0
     - 86.40, 1420.44
   * - ``u_slice1`` (north-east)
     - MY
     - 1545.60, 1420.44
   * - ``u_slice2`` (south-west)
     - MX
     - 86.40, 20.16
   * - ``u_slice3`` (south-east)
     - R180
     - 1545.60, 20.16
   * - ``psum0/u_sram``
     - R0
     - 391.62, 1220.94
   * - ``psum1/u_sram``
     - MX
     - 391.62, 914.76
   * - ``psum2/u_sram``
     - R0
     - 1876.26, 1220.94
   * - ``psum3/u_sram``
     - MX
     - 1876.26, 914.76
   * - ``rpt_queue/u_sram``
     - MX
     - 1318.02, 1103.76

Each psum pair is stacked with the pin edges facing each other across the
115 um gap that holds its accumulator. A pair takes the spine's height but
for 6 to 9 um at the slice edges, where only wires pass, because every read
and write bit of the pair runs along the gap (one adder serves all four SRAMs).
The centre block spans 350 um either side of the die centre, which keeps the
psum SRAMs clear of the slices' pins at the inner corners. The report queue
SRAM sits in the middle of the centre block at the level of the gaps, with its
pins facing north, toward the channel through which the reports leave.
Everything that passes between the upper and lower halves of the centre block
goes round it, through the 140 um left between it and each pair. West of the
psum pairs are the ingress, the dispatcher, the settings path and the APB
registers, and east of them the power unit. Standard cells are kept out of
everything but the spine, with 5 um of keep-out along the slice edges, and
but two pockets in the strip above the north slices, from 5 um above them to
the core's edge: the west margin's end (80 um wide) under the APB pins and
the channel's mouth (40 um wide) under the report pins. A soft blockage keeps
global placement out of the pockets; they hold the input pins' own buffers
(section Input pin buffers). The rows and Metal1 rails run there as
everywhere outside the macros. The
same keep-outs as in the slice surround every SRAM, and the read flops of each
SRAM are held at its pin edge in the same way.

The gaps hold only what the pair needs (``place.tcl``). Besides the read flops,
each read region takes the gates that merge the two read bits of a pair
(``a22oi``, one for each bit) and the tie cells of its SRAM and flops, so that
one wire a bit leaves the gap. A soft blockage covers the middle of each gap
between the two read regions: global placement keeps other logic out, while
repair and legalization can still put tie cells and delay cells next to the
SRAM pins. Over an SRAM the supply bars take 714 um of its 784 um width on
Metal4, so a wire that crosses a pair on Metal5 can change layer only at the
pair's ends.
Another soft blockage, 60 um wide beside the inner end of each pair and
reaching 40 um past the gap into each SRAM's height, keeps the centre block's
cells away from where those wires come down.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - west
     - ``rst_n``, ``smp_*``
     - Metal3, 1.68 um apart, at the die's centre line
   * - west
     - ``clk``
     - Metal5 at twice the layer's width, five pitches (8.4 um) below that group
   * - north
     - ``rpt_*``, ``irq``
     - Metal2 and Metal4 pairs, one track (0.48 um) apart, over the channel mouth
   * - north
     - ``presetn``, APB
     - Metal2 and Metal4 pairs, one track apart, over the west margin
   * - north
     - ``pclk``
     - Metal4 at twice the layer's width, ten tracks (4.8 um) west of the APB group
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal3, 1.68 um apart, at the die's centre line

From release 2.0 the sample bus has 1.70 ns inside the block (constraints
page, section Top port budgets), so every flop that a sample-bus input buffer
drives, and every flop behind ``smp_ready``, is held in a band 60 um deep
along the west edge, from 40 um below the bus's pins to 40 um above them
(``place.tcl``). The pin then sees its own input buffer, a short wire and
the flop, and where hold at the fast corner needs it one two-stage delay
cell, whose nets repair may not touch (``cts.tcl``).

The 35 pins of the report stream and ``irq`` take 18 track positions in the
mouth of the channel. The 89 APB pins take 45 positions, 22 um, at the middle
of the west margin, above the APB registers and the settings sender in the
west of the spine. At the channel mouth their wires ran along the accumulator
gap to those registers. The supply pins of the top are its TopMetal2 straps.

Channel
~~~~~~~

Global routing cuts the capacity of Metal2 by 65%, of Metal3 by 50% and of
Metal4 and Metal5 by 15%, which leaves room for pin access among the cells.
With these cuts the channel has 29 Metal2 and 70 Metal4 tracks for its
vertical wires. Up to run r02 all 125 north ports came down the channel and
needed about 110 of them, so the cuts covered only the spine, as a region.
The router, however, leaves only 2 to 6 tracks on the gcell
edges along the border of such a region (a region with no cut at all showed
the same), and in r02 that border lay across the channel mouth, where 25
wires met 2 tracks. Since r03 the channel carries only the report stream and
``irq``, and the top keeps the cuts over the whole die, as the slice does.

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - Run
     - Capacity cuts
     - Nets across the channel (Metal2, Metal4)
     - Channel capacity (Metal2, Metal4)
     - Over-capacity edges in the channel
     - Over-capacity edges on the die
   * - r00 (32 lanes)
     - over the whole die
     - 59, 61
     - 29, 70
     - 779 (6,082 tracks)
     - 2,959 (14,059 tracks)
   * - r00 (32 lanes)
     - over the spine only
     - 60, 60
     - 83, 83
     - 4 (4 tracks)
     - 2,158 (7,972 tracks)
   * - r01 (23 lanes)
     - over the spine only
     - 55, 65
     - 83, 83
     - 0
     - 837 (1,571 tracks)
   * - r03, APB over the west margin
     - over the whole die
     - 13, 22
     - 29, 70
     - 0
     - 17 (20 tracks)

The r00 routes were made on one placement. Of the edges that remained there,
1,833 were horizontal ones in the accumulator gaps, at most 20 tracks over.
The gap carries both SRAMs' 64-bit read and write words along its 784 um
length, and timing-driven placement pulls the accumulator toward the centre
block. In r01 the over-capacity edges fell to 837, all within the physical
tracks (the router reports free tracks on every one of them). Run r03 widened
the gap to 115 um within the spine and cleared it of the other units' wires
(section Clock tree and routing).

Input pin buffers
-----------------

Before global placement, ``port_buffers.tcl`` (from ``place.tcl``) gives
every input pin but a clock's an ``sg13g2_buf_2`` of its own. It sets each on
the free site nearest to its pin, the middle of each edge's group of pins
first, and fixes it there; the buffer and the net from the pin are
untouchable by repair, and the flow's own port buffering and buffer removal
pass them by. A timing view then sees one gate behind each input pin. In run
r09 the buffers that the flow's port buffering and repair had left stood up to
1,000 um from their pins: the top's APB inputs ran 950 um from the north edge
down to the spine, and one arc of the top's slow view missed its routed
timing by 5.5 ps. A first attempt in run r10 inserted the buffers after the
clock tree and let the legalizer place them; in the slice, where 77 inputs
share about 40 um of edge, 60 of them then lay more than 25 um from their
pins. Placed before the cells, the farthest stands 22.6 um from its pin in
the slice and 24.4 um at the top (trial on that run's placed databases).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - Metal1
     - rails on every row, 0.44 um
     - rails on every row outside the slices, 0.44 um
   * - Metal5
     - straps 2 um wide at a 20 um pitch across each SRAM
     - the same across the psum and report SRAMs
   * - TopMetal1
     - straps 3.2 um wide at a 60 um pitch, the slice's supply pins
     - straps 3.2 um at a 60 um pitch, cut around the slices
   * - TopMetal2
     -
     - straps 4 um wide at a 60 um pitch over the whole die, the top's supply pins

The rails join TopMetal1 through via stacks. An SRAM brings ``VDD!``,
``VDDARRAY!`` and ``VSS!`` up as vertical Metal4 bars, which the cell grid
never reaches, so Metal5 straps cross them. At a 20 um pitch every bar is
crossed at least twice, including the short ``VDD!`` bars (38.8 um) at the
pin edge. The top's TopMetal2 straps cross the slices' TopMetal1 pins and
join them through a macro grid that has only the connection between the two
layers. ``check_power_grid`` finds every shape of ``VDD`` and ``VSS``
connected at both levels.

The 3% static drop is shared as 1.5% in the slice and 1.5% at the top. The
estimate below was made before layout, with 60 mW for a slice and 40 mW for
the top's own logic at 1.2 V. The sign-off's power run in r02 found 37.2 mW
for a slice and 175.8 mW for the whole block on the workload at the typical
corner, so the estimate errs on the safe side.

.. list-table:: Estimated static drop
   :header-rows: 1

   * - Path
     - Estimate
     - Share
   * - slice Metal1 rail, 60 um between straps
     - 0.04 mV
     - 1.5% in the slice
   * - slice via stack, Metal1 to TopMetal1
     - 0.14 mV
     - 1.5% in the slice
   * - top TopMetal2 strap across the die, fed at both ends
     - 8.1 mV (0.7%)
     - 1.5% at the top

For the via stack we take one cut a level, 8.4 Ohm from the kit's via
values, carrying the current of 60 um of rail. For the strap, the die draws
about 230 mA spread over 39 VDD straps, and one strap of 3052 um at
3.6 mOhm/um fed at both ends drops I R / 8 = 5.9 mA x 11.0 Ohm / 8. The
slice's share is almost unused because
its straps are fed along their whole length from above, so a wider strap
pitch would serve the slice. It is kept at 60 um to match the top's straps.

Scan
----

Every flop is replaced by its scan twin right after the floorplan, before
the grid (``scan_swap.tcl``). Flops with Q and QN get ``sg13g2_sdfrbp``, and
flops with Q alone get ``sg13g2_sdfrbpq``, which is 5.4 um2 smaller. After a
first global placement the chains are
stitched by location (``scan_stitch.tcl``). At the top the regions and
blockages of ``place.tcl`` are set up before that placement, so the chain
order follows the arrangement of the final one. The flops of each clock are
put in a serpentine order over bands of ten rows and cut into that clock's
chains.
A synchronizer's first stage is always followed by its own second stage, so
no chain ends on it and no first stage gets a second load. Placement repair
builds the buffer tree of ``scan_en``, which the repair hook holds to eight
loads a net.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
   * - slice
     - 0 to 3
     - ``clk``
     - 1,214, 1,215, 1,214, 1,215
   * - top
     - 0 to 2
     - ``clk``
     - 1,232, 1,232, 1,232
   * - top
     - 3
     - ``pclk``
     - 536

These are the chains of the RTL at freeze (runs r01 and r02). The
demodulator change of run r07 added 76 registers to the slice, which its four
chains share. Top chains 4 to 19 are the slices' own, wired through the slice
ports. Each
stitch writes ``scan_chains.txt`` beside the placed design, with one line a
flop, for the scan shift simulation.

Spare cells
-----------

From release 1.3 both levels hold spare groups (specification, section
Floorplan and spare cells). ``spares.tcl`` runs after the first global
placement, ahead of the scan stitch, so that the spare flops join the chains
by location.

The count comes from the share that the specification asks for. A group has
15 cells besides its ties, so 1 to 2% of the slice's 30,800 finished cells is
21 to 41 groups, and of the top's 29,100 it is 20 to 38. The groups are
placed until every cell lies within the level's reach of a group's centre,
and in run r19 that gave 26 groups in the slice (1.27%) and 30 at the top (1.54%).
From release 2.0 the groups are placed until every cell lies 25 um inside
the reach, since placement, the tree and repair still move cells afterwards
(a 140 MHz slice placed at 165 um of 180 finished with a tie cell at
185 um). A tie cell counts from the pin that it holds, where it ends, and a
cell that the first placement leaves over a blockage is no target, since the
next placement moves it. The slice may hold 38 groups. The
reach is 180 um in the slice. A spare that far from the logic it joins adds
about 360 um of Metal2 and Metal3 to the net, some 70 fF, which a ``_1`` cell
drives in about 0.15 ns at the slow corner against the 8 ns period. The top's
logic spreads along the 3 mm spine, so there the reach is 250 um.

The first groups go beside the logic most likely to change. For each such
module the script takes its placed cells, splits them along the longer side
into as many parts as the module gets groups, and puts a group at the centre
of each part. Further groups then go, one at a time, beside the cell that lies
furthest from every group. Each group takes the free place nearest its target
where two rows hold it whole, with no macro within 10 um, and with 20 sites
and a row kept clear around it, so no two groups abut.

.. list-table::
   :header-rows: 1

   * - Level
     - First groups
     - Reach
     - Groups
   * - slice
     - settings 3, pass control 2, burst receive 2
     - 180 um
     - 26
   * - top
     - core registers 3, APB registers 4, report queue 2, noise and peak 2, dispatcher 2
     - 250 um
     - 30

A group is 76 um of row in two rows (287 um2), so the slice's 26 groups take
7,460 um2, 0.8% of the core less its SRAMs. The slice's utilization rises
from 62.1% in release 1.2 (run r16) to 62.9% in run r19.
The groups are FIRM, so neither placement nor legalization moves them, and
every spare cell is marked dont-touch once its ties (and, for a flop, its
chain) are connected. The flops are freed only while the clock tree is
built, because the tree builder stops on a flop it may not touch. Repair
cannot buffer behind a dont-touch flop, so a spare flop never ends a chain:
trailing spares move ahead of the chain's last flop (or of that flop's
synchronizer first stage).

The top's pin pockets above the north slices hold only port buffers and the
repeaters that repair adds on the long APB and report nets, up to 1,021 um
from the nearest group in run r19. No change is expected there, so the
reach is held for every cell but the buffers and inverters that the layout
adds or that stand in a pocket, and those are reported. A 140 MHz build
placed an APB inverter of synthesis, the reader of a ``pstrb`` port buffer,
in the west pocket and upsized it there in the repair after the tree; any
cell that global placement leaves in a pocket is moved to the top of the
spine before detailed placement (``repair.tcl``), but an inverter that later
repair moves next to its port buffer stays, and it counts as that port's
repeater. The top's furthest logic cell lay exactly at the reach, 250 um, in
run r19, so a layout change there can fail the check.

Checks
------

``make layout_check`` runs ``flow/check_floorplan.tcl`` on each level's
placed DEF and on the settings that the flow resolved, and
``make final-layout-check`` runs it on the finished layouts. It fails on any
miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - outline ratio
     - 1.6:1 for the slice, 1.3:1 for the top, within 0.5%
   * - slice utilization
     - 62 +/- 2% finished, cells over the core less the macros. A placed
       slice may lie at 58 to 64%, since the clock tree and hold cells add
       about 1.5 points
   * - macro orientation
     - SRAMs in R0 or MX, slices R0, MY, MX and R180 as above
   * - pin edges
     - bank pairs and psum pairs face each other, R0 above MX
   * - SRAM spacing
     - at least 40 um between SRAMs
   * - slice channels
     - at most 40 um
   * - keep-outs
     - no cell within 2 um of an SRAM's pin edge or 10 um of its other edges, no top cell outside the spine and the two pin pockets
   * - input buffers
     - on a finished layout, each input pin but a clock's drives one buffer alone (antenna diodes aside), within 25 um of the pin and fixed
   * - pin sides and layers
     - as in the pin tables, signals on Metal2 to Metal5, supply on TopMetal1 (slice) or TopMetal2 (top)
   * - routing layers and settings
     - signals within Metal1 to Metal5, tracks at 0.48 and 0.42 um, the capacity cuts above, fill without decap, clock tree clusters of at most 8, hold margin at least 0.1 ns
   * - scan
     - every register a scan flop, each chain traced from ``scan_in`` to ``scan_out`` through buffers and inverters, one clock a chain, no chain ending on a synchronizer's first stage, every scan flop on a chain, ``scan_en`` nets at most 8 loads
   * - spare cells
     - 1 to 2% of the level's other cells besides ties, every group with scan flops, inverters, buffers, NAND2, NOR2, AOI21 or OAI21, XOR2 and MUX2, no spare within 10 um of a macro, spare flops clocked through buffers alone, every synthesized cell within 180 um (slice) or 250 um (top) of a group's centre

The check was seen to fail in run r00 on the first placement of the slice, in a
1440 x 900 um outline taken from the architecture's estimates, at 69.1%
utilization. It also failed on a copy of a later placement with
``smp_bank1`` turned to MX, where it reported the pair's pin edges and 27
cells in the keep-out. The input-buffer check failed on the finished layouts
of commit ``ec4c57d``, built before the buffers were fixed at the pins: 77 of
77 slice inputs and 109 of 109 top inputs.

Trial placement
---------------

These figures come from run r01 (``make place layout_check`` from a clean
build folder, LANES = 23). Slack is at the slow corner with ideal clocks,
placement parasitics and the grade's derates, so hold is not repaired yet.
The top is timed with the slice's abstract views, written from the placed
slice, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - slice
     - 26,989
     - 61.9%
     - +0.371
     - 0
     - -0.462
   * - top
     - 23,605
     - 35.9% of the core less macros (505,307 um2 of cells)
     - +0.330
     - 0
     - -0.458

At both levels the worst setup path runs from an SRAM's ``A_DOUT`` into its
read flop, as the architecture expected. Global placement is timing-driven.
In r00, without that, the derotator's multiplies at the top were spread over
the spine and missed the period by 1.335 ns (TNS -9.2 ns), and the slice had
+0.172 ns. After the tree, the early clock branch brings each SRAM's clock
0.41 to 0.58 ns ahead of its read flops (run r02, section Results below).

Clock tree and routing
----------------------

Both levels go from placement to GDS in three make stages, ``cts``, ``route``
and ``final``, each of which saves its database and a DEF in the level's
build folder (``cts.def``, ``route.def`` and ``final/<level>.def`` with the
GDS beside it). The slice goes first. Its routed database gives the views
that the top is synthesized, placed and routed on, written in one session a
corner, and its GDS is merged into the top's.

Clock tree
~~~~~~~~~~

The tree is built from buffers alone (``sg13g2_buf_2`` to ``sg13g2_buf_16``),
with at most eight sinks a cluster because the kit's fanout limit of 8 holds
on clock nets too. We let the tree builder space its own buffers. With a
set distance of 100 um the slice's tree came out 21 levels and 2.5 ns deep,
and without it 7 levels and 1.2 ns.

The SRAM clock pins are taken off the clock net before the tree is built
(``cts_prepare.tcl``) and get a branch of their own afterwards
(``cts.tcl``). Each SRAM clock pin gets an ``sg13g2_buf_8`` just outside its
pin-edge keep-out. That buffer is fed from one of the tree nets above the read
flop nearest the pin, or from the clock port's own net, among the nets that
the new buffer leaves within the kit's fanout limit of 8 (in an attempt of
run r10 two SRAM buffers took one tree net to 9) and within a slew of
0.25 ns at the buffer. Where the buffer by the pin would break that, it may
sit a third, two thirds or the whole way to the tap net's driver, as a
``sg13g2_buf_16`` where a ``buf_8`` is too weak for the wire. From release
2.0 each tap is timed, and the smallest lead that keeps 0.10 ns of read
slack and 0.30 ns of slack at the SRAM's inputs is taken (specification,
section The 140 MHz grade, for the windows). Where none does, the read flops
move one ``sg13g2_buf_4`` later on their clock nets and the taps are tried
again, and if still none does, the stage stops. Release 1.3 aimed at 0.5 ns,
which left the slice's reads 0.05 to 0.11 ns short at 7.14 ns (run r20).
Only buffers are used, so every tap has the clock's own polarity. The lead
also widens the hold margin into the SRAM inputs.

At the top each clock root buffer is moved to its pin, with its input under
the pin, before the buffers that follow it are added, and the legalizer then
puts it at the nearest free site. The tree builder had put ``pclk``'s root
40 um east of its pin, beyond the APB pins, so the port net crossed the strip
between the core and the die's north edge where the APB wires leave, and in
run r23 the router left 35 um of it at the default width there, beside fixed
metal. In run r24 the rows by the pins are full (port buffers under the APB
pins, the sample bus's pin flops and their hold cells by the west pins), so
``pclk``'s root stands at the core's north-west corner, about 20 um west of and
18 um below its pin and clear of the APB wires, and ``clk``'s 35 um south of
its pin, where the tree builder had put it. Both port nets are on the trunk
rule from pin to root. The slice's ``clk`` port net also feeds SRAM clock
taps, so its root stays where the tree builder put it.

Every clock net that drives only tree buffers is a trunk. The trunks get the
grade's ``CID_CLOCK_TRUNK`` rule and are routed on Metal4 and Metal5 (the
clock layer range of global route), while nets at registers, clock gates and
macros keep the default rule and any layer.

At the top the tree balances the slices' clock pins against the top's own
registers by the insertion delay in the slice views (0.62 to 1.19 ns at the
slow corner). That makes the ``clk`` registers arrive at about 2.1 ns,
against 1.3 ns for the ``pclk`` tree. In ``shift`` the tester drives both
clocks in phase and the paths between them are timed, so ``cts.tcl`` adds
buffers after the ``pclk`` root until its registers' mean arrival reaches that
of ``clk``. Before that change the ``shift`` hold between the two settings
sides missed by 0.58 ns.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

After the tree ``cts.tcl`` sets ``::clock_tree_built``, reads the level's
functional SDC again (``CLOCKED_SDC``), so that the port budgets count from
the built tree, and repairs setup and then hold at the slow and fast corners
with a hold margin of 0.1 ns. From release 2.0 the top's setup is repaired
to 0.1 ns, since the sign-off's slow corner read its squarer 0.10 ns below
the flow's extraction (run r21). Before the repair it also does the following:

* The nets of the ``scan_en`` tree are held during setup repair, as in
  placement, because the repair sees the tree as idle.

After hold repair, any SRAM data, address or control pin with less than
0.2 ns of hold slack gets an ``sg13g2_dlygate4sd1_1`` at the pin. The sign-off
timing read hold into those pins about 0.1 ns lower than the flow at the fast
corner, down to -0.003 ns in the slice, while these paths have several ns of
setup to spare.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Global route uses the capacity cuts described above, over the whole die at
both levels. Signals route on Metal2 to Metal5. Every net on the clock-trunk
rule is held to Metal4 and Metal5 by both routers, so that only the via stack
over a pin lies below them. The router tapers a rule's wire to the default
width over a pin and has no setting that stops it, so after detailed routing
``trunk_widen.tcl`` writes the rule back into the router's own wire on each
tapered path of a trunk on Metal4 or Metal5 (no patch beside the path).
Signal and leaf clock wires that the router's check then marks, or that stand
within the rule's spacing, are taken up and routed again, in up to four
rounds (run r17). Before those rounds, a trunk net whose way into a pin runs
sideways below Metal4 for more than a stub (2 um drawn, as the trunk report
counts it) is routed again together with every wire on Metal2 to Metal4
within 1 um of that piece, in up to three rounds. In run r23 a lane gate's
trunk in the slice had reached its Metal4 column over a 1.92 um Metal3 jog,
because the leaf wires beside the pin left no room for the wide wire over it. The slice's abstract and the SRAMs' LEFs carry
their pins' antenna areas, so the router's antenna repair sees every net
across a macro edge and puts a diode only where one is needed; after global
route it repairs to 15% under the limits, because the sign-off once read a top
net into a slice input at 214 against 200 where the router read under 200.
After global route, ``route_repair.tcl`` also repairs slew and load once more,
with a 40% margin and with the case analysis on ``scan_en`` and ``test_mode``
lifted. With those pins held at 0 the timer gives their trees no transition,
and sign-off then found 1.16 ns on a slice net of that tree. The margin is
wide because a top net of the tree read 0.56 ns on its global route and
0.85 ns at sign-off. Every wire over 400 um gets a repeater at placement,
since the sign-off extracts vias at the technology LEF's 20 ohm and a top
output that hopped 134 times between Metal4 and Metal5 read 1.38 ns of slew
there. The rows are filled with fill cells only, without decap cells.

Between routing and finishing, the ECO stage (``eco.tcl``) times the routed
database on extracted wires at the slow and fast corners, the slow one on the
sign-off's capacitance, repairs where
anything fails and routes the changes, and otherwise passes the database on
unchanged. It counts slew and load violations once more with the case
analysis on ``scan_en`` and ``test_mode`` lifted, and repairs with it lifted
where that count is not zero: in an attempt of run r10 a slice net of the
``scan_en`` tree, detoured by the detailed router to 1,229 um, read 1.23 ns
of slew at sign-off, and on that database the stage counts 3 such violations
and 0 after its repair. The final stage writes the DEF and the GDS merged with the kit's
cells and the SRAMs (and, at the top, the slice), and ``clock.txt`` with the
SRAM clock figures below. ``make route`` and ``make final`` run the whole
chain from an empty build folder.

Results
~~~~~~~

These figures come from run r02, a build from an empty folder (``make final
place layout_check``, under 3 minutes at 8 threads). The SRAM clock figures are at the
slow corner with propagated clocks and extracted wires, from
``final/clock.txt`` of each level.

.. list-table:: SRAM clock lead
   :header-rows: 1

   * - SRAM
     - SRAM clock (ns)
     - Read flops, mean (ns)
     - Lead (ns)
     - Read slack (ns)
   * - ``rep_bank0/u_sram``
     - 0.761
     - 1.317
     - 0.557
     - 0.683
   * - ``rep_bank1/u_sram``
     - 0.754
     - 1.305
     - 0.551
     - 0.722
   * - ``smp_bank0/u_sram``
     - 0.760
     - 1.339
     - 0.579
     - 0.846
   * - ``smp_bank1/u_sram``
     - 0.752
     - 1.327
     - 0.575
     - 0.846
   * - ``psum0/u_sram``
     - 1.858
     - 2.369
     - 0.511
     - 0.709
   * - ``psum1/u_sram``
     - 1.857
     - 2.377
     - 0.520
     - 0.740
   * - ``psum2/u_sram``
     - 1.762
     - 2.296
     - 0.534
     - 0.764
   * - ``psum3/u_sram``
     - 1.761
     - 2.292
     - 0.531
     - 0.552
   * - ``rpt_queue/u_sram``
     - 1.863
     - 2.276
     - 0.414
     - 1.874

The table below gives figures of the sign-off command's whole run on the final
layout of each level in r02. Every check passed there but two. The mutant
check stopped on a fault of the command's harness at both levels, and the
top's check of its levels followed the slice's open verdict. The mutant check
has run at both levels since run r06. The top is timed on the slice's views,
so its figures are estimates.

.. list-table:: Sign-off checks of the routed levels
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup WNS, ``func`` slow / typical / fast (ns)
     - +0.685 / +2.709 / +2.949
     - +0.571 / +1.524 / +1.885
   * - hold WNS, ``func`` slow / typical / fast (ns)
     - +0.268 / +0.174 / +0.076
     - +0.270 / +0.189 / +0.103
   * - setup WNS, ``shift`` slow / typical / fast (ns)
     - +16.622 / +18.868 / +19.216
     - +5.550 / +6.578 / +7.094
   * - hold WNS, ``shift`` slow / typical / fast (ns)
     - +0.196 / +0.142 / +0.071
     - +0.094 / +0.104 / +0.043
   * - TNS, every mode and corner (ns)
     - 0
     - 0
   * - clock latency, slow (ns)
     - 1.204
     - 2.148
   * - clock slew at the clock pins, typical (ps)
     - 96
     - 113
   * - router DRC markers
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - placed cells
     - 31,010
     - 30,363

The slice routes in seconds. At the top, r02's global route ended with
overflow in the accumulator gaps and at the corners of the psum SRAMs (the
fullest gcells a third over capacity, on 0.8% of the die). In a trial build
made before the routing flow was committed (commit ``2a9dbea``), the detours
in the gap ran a 470 um net to about 2.8 mm and broke the slew limit on 49
pins, and hold repair after global route put 1 ns of delay cells on
``smp_valid`` (the ingress registers are clocked 0.25 ns before the
mean arrival that the port budget counts from), which then missed setup by
0.235 ns.

Run r03 found that each gap carried, besides its pair's read and write words,
about 100 nets between the west units and the centre block, whose cells and
repair buffers global placement had put into the gap. The gaps are now
115 um, cleared of other logic, and the APB pins sit over the west margin
(sections Slices and spine, Pins and Channel). On a build from empty folders
the global route before the detailed route is left with 67 gcell edges, nearly
all one track over, against 3,212 edges and 7,013 tracks with the old
arrangement on the same netlist. No square of the die is over 100% any more
(the fullest reaches 94%), and the detailed route starts with 337 violations
instead of 2,176 and still closes with none. The remaining edges lie at the
mouth of the west gap and between the west pair and the report queue, where
every wire between the halves of the centre block passes. Sign-off was not
run on the layouts of r03. The whole sign-off recorded in run r02, decks,
power and IR drop included, was run on r02's layouts.

The 8-lane derivative
---------------------

The derivative is laid out by the same scripts as the 23-lane part, from its
own settings file (``flow/parts/l8.mk``), which gives the lane count, the two
outlines and one setting of the top's floorplan. Everything else, from the
SRAM block and the pins to the spare groups and the clock branch, is derived
from the outline by query, as above. The figures come from run r25.

Slice outline
~~~~~~~~~~~~~

The slice is sized as the 23-lane slice was, from its trial placement at 62%
(standard-cell area over the core less the SRAMs, spares included).

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
     - Note
   * - synthesized cells
     - 345,182
     - 21,853 cells, 3,540 of them registers
   * - trial placement
     - 419,792
     - scan flops, reset ties, port buffers, repair and 29 spare groups
   * - core less SRAMs at 62%
     - 677,084
     -
   * - four 512x32 SRAMs
     - 318,880
     - the same block of 873.6 x 472.7 um as at 23 lanes
   * - core
     - 995,964
     -

A 1.6:1 slice with the 23-lane slice's core margins needs 1277.6 x 798.5 um
for that core. We round both sides up to the track grids, to 1280.16 um
(2,667 Metal2 tracks) by 800.10 um (1,905 Metal1 tracks), 1.02 mm2, which
leaves the trial placement at 61.7% and the finished slice at 63.4%. The
SRAM block now takes 69% of the slice's width, against 62% at 23 lanes, so
the lanes and the demodulator share a 400 um strip east of the block and the
strip below it.

Top outline
~~~~~~~~~~~

The design review's row D1 set the rule: the die follows the slices at 1.3:1
with release 2.0's spine, and the spine grows in height, not in length, if
that placement routes worse than release 2.0's. The first outline holds the
two pairs, the 39.84 um channels, the 39.90 um north strip, the 20.16 um
south margin and release 2.0's 513.24 um spine: 2173.50 um up
(20.16 + 2 x 800.10 + 513.24 + 39.90) and 2825.76 um across, 6.14 mm2. Its
spine is 226 um shorter than release 2.0's, and because the centre block
keeps its 700 um between the psum pairs, the whole loss falls at the spine's
two ends.

.. list-table:: Floorplans of the derivative top, run r25
   :header-rows: 1

   * - Floorplan
     - Free placement area
     - Cells over free area
     - First global route
   * - release 2.0 (run r24)
     - 611,769 um2
     - 75.5%
     - 55 gcell edges over by 61 tracks
   * - 2825.76 x 2173.50 um, 513.24 um spine
     - 499,102 um2
     - 92.9%
     - 2,846 edges over by 3,812 tracks
   * - 2868.48 x 2206.26 um, 546.00 um spine
     - 559,929 um2
     - 82.8%
     - 377 edges over by 541 tracks
   * - the same, ends 140 um into the margins
     - 632,120 um2
     - 73.1%
     - 6 edges over by 7 tracks
   * - the same, with the pin-edge row rule (the build signed off)
     - 631,718 um2
     - 73.4%
     - 24 edges over by 24 tracks

The first outline routes far worse, so the spine grows to 546.00 um, the
height that the plan estimated would restore release 2.0's room, in a die of
2868.48 x 2206.26 um (6.33 mm2, ratio 1.3001). That placement still routes
worse. The spine's ends beside the psum pairs are 295 um long, against 386 um
in release 2.0, and the dispatcher (9,900 um2 of it) and the power unit
(16,900 um2) spread from them into the centre block, where the overflow
collects on Metal2 at the edges of the psum pairs.

Each end of the spine therefore reaches ``TOP_END_BAND`` = 140 um up and down
into the margins beside the slices, which the 1.3:1 ratio leaves at 134 um
wide. The ingress and the dispatcher at the west pins and the power unit at
the east end use it. The figure makes up each end's shortfall: release 2.0's
west end held 386 x 503 um, about 194,000 um2, and the derivative's holds
295 x 536 um, about 158,000 um2, so each end lacks about 36,000 um2. With a
band of 140 um each end gains two pieces of about 124 um (from the core's
edge to the slices' keep-out) by 145 um (the band and the 5.04 um keep-out
strip along the slice edge that it frees), about 36,000 um2. The
rest of each margin, 660 um beside every slice, stays out of the placement
region and is the outline's slack. The 23-lane part sets no band, so its
floorplan is unchanged.

The last row of the table is the build that run r25 signed off. Its first
sign-off had failed the kit's rule NW.b1 once, at the report queue's pin
edge, where an MX row 2.18 um above the pins held two tie cells whose n-well
faced the SRAM's. The floorplan script now adds such a row to the SRAM's
pin-edge keep-out (section Macros). That moved the ties one row up and the
placement with them, and the global route now ends 24 edges over, all within
the physical tracks and still well under release 2.0's 55.

Spare cells
~~~~~~~~~~~

The reach and the group limits stay those of the 23-lane part (180 um in a
slice, 250 um at the top). The slice holds 28 groups, 1.73% of its cells,
within 154 um of every cell, and the top 27 groups, 1.36% of its cells,
within 225 um. Two rules of the spare script were corrected on
the way, and neither moves the 23-lane slice:

* A tie cell's reach is taken from the flop that it holds, and that flop, if
  the first global placement leaves it over a blockage, will move. At the
  derivative's top such a flop over a slice held its tie cell 346 um from
  every group, and placement stopped. The rule now sets such tie cells aside
  too, which also moves the 23-lane top's groups.
* In the slice, the sites within 25 um of an input pin are kept for the pins'
  own buffers, since all 77 inputs stand in one group of pins about 73 um
  long. A group beside the burst receive had taken them in the derivative
  and pushed nine buffers 27 to 29 um from their pins, past the floorplan
  check's 25 um.

Open items
----------

The top's global route still ends over its adjusted capacity. In the release
run r12 the first global route leaves 18 gcell edges (19 tracks) over, and
20 edges (25 tracks) go into detailed routing after the repairs' incremental
re-routes. All of them are within the physical tracks, and the detailed route
starts from 260 violations and reaches 0 in its sixth pass. Zero overflow is
an aim of the layout's closure, not a target of the specification, so release
1.0 is signed off with this item open.

Release 1.2 made it worse. In run r16 the first global route leaves 69 gcell
edges (92 tracks) over and the repairs 95, still within the physical tracks,
and the detailed route goes from 387 violations to none. The congested edges
lie in the same part of the spine and carry the trunk nets of the new gated
subtrees (the report queue's, the collector's and the accumulator's), which
take double width and spacing on Metal4 and Metal5. The outline, the
channels and the placement targets are those of release 1.1, since the
slice kept its 62% utilization.

Release 1.3 made it worse again. The tree's slew aim of run r17 took it to
93 edges (106 tracks), and the base of run r19, whose 30 spare groups take
rows in the spine, leaves 203 edges (251 tracks) over at the first global
route, all within the physical tracks. The detailed route ends with no
violation. Around the spare groups beside the core and APB registers, 58 to
97% of the track length on Metal3 to Metal5 stays free (run r19,
``make spare-tracks``), and the metal-only ECO's own global route had no edge
over capacity. Groups of fewer rows in the spine, or a count nearer the share's
lower end, are the next things to try.

The edges come from the spine at the height of the report-queue SRAM. The
psum pairs' read and write words and the centre block's own wires meet there
in a spine already at 69% uniform density, and the queue blocks Metal1 to
Metal4. The one adder of the four psum SRAMs sits east of the queue, so the
west pair's words cross it on Metal5 alone. Eleven of the 18 edges lie on the
queue's west edge. The rest are single tracks in the derotator, the
collector, the mouth of the east gap and under the APB pins.

.. list-table:: Tries at the top's overflow
   :header-rows: 1

   * - Run
     - Change
     - Over-capacity edges
   * - r03
     - Gaps widened to 115 um with read regions and soft blockages, APB pins
       moved off the channel, capacity cuts over the whole die in place of a
       spine region
     - 67 (70 tracks), against 3,212 on the same netlist before
   * - r11
     - Placement aimed at 90% routing use
     - 27
   * - r11
     - Report queue raised clear of the gap band, APB pins two tracks apart
     - 250
   * - r11
     - Report queue raised by half the gap band, APB pins two tracks apart
     - 21
   * - r13
     - One accumulator a psum pair as an RTL trial, placed freely
     - 339
   * - r13
     - The same, each accumulator held in its gap
     - 2,750

The records of runs r03, r11 and r13 give the details. The die is at its
area goal, so the spine cannot grow, and no remedy is known.
