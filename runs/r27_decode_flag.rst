r27: the decode flag's final form, and every level signed off
==============================================================

Run r27 follows run r26, whose hand-off views of both tops failed the
project's view check on the two hold arcs of ``psel``. The worst routed hold
path from ``psel`` ended at the APB logic's new ``decoded`` flop, and the view
writer timed that one path 31 to 34 ps faster at the slow corner than the
routed top. The flag was set in a transfer's first cycle and cleared only
when the transfer ended, so a transfer that ``psel`` left early would also
have left it set. It is now ``psel & ~transfer_end``, the same for every legal
transfer. A trial layout of the 23-lane top with this form passed the view
check on all 756 arcs at every corner, and the top's unit bench passed all ten
tests.

Run r27 is one ``make signoff SIGNOFF_FLAGS=--record`` of commit ``97d35f0``
from a clean clone at 4 threads (131 minutes), which builds all four
levels from an empty build folder. The slices come out with the same DEF as
in run r26. Later commits change documents, ``signoff/pending``, the run
record and the sign-off record only.

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS cid_top: 30 passed; not applicable: lock, frozen, rebuilt, record
   signoff l23: every level and own check passed
   SIGNOFF PASS cid_slice_l8: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS cid_top_l8: 30 passed; not applicable: lock, frozen, rebuilt, record
   signoff l8: every level and own check passed
   signoff: every level and own check passed

.. image:: figures/r27_cid_top_final.png

.. image:: figures/r27_cid_top_l8_final.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cid_slice``
     - ``cid_top``
     - ``cid_slice_l8``
     - ``cid_top_l8``
   * - Cells (synthesis, the sign-off's count)
     - 27,887
     - 23,756
     - 21,849
     - 23,643
   * - Standard-cell area, finished
     - 578,324 um2
     - 513,646 um2
     - 431,205 um2
     - 522,045 um2
   * - Setup, func, slow / typical / fast
     - +0.028 / +0.728 / +1.065 ns
     - +0.060 / +0.968 / +1.209 ns
     - +0.142 / +0.805 / +1.093 ns
     - +0.215 / +0.916 / +1.185 ns
   * - Hold, worst of both modes and corners
     - +0.099 ns
     - +0.094 ns
     - +0.107 ns
     - +0.097 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - Top global route, last pass
     - --
     - 159 edges over by 195 tracks
     - --
     - 29 edges by 40 tracks
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop
     - 0.042%
     - 0.142%
     - 0.046%
     - 0.117%
   * - Workload power, typical corner
     - 23.43 mW
     - 104.26 mW (the block)
     - 17.00 mW
     - 75.52 mW (the block)
   * - Clock pins, slow corner
     - 0.201 ns
     - 0.348 ns
     - 0.226 ns
     - 0.260 ns
   * - Clock trunks
     - none off the rule among 2,795
     - none among 2,484
     - none among 2,051
     - none among 2,818
   * - Current density, worst piece
     - 35.3%
     - 51.8%
     - 34.7%
     - 46.2%
   * - Spare groups and reach
     - 34, 1.63%, 152 um of 180
     - 24, 1.23%, 225 um of 250
     - 28, 1.73%, 153 um of 180
     - 28, 1.41%, 213 um of 250
   * - Hand-off views against the routed level
     - 516 arcs, 0 off
     - 756 arcs, 0 off
     - 516 arcs, 0 off
     - 756 arcs, 0 off
   * - Coverage, lines and branches
     - 99.3%, 98.7%
     - 99.5%, 98.2%
     - 99.3%, 98.7%
     - 99.5%, 98.2%
   * - Mutants, all and control
     - 90%, 95%
     - 90%, 95%
     - 90%, 95%
     - 87%, 95%

The 23-lane top's worst setup path is the accumulator's read of a partial
sum, ``u_accumulator.read_flops[0]`` into ``total_q[31]`` (+0.060 ns), the
class that the ECO's capacitance factor was added for in run r26. Its global
route ends with 159 gcell edges over the adjusted capacity (run r26: 73,
r24: 55), all with free tracks and no violation after detailed routing. Its
placed slack with ideal clocks is -0.187 ns, on the core reset's recovery at
``u_accumulator.read_select_quarter[3]``, the class of run r24's -0.152 ns,
and the derivative top's is -0.035 ns, from ``rpt_ready`` into the report
count. The repair after the tree closes both (``signoff/pending``).

Flat timing across the levels:

.. code-block:: text

   23-lane part
   FLAT TIMING PASS func slow_1p08V_125C: setup 0.059 ns, hold 0.283 ns
   FLAT TIMING PASS func fast_1p32V_m40C: setup 1.226 ns, hold 0.093 ns
   FLAT TIMING PASS shift slow_1p08V_125C: setup 4.510 ns, hold 0.283 ns
   FLAT TIMING PASS shift fast_1p32V_m40C: setup 6.223 ns, hold 0.093 ns
   8-lane derivative
   FLAT TIMING PASS func slow_1p08V_125C: setup 0.134 ns, hold 0.189 ns
   FLAT TIMING PASS func fast_1p32V_m40C: setup 1.219 ns, hold 0.097 ns
   FLAT TIMING PASS shift slow_1p08V_125C: setup 4.768 ns, hold 0.189 ns
   FLAT TIMING PASS shift fast_1p32V_m40C: setup 6.315 ns, hold 0.097 ns

The other own checks passed at every level: the gate check's 18 runs with
equal traces at each lane count, scan through 4 and 20 chains, the
four-state run, the floorplan and spare checks, the feed points, the damaged
view and the four-times current density caught, the equivalence of every
finished netlist with the RTL, the demodulator's lock rate, and the check of
both parts' slice views and its damaged copies.

CI
--

``.ci/run`` on a clean clone of commit ``97d35f0`` with an empty HOME, both
parts side by side at 4 threads each, beside this sign-off: 1,507 s,
``ci: 28 passed, 0 failed``.

Not run or not passed
---------------------

* ``signoff run --release``: no release is made of this change.
* The derivative's items left open by run r25 stay open: its scan-input
  budget (design review, row D9) and its outlines as locked goals.
* Both tops' placed slack with ideal clocks (``signoff/pending``).
* The race tests run in the unit bench with behavioural slices, not in the
  sign-off's bench.
