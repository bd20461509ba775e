r05: two clean builds of one commit
===================================

Run r02 had said that the top's result varied from build to build. The cause
given there was a new slice view, which changes the top's synthesis, and not
any randomness in the tools. To settle it, commit ``bf9334e`` was built twice
from empty build folders, side by side, with ``make final BUILD=... THREADS=4``
(synthesis, layout, ECO stage and finishing of both levels, and the slice's
views in between). Both builds took about ten minutes.

.. list-table::
   :header-rows: 1

   * - File
     - First build (md5, first 12)
     - Second build
   * - slice netlist from synthesis
     - ``367424eb8f7b``
     - the same
   * - slice final DEF
     - ``429235e6ce3b``
     - the same
   * - slice GDS
     - ``ecee63745889``
     - the same
   * - slice LEF abstract
     - ``2871a657f914``
     - the same
   * - slice Liberty, slow / typical / fast
     - ``8069f408e34a`` / ``06b9ad0c5e1a`` / ``a37ec5321554``
     - the same
   * - top netlist from synthesis
     - ``28822c396ea7``
     - the same
   * - top placed DEF
     - ``fe017d7f60ce``
     - the same
   * - top final DEF
     - ``16683954eafb``
     - the same
   * - top GDS
     - ``63fefaf40e2f``
     - the same

Every file matched, so the flow repeats exactly at a fixed thread count. The
thread count is part of the result: ``THREADS`` defaults to 4 in the tools'
make include, and CI and ``make signoff`` use that default. Builds at other
thread counts were not compared.

A later pair did differ. A clean ``make final place layout_check ...`` and a
clean ``make signoff`` of the same design files gave the same slice views but
different top netlists (237,656 differing lines), and with them different top
layouts. The top's synthesis took the slice's timing view only if the file
already existed when make read the Makefile, and whether it did depended on
the goals given: one build synthesized the top against the view, the other
against the slice's ports alone. The top's netlist now depends on the view
(commit ``e2b32e9``), so every build synthesizes the top against it.
