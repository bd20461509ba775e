r06: the mutant check
=====================

Up to r02 the sign-off's mutant check failed before it drew a mutant: with no
mutant on, 9 of the 11 bench runs failed on the command's own copy of the
RTL. Its harness wrote the field stores at a variable position (for example
``context_carrier[3 * slice +: 3] <= header_carrier``) back as part-selects
with a negative start, which its simulator evaluated wrongly. The pending list
carried this as a fault of the command.

Fix
---

The five such stores (``pair_tag``, ``pair_cos`` and ``pair_sin`` in the burst
receive, ``context_carrier`` in the collector and ``carrier_length`` in the
settings receiver) are now written with one decoded write per field, which
changes no function; the finished netlists are proved equal to the RTL. The
check then ran at both levels (``signoff run signoff/NAME.toml --only
mutants``, each into its own folder).

Survivors and tests
-------------------

The slice then missed the bar on the modules' draw by one mutant. The
survivors pointed at corners of the demodulator that no run reached. A new
short run, ``loops``, writes settings between bursts and takes the
demodulator to the edges of its range (verification page, section Runs).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before ``loops``
     - After
     - Bar
   * - slice
     - all modules
     - 24 of 30
     - 28 of 30
     - 26
   * - slice
     - control logic
     - 17 of 20
     - 19 of 20
     - 14
   * - top
     - all modules
     - 28 of 30
     - 29 of 30
     - 26
   * - top
     - control logic
     - 19 of 20
     - 19 of 20
     - 14

Three slice survivors cannot be seen at the ports, and they stay as
survivors. The reset of ``pass_index`` is never needed, because ``start``
reloads it before ``running`` rises and it is read only while running. The
first stage of the reset synchronizer, left unreset, only lets the slice
leave reset one cycle earlier, which the specification does not fix. A load
of ``word_offset`` one cycle early is read two cycles later, and the strobes
are at least three cycles apart.

The planted faults of ``tests/faults`` stay in the sign-off, and one of them
(``no_restart``) was written again against the decoded length writes.
