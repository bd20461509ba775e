r20: release 1.3's layouts timed at 7.14 ns
============================================

Before any change for the 140 MHz grade, we timed release 1.3's finished
layouts of run r19 (the base's slice and the top after its metal-only ECO)
with ``clk`` at 7.14 ns. The run is ``signoff run --only
slack,clocks,electrical`` at each level, each with its own ``--out``, from a
copy of commit ``d636cd6`` whose two functional SDCs and locked limits carry
7.14 ns and nothing else, and ``make flat-timing`` on the same reports. A
one-off report of every violating flat endpoint (``report_checks -format
end``) gave the flat counts. Hold, clocks and the electrical checks passed at
both levels; only setup failed.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ns)
     - Failing endpoints
     - Hold (ns)
   * - slice
     - -0.113
     - 103 of 10,143
     - +0.079
   * - ECO'd top (slices by their views)
     - -0.434
     - 36 of 9,189, and the slice view's minimum period (-0.194)
     - +0.084
   * - flat, ``func`` slow
     - -0.561
     - 453
     - +0.274 (fast corner +0.085)

The flat shift mode passed at both corners (setup +2.206 and +6.812 ns).

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints, level (flat)
     - Worst, level (flat), ns
   * - ``smp_valid`` into the ingress's 29 enabled edge flops
     - 29 (29)
     - -0.434 (-0.56)
   * - ``smp_valid`` into the ``smp_ready`` flop
     - 1 (1)
     - -0.093 (-0.22)
   * - ``smp_bank0`` read into ``sample_data0``
     - 24 (96)
     - -0.113 (-0.11)
   * - ``rep_bank0`` read into ``replica_data0``
     - 24 (96)
     - -0.108 (-0.11)
   * - ``rep_bank1`` read into ``replica_data1``
     - 24 (96)
     - -0.076 (-0.08)
   * - ``smp_bank1`` read into ``sample_data1``
     - 24 (96)
     - -0.054 (-0.05)
   * - demodulator ``valid_3`` into ``product_c``
     - 2 (8)
     - -0.095 (-0.10)
   * - demodulator ``z_q`` into ``amplitude``
     - 2 (8)
     - -0.076 (-0.08)
   * - lanes ``group_first`` into a lane
     - 1 (7)
     - -0.035 (-0.15)
   * - settings ``demod_settings`` into ``step_slot``
     - 2 (8)
     - -0.033 (-0.03)
   * - collector ``slice`` into the dispatcher's ``record_count``
     - 1 (1)
     - -0.085 (-0.09)
   * - accumulator ``read_flops`` and ``read_select`` into ``total``
     - 2 (2)
     - -0.069 (-0.07)
   * - ``scan_in`` into a slice's first scan flop (``func``)
     - 3 (3)
     - -0.029 (-0.10)
   * - ``u_slice0`` to ``u_slice3`` minimum period in the slice view
     - 4 (--)
     - -0.194

Each SRAM's read and input slack, against its lead in r19's clock stage:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead (ns)
     - Read slack (ns)
     - Worst input (ns)
   * - ``smp_bank0``
     - 0.441
     - -0.113
     - +5.028 (``A_DIN``)
   * - ``smp_bank1``
     - 0.452
     - -0.054
     - +5.110 (``A_DIN``)
   * - ``rep_bank0``
     - 0.438
     - -0.108
     - +5.091 (``A_MEN``)
   * - ``rep_bank1``
     - 0.457
     - -0.076
     - +4.976 (``A_MEN``)
   * - ``psum0``
     - 0.750
     - +0.095
     - +1.493 (``A_DIN``)
   * - ``psum1``
     - 0.987
     - +0.377
     - +1.299 (``A_DIN``)
   * - ``psum2``
     - 1.915
     - +1.216
     - +1.476 (``A_DIN``)
   * - ``psum3``
     - 1.896
     - +1.227
     - +1.600 (``A_DIN``)
   * - ``rpt_queue``
     - 0.690
     - +1.400
     - +4.941 (``A_MEN``)

Over these nine SRAMs the read slack follows 0.862 times the lead less a
constant, as the design review's T1 derives: ``rep_bank0`` and
``smp_bank0`` both read about -0.11 ns at 0.44 ns, so each needs about
0.25 ns more lead. The partial-sum SRAMs' control inputs kept 1.9 ns or more
at leads of up to 1.9 ns, so the miss that review row T2 expected did not
show on these layouts.

Diagnosis and what followed
---------------------------

Two classes are the design's and were fixed at their cause: the sample bus
(the enable of 29 flops and the ready flop read the port, review row T3) and
the slice's SRAM reads (leads aimed at 0.5 ns, row T1). The rest are paths
that had about 0.8 ns of slack at 8 ns and were never pushed by synthesis or
repair, and they were left to a build at 7.14 ns. The carrier loop, the
derotator, the report stream, ``irq``, the slice's functional ports and the
clock-gate enables did not miss. The fixes chosen are in the specification,
section The 140 MHz grade; the builds that followed are run r21.

Not run: the sign-off's other checks on these layouts, power at 140 MHz, and
the shift mode at the level runs (the flat shift mode above passed).
