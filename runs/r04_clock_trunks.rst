r04: clock trunks on Metal4 and Metal5 at double width
=====================================================

In r02, 68 of 1,944 trunk wires in the slice and 129 of 1,693 at the top were
off the specification's rule (trunks above the leaf buffers on Metal4 and
Metal5 at double width and spacing), as ``make clock-trunks`` reported them.
Every trunk net had the rule ``CID_CLOCK_TRUNK`` already, so the misses came
from how the nets were routed.

Cause
-----

Two kinds made up the list. The clock layers of global routing
(``set_routing_layers -clock``) left the ways into buffer pins, and the nets
below the lanes' clock gates, on Metal2 and Metal3 for 2 to 10 um. The rest
were narrow pieces on Metal4 and Metal5: the router enters a pin at the
default width for about 2.5 um, and beside close pins (the clock ports at the
die edge) or where a trunk changes track, the narrow piece ran further, up to
20 um along the slice's south edge.

Fix
---

* Every net on the rule is held to Metal4 and Metal5 by both routers
  (``trunk_layers.tcl`` before global and detailed routing), so that only the
  via stack over a pin lies below them. On the r02 slice that alone took the
  misses from 67 to 12.
* After detailed routing, ``trunk_widen.tcl`` lays a patch of the rule's width
  over each narrow piece on Metal4 or Metal5 where the rule's spacing to other
  nets holds (the layer's own spacing to supply wires and to the SRAMs' metal,
  as the router holds it), and joins a patch to the net's wide wire where a
  gap would leave a notch. Signal and leaf clock wires that alone stand in the
  way are taken up and routed again around the patches, in up to three
  rounds. The router's own check finds no violation afterwards.
* The clock ports sit on a trunk layer at double width with four slots free
  on either side (``pins.tcl``).

Results
-------

.. list-table:: ``make clock-trunks``
   :header-rows: 1

   * - Level
     - r02
     - Release run r09
   * - slice
     - 68 of 1,944 trunk wires off the rule
     - 0 of 2,613 (147 trunk nets, 410 patches, 1,946 stubs)
   * - top
     - 129 of 1,693
     - 0 of 2,166 (123 trunk nets, 374 patches, 1,651 stubs)

The router's own check found no violation after the patches at either level,
and the sign-off's routing check passed on the same layouts (r09)::

    CLOCK TRUNKS PASS cid_slice: every trunk wire on Metal4 or Metal5 at double width
    CLOCK TRUNKS PASS cid_top: every trunk wire on Metal4 or Metal5 at double width

The report keeps the rule as the specification states it and prints every
segment's layer and width. A wire of at most 2 um that ends within 2 um of a
pin of its net is listed as a stub, and a wire inside a wider one of its net
as a patch; neither is judged.
