r26: five faults of the top at its ports, laid out again at both parts
======================================================================

Run r26 mends five faults of the top's own logic that were seen at the ports
of ``cid_top`` in RTL simulation at 23 and at 8 lanes, adds a test for each
that fails before the mend and passes after it, lays out the top of both
parts again, and signs off all four levels in one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``cdbd488`` at 4
threads (122 minutes). The slices' RTL is unchanged, and both
slices came out of the clean build with the same DEF as before. Later commits
change ``signoff/pending``, documents, the run record and the sign-off
record only.

.. code-block:: text

   SIGNOFF PASS cid_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS cid_top: 30 passed; not applicable: lock, frozen, rebuilt, record
   SIGNOFF PASS cid_slice_l8: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS cid_top_l8: 30 passed; not applicable: lock, frozen, rebuilt, record

.. image:: figures/r26_cid_top_final.png

.. image:: figures/r26_cid_top_l8_final.png

The faults and their tests
--------------------------

Each test was run on the RTL before the mend, where it fails at 23 and at 8
lanes (the unit bench also at 32), and on the mended RTL, where it passes.
The race tests print how many of their steps met the race, and only those
steps failed before the mend.

.. list-table::
   :header-rows: 1

   * - Fault and cause
     - Mend
     - Test, and what it gave before the mend
   * - An APB transfer whose setup phase meets the end of ``presetn`` ends at
       once with 0. The setup was decoded only in a cycle of
       ``psel & ~penable``, and ``pready`` was high whenever no read waited.
     - A transfer is decoded in the first cycle of ``psel`` with no decode
       behind it, and ``pready`` needs the decode, so a swallowed setup
       costs one wait state.
     - Unit bench ``apb_reset_edge``, 128 transfers: 48 errors, such as
       ``ID ... reads 00000000, pslverr 0, after 0 wait states``.
   * - ``COUNT_BAD`` counts a burst cut at exactly 512 beats twice when its
       unique word is missing: the dispatcher's cut pulse and the slice's
       ``stat_drop`` for the same burst.
     - The collector counts the cut mark with the burst's opening header,
       only when the slice's bad flag is clear.
     - Bench case ``cut_noise``: six reads of ``COUNT_BAD`` wrong, the last
       ``gave 0x0000000a, expected 0x00000006``.
   * - A ``CARRIER`` write that reaches the core as a burst of that carrier
       starts splits around it. The start read the new enable and length
       with the old count and fresh mark.
     - A restart of the head's carrier in the cycle of its start comes first.
     - Unit bench ``carrier_race``, 144 steps: 12 errors, such as
       ``COUNT_BURSTS +3, dumps reported: 1``.
   * - ``smp_ready`` falls for five cycles inside a burst (six for a code
       apply) when a settings word reaches the dispatcher as the burst's
       first beat is taken. ``open`` fell with the word's request, and the
       word could overtake a first beat already in the ingress.
     - The dispatcher's slot no longer closes on a pending word, a word
       waits while the ingress holds a first beat (but in a replay), and
       ready follows the slot while a first beat waits.
     - Unit bench ``settings_race``, 96 steps: 17 errors, such as
       ``smp_ready low for 5 cycles inside a burst, after beat 3 of 512``.
   * - ``presetn`` cutting a counter read clears the drop flag. The read
       index was reset to 0, the index of ``STATUS``, while the core's
       synchronizer still carried the request.
     - The index resets to 7, which names no register.
     - Bench case ``drop_cut_counter``, 33 cuts: 13 (23 lanes) and 16
       (8 lanes) ``STATUS`` reads of 0x1005 where 0x100D is right.

The unit bench joins CI (``make unit`` with the 23-lane part, about 90 s),
and ``make bench`` now has 18 runs at each lane count, which the gate check
runs too. The sign-off's bench keeps its twelve runs, since the derivative's
already take 45 s against the 40 s that the command advises.

At the top the mends add 75 cells (23,753 against 23,678 in run r24). The
mutant figures at both tops are those of runs r24 and r25 (90% and 95% at
23 lanes, 87% and 95% at 8 lanes), and coverage is 99.5% of lines and 98.3%
of branches (r24: 98.2%).

The 23-lane top's timing
------------------------

With the mends, the 23-lane top's first layout read +0.124 ns at the
functional ECO stage, which therefore left it alone, and -0.126 ns at the
sign-off's slack check:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12598 ns (at least 0),
     u_accumulator.read_select_quarter[10]$_DFF_PN0_/Q to u_accumulator.total_i[31]$_DFFE_PP_/D

