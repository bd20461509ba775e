r08: static drop from the feed points, and antennas across macro edges
======================================================================

Static drop
-----------

The r02 figures (0.039% in the slice, 0.066% at the top) came from grids fed
over all their top straps, which shows little. The sign-off now takes each
level's real feed points as ``[power] sources``. The top is fed at both ends
of each TopMetal2 strap on the die's west and east edges, where the chip's
supply joins the block (78 points a rail). The slice is fed where the top's
TopMetal2 straps cross its TopMetal1 pins, as at the slice whose pins the
straps cross least often (351 VDD and 360 VSS points). ``feed_points.tcl``
writes both lists from the routed top into ``signoff/*.feed.toml``, which the
sign-off configurations include, and ``make feed-check`` (in CI and
``make signoff``) holds the committed lists to the layout.

.. list-table::
   :header-rows: 1

   * - Level
     - r02, fed over all top straps
     - Feed points, release run r09
     - Share of the 3%
   * - slice
     - 0.039%
     - 0.044%
     - 1.5%
   * - top, slices' power included
     - 0.066%
     - 0.255%
     - 1.5%

Antennas across macro edges
---------------------------

The premise that the SRAMs' LEFs and the slice's abstract carry no antenna
values did not hold. The kit's SRAM LEFs give an ``ANTENNAGATEAREA`` on every
input (156 of 156 on the 512x32 macro, 284 on the 512x64, 154 on the 256x32)
and an ``ANTENNADIFFAREA`` on every output, and the router's abstract of the
slice gives both for its pins (133 pins, 149 values). The view step recomputes
the slice's values from the kit's LEF and fails on a difference; they agreed
on every pin. No run-time copy of a LEF was needed.

The 544 diodes that ``route_prepare.tcl`` put beside every slice input and
every gate a slice drives were therefore taken out, and the router's antenna
repair places a diode only where a net needs one. A first build without them
passed the router's check, but the sign-off read one top net into a slice
input at a ratio of 214 against 200 (``u_slice0/cfg_data[21]``), and after a
15% margin at global route another at 204.24 (``u_slice0/cfg_data[7]``, where
the router read 185.26 on the same routes). A repair to the same margin after
detailed route (commit ``ebb9405``) left three such nets, at 217.66, 229.97
and 321.32, and put two diodes on a clock net, whose buffer then drove 10 pins
against the fanout limit of 8. The router's check counts a diode that only a
higher metal joins: the diodes of its repair sat elsewhere on those nets and
left the wire at the slice input unprotected, while the router read the net
as clean. Each slice input therefore gets a diode beside its pin again (312
at the top), the slice outputs none, since their drivers' diffusion sits at
the pin, and the antennas are repaired to 15% under the limits after global
route only. In r09 the top held 335 diodes and the slice 15, and the
sign-off's antenna check passed at both levels. The kit's stricter antenna
deck was not run.