The path drives 45 to 74 fF of wire from an ``inv_1``, an ``inv_1`` and a
``nand2_1`` that the placement repair had left small. The sign-off times
the slow corner on 1.12 times the extracted capacitance (integration notes,
section Parasitics), and on these stages the 11% more load cost 0.29 ns. The
ECO stage now reads the slow corner's parasitics with the same factor before
it decides, and repairs with it. On the same routed database it read
-0.134 ns, and after its repair +0.068 ns, and the sign-off read +0.181 ns.
Its slew limit went from 0.70 to 0.78 ns, since the factor that the 0.70
stood in for is now in the view. Both slices read +0.013 ns and +0.139 ns
in the new view, and the stage left them unchanged.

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
     - 23,753 (r24: 23,678)
     - 21,849
     - 23,660 (r25: 23,678)
   * - Standard-cell area, finished
     - 578,324 um2
     - 517,672 um2 (r24: 515,302)
     - 431,205 um2
     - 516,705 um2 (r25: 519,399)
   * - Setup, func, slow / typical / fast
     - +0.028 / +0.728 / +1.065 ns
     - +0.181 / +0.955 / +1.218 ns
     - +0.142 ns at slow
     - +0.201 / +0.964 / +1.236 ns
   * - Hold, worst of both modes and corners
     - +0.099 ns
     - +0.105 ns
     - +0.107 ns
     - +0.086 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - Top global route, last pass
     - --
     - 73 edges over by 99 tracks (r24: 55 by 61)
     - --
     - 28 edges by 30 tracks (r25: 24 by 24)
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop
     - 0.042%
     - 0.155%
     - 0.046%
     - 0.117%
   * - Workload power, typical corner
     - 23.43 mW
     - 104.25 mW (the block)
     - 17.00 mW
     - 75.21 mW (the block)
   * - Clock pins, slow corner
     - 0.201 ns
     - 0.293 ns
     - 0.226 ns
     - 0.338 ns
   * - Clock trunks
     - none off the rule among 2,795
     - none among 2,591
     - none among 2,051
     - none among 2,613 (r25: 1 of 2,644)
   * - Current density, worst piece
     - 35.3%
     - 57.0% (r24: 71.6%)
     - 34.7%
     - 46.2%
   * - Spare groups and reach
     - 34, 1.63%, 152 um of 180
     - 25, 1.28%, 222 um of 250
     - 28, 1.73%, 153 um of 180
     - 26, 1.33%, 221 um of 250
   * - Coverage, lines and branches
     - 99.3%, 98.7%
     - 99.5%, 98.3%
     - 99.3%, 98.7%
     - 99.5%, 98.3%
   * - Mutants, all and control
     - 90%, 95%
     - 90%, 95%
     - 90%, 95%
     - 87%, 95%

The slices' figures repeat runs r24 and r25. The 23-lane top's global route ends with more
edges over the adjusted capacity than in r24, all with free tracks and no
violation after detailed routing. The 23-lane top's supply via stack, at
71.6% of its limit in r24, reads 57.0% with this placement.

Flat timing across the levels:

.. code-block:: text

   23-lane part
   FLAT TIMING PASS func slow_1p08V_125C: setup 0.105 ns, hold 0.191 ns
   FLAT TIMING PASS func fast_1p32V_m40C: setup 1.148 ns, hold 0.099 ns
   FLAT TIMING PASS shift slow_1p08V_125C: setup 4.617 ns, hold 0.191 ns
   FLAT TIMING PASS shift fast_1p32V_m40C: setup 6.254 ns, hold 0.099 ns
   8-lane derivative
   FLAT TIMING PASS func slow_1p08V_125C: setup 0.187 ns, hold 0.306 ns
   FLAT TIMING PASS func fast_1p32V_m40C: setup 1.238 ns, hold 0.086 ns
   FLAT TIMING PASS shift slow_1p08V_125C: setup 4.475 ns, hold 0.306 ns
   FLAT TIMING PASS shift fast_1p32V_m40C: setup 6.164 ns, hold 0.086 ns

What failed on the way
----------------------

CI on the first clean clone of the mends failed one step of 13 at the
23-lane part: the top's placed slack with ideal clocks was -0.028 ns, from
``rpt_ready`` into the report count, which ``signoff/pending`` no longer
listed. It is the class of runs r23 and r24, and the repair after the tree
closes it, so the row is back, with the derivative's updated to -0.081 ns.
The next clean run passed (below).

A sign-off run of the 23-lane slice, started early as a check of the new
machine, ended in an error of its gate-level simulation ("Pin not found:
'burst_cut_bad'"): the RTL was being changed in the same tree while it ran.
It was stopped, and the sign-off of this record ran in a clean clone.

The project's check of the hand-off views failed at the 23-lane top, on two
of 756 arcs at each corner, both of them the hold arcs of ``psel``:

.. code-block:: text

   psel                   hold_rising    rise     1.3450    1.3142   +0.0308  miss
   psel                   hold_rising    fall     1.4041    1.3701   +0.0340  miss
   cid_top slow: 756 arcs compared, 2 failed, tolerance 0.005 ns + 1.0%

The view asks 31 to 34 ps more hold at the slow corner than the routed top
needs (20 at typical, 12 to 15 at fast), on the safe side for a level that
reads it. The routed worst hold path from ``psel`` now ends at the new
``u_apb_regs.decoded`` flop. With that flop's input gate disabled, the view
writer's arc equals the routed timing of the next path to ``error``, and the
offset is the same at every input slew of the table, so the excess lies in
how the view writer times that one path. Its cause was not found, and the
check failed in this run. Run r27 gives the flag a form that also clears it
when ``psel`` is low, and there the views of both tops pass. The derivative's top fails the same two arcs by the same amounts (31 ps at the slow corner, 19 at typical, 12 to 14 at fast). Every other own check passed at all four levels.

CI
--

``.ci/run`` on a clean clone of commit ``2fe470c`` with an empty HOME, both
parts side by side at 4 threads each, with the sign-off of this record
running beside it: 1,560 s, ``ci: 28 passed, 0 failed`` (the 23-lane part's
16 steps, the derivative's 10, ``lanes-check`` and its damaged copy).

Not run or not passed
---------------------

* The project's view check at the 23-lane top (above) and at the derivative's top.
* ``signoff run --release``: no release is made of this change.
* The derivative's items left open by run r25 stay open: its scan-input
  budget (design review, row D9), its outlines as locked goals, and its
  placed slack with ideal clocks (``signoff/pending``).
* The race tests run in the unit bench with behavioural slices, at the
  bench's 8 ns and 25 ns clocks, where ``pclk`` meets ``clk`` at eight
  phases. They are not part of the sign-off's bench, so the sign-off's
  mutants cannot be caught by them.
