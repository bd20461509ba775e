Runs
====

One row for each run that decided something. Slack is at the slow corner
with the grade's derates; hold before the clock tree is with ideal clocks.
Overflow is global-route capacity over the adjusted tracks at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, cells)
   * - r00
     - slice
     - placement, 32 lanes
     - +0.373
     - 0
     - -0.483
     - --
     - not routed
     - 655,169
   * - r00
     - top
     - global route, 32 lanes
     - +0.331
     - 0
     - -0.483
     - 2,158 edges
     - not routed
     - --
   * - r01
     - slice
     - placement
     - +0.371
     - 0
     - -0.462
     - --
     - not routed
     - 564,451
   * - r01
     - top
     - global route
     - +0.330
     - 0
     - -0.458
     - 837 edges, 1,571 tracks
     - not routed
     - 505,307

   * - r02
     - slice
     - GDS, sign-off OPEN (mutants, tool)
     - +0.685
     - 0
     - +0.071
     - --
     - 0
     - 578,946
   * - r02
     - top
     - GDS, sign-off OPEN (mutants, tool; levels)
     - +0.571
     - 0
     - +0.043
     - in the accumulator gaps at global route
     - 0
     - 528,310
   * - r03
     - top
     - detailed route, congestion trials
     - +0.623 (flow)
     - 0
     - +0.317 (flow)
     - 67 edges, 70 tracks
     - 0
     - --
   * - r05
     - both
     - GDS, two clean builds compared
     - --
     - --
     - --
     - --
     - --
     - identical
   * - r06
     - both
     - mutant check
     - --
     - --
     - --
     - --
     - --
     - --
   * - r07
     - demodulator model
     - lock rate over the stated ranges
     - --
     - --
     - --
     - --
     - --
     - --
   * - r09
     - slice
     - GDS, SIGNOFF PASS
     - +0.746
     - 0
     - +0.076
     - --
     - 0
     - 561,221
   * - r09
     - top
     - GDS, SIGNOFF PASS
     - +0.293
     - 0
     - +0.042
     - 21 edges, 22 tracks
     - 0
     - 496,532
   * - r10
     - slice
     - GDS, SIGNOFF PASS
     - +0.559
     - 0
     - +0.051
     - --
     - 0
     - 561,595
   * - r10
     - top
     - GDS, SIGNOFF PASS
     - +0.507
     - 0
     - +0.085
     - 18 edges, 19 tracks
     - 0
     - 493,553
   * - r11
     - top
     - detailed route, three trial changes of the flow
     - --
     - --
     - --
     - 21 to 250 edges (best 21, 23 tracks)
     - 0 on the two queue tries; not read on the placement try
     - --
   * - r12
     - slice
     - GDS, SIGNOFF PASS, release
     - +0.559
     - 0
     - +0.051
     - --
     - 0
     - 561,595
   * - r12
     - top
     - GDS, SIGNOFF PASS, release
     - +0.507
     - 0
     - +0.085
     - 18 edges, 19 tracks
     - 0
     - 493,553
   * - r13
     - top
     - global route, RTL trial with one accumulator a psum pair
     - --
     - --
     - --
     - 339 edges (free), 2,750 (held in the gaps)
     - not judged
     - --

   * - r14
     - slice
     - release 1.0 rebuilt, signed off
     - +0.559
     - 0
     - +0.051
     - --
     - 0
     - 561,595
   * - r14
     - top
     - release 1.0 rebuilt, signed off
     - +0.507
     - 0
     - +0.085
     - 18 edges, 19 tracks
     - 0
     - 493,553
   * - r14
     - top, ECO
     - release 1.1, signed off
     - +0.507
     - 0
     - +0.085
     - 0 edges (the edits' global route)
     - 0
     - 493,816
   * - r15
     - slice
     - routed, clock gates; 20.24 mW (release 1.1: 37.17)
     - +0.711 (flow)
     - 0
     - +0.075 (flow)
     - --
     - 0
     - 566,249
   * - r15
     - top
     - routed, clock gates; own logic 8.69 mW (27.65), block 89.7 mW (176.3)
     - +0.361 (flow)
     - 0
     - +0.082 (flow)
     - 69 edges, 92 tracks
     - 0
     - 508,649
   * - r16
     - slice
     - release 1.2; 20.24 mW
     - +0.705
     - 0
     - +0.103
     - --
     - 0
     - 566,249
   * - r16
     - top
     - release 1.2; 89.65 mW in all
     - +0.346
     - 0
     - +0.106
     - 69 edges, 92 tracks
     - 0
     - 509,930
   * - r17
     - slice
     - routed, trunk rule in the router's wire; clock pins at most 0.237 ns
     - +0.761
     - 0
     - +0.029
     - --
     - 0
     - 566,877
   * - r17
     - top
     - routed, trunk rule in the router's wire; clock pins at most 0.256 ns
     - +0.621
     - 0
     - +0.061
     - 93 edges, 106 tracks
     - 0
     - 504,494
   * - r18
     - slice
     - release 1.3 attempt (commit ``25bf3cc``): SIGNOFF PASS
     - +0.747
     - 0
     - +0.079
     - --
     - 0
     - 573,844
   * - r18
     - top, ECO'd top
     - SIGNOFF FAIL at both on the electrical check: 0.813 ns slew on a ``scan_en`` net (0.8 allowed)
     - +0.426
     - 0
     - +0.084
     - 203 edges, 251 tracks
     - 0
     - 516,861
   * - r19
     - slice
     - release 1.3 (commit ``f82a5e6``), base with 26 spare groups: SIGNOFF PASS
     - +0.747
     - 0
     - +0.079
     - --
     - 0
     - 573,844
   * - r19
     - top
     - base with 30 spare groups: SIGNOFF PASS
     - +0.426
     - 0
     - +0.084
     - 203 edges, 251 tracks
     - 0
     - 516,959
   * - r19
     - ECO'd top
     - metal-only ECO on 32 spares, 77 nets rerouted: SIGNOFF PASS
     - +0.426
     - 0
     - +0.084
     - 0 edges (the change's route)
     - 0
     - 516,959
   * - r20
     - slice
     - release 1.3's finished slice timed at 7.14 ns
     - -0.113
     - 103 endpoints
     - +0.079
     - --
     - --
     - 573,844
   * - r20
     - ECO'd top
     - release 1.3's finished top timed at 7.14 ns; flat -0.561
     - -0.434
     - 36 endpoints
     - +0.084
     - --
     - --
     - 516,959
   * - r21
     - slice
     - GDS at 7.14 ns, four builds (a1 to a4), timing only
     - +0.155 to +0.225
     - 0
     - +0.091 to +0.111
     - --
     - 0
     - --
   * - r21
     - top
     - GDS at 7.14 ns, four builds (a1 to a4), timing only
     - +0.017 to +0.071
     - 0
     - +0.062 to +0.092
     - not recorded
     - 0
     - --
   * - r22
     - top
     - release run of ``bfa21ba``: SIGNOFF FAIL, crossings (an entry missing)
     - +0.131
     - 0
     - +0.083
     - 50 edges by 53 tracks
     - 0
     - 514,740
   * - r23
     - slice
     - release 2.0 (commit ``d2b01ca``): SIGNOFF PASS; clock trunks 1 wire off
     - +0.028
     - 0
     - +0.099
     - --
     - 0
     - 578,324
   * - r23
     - top
     - release 2.0: SIGNOFF PASS; clock trunks 2 wires off
     - +0.131
     - 0
     - +0.083
     - 50 edges by 53 tracks, at most 3 on one
     - 0
     - 514,740
   * - r24
     - slice
     - release 2.0 (commit ``d5d77ed``): SIGNOFF PASS, every own check
     - +0.028
     - 0
     - +0.099
     - --
     - 0
     - 578,324
   * - r24
     - top
     - release 2.0: SIGNOFF PASS, every own check
     - +0.096
     - 0
     - +0.097
     - 55 edges by 61 tracks, at most 4 on one
     - 0
     - 515,302
   * - r25
     - top, 8 lanes
     - trial: 2825.76 x 2173.50 um, global route
     - --
     - --
     - --
     - 2,846 edges by 3,812 tracks
     - not routed
     - --
   * - r25
     - top, 8 lanes
     - trial: 2868.48 x 2206.26 um, flow through GDS (flow's figures)
     - +0.179
     - 0
     - +0.232
     - 377 edges by 541 tracks
     - 0
     - --
   * - r25
     - slice, 8 lanes
     - first full pass (layouts of ``5fb7256``): SIGNOFF PASS
     - +0.142
     - 0
     - +0.107
     - --
     - 0
     - 431,205
   * - r25
     - top, 8 lanes
     - spine ends in the margins: SIGNOFF FAIL, DRC NW.b1 once
     - +0.130
     - 0
     - +0.104
     - 6 edges by 7 tracks
     - 0
     - 516,532
   * - r25
     - top, 8 lanes
     - pin-edge row rule: SIGNOFF PASS; clock trunks 1 wire off
     - +0.063
     - 0
     - +0.098
     - 24 edges by 24 tracks
     - 0
     - 519,399
   * - r26
     - top
     - mends of five port faults, first layout: slack check FAIL
     - -0.126
     - -0.126
     - +0.105
     - --
     - 0
     - --
   * - r26
     - slice
     - one ``make signoff`` of ``cdbd488``: SIGNOFF PASS, layout unchanged
     - +0.028
     - 0
     - +0.099
     - --
     - 0
     - 578,324
   * - r26
     - top
     - ECO on the sign-off's capacitance: SIGNOFF PASS; view check 2 arcs off
     - +0.181
     - 0
     - +0.105
     - 73 edges by 99 tracks
     - 0
     - 517,672
   * - r26
     - slice, 8 lanes
     - SIGNOFF PASS, layout unchanged
     - +0.142
     - 0
     - +0.107
     - --
     - 0
     - 431,205
   * - r26
     - top, 8 lanes
     - SIGNOFF PASS; view check 2 arcs off
     - +0.201
     - 0
     - +0.086
     - 28 edges by 30 tracks
     - 0
     - 516,705
   * - r27
     - slice
     - one ``make signoff`` of ``97d35f0``: SIGNOFF PASS, every own check
     - +0.028
     - 0
     - +0.099
     - --
     - 0
     - 578,324
   * - r27
     - top
     - decode flag follows ``psel``: SIGNOFF PASS, every own check
     - +0.060
     - 0
     - +0.094
     - 159 edges by 195 tracks
     - 0
     - 513,646
   * - r27
     - slice, 8 lanes
     - SIGNOFF PASS, every own check
     - +0.142
     - 0
     - +0.107
     - --
     - 0
     - 431,205
   * - r27
     - top, 8 lanes
     - SIGNOFF PASS, every own check
     - +0.215
     - 0
     - +0.097
     - 29 edges by 40 tracks
     - 0
     - 522,045

From r02 on, slack and hold are the sign-off command's, worst over modes and
corners, with extracted parasitics, unless marked as the flow's. Area is the
standard-cell area of the finished level.

Records: ``r00_trial_32_lanes.rst``, ``r01_trial_placement.rst``,
``r02_first_full_pass.rst``, ``r03_top_congestion.rst``,
``r04_clock_trunks.rst``, ``r05_repeatable_builds.rst``, ``r06_mutants.rst``,
``r07_acquisition.rst``, ``r08_power_feed_and_antennas.rst``,
``r09_release.rst``, ``r10_release.rst``, ``r11_top_overflow.rst``,
``r12_release.rst``, ``r13_two_accumulators.rst`` (with its patch in
``patches/``), ``r14_release_1_1.rst``, ``r15_clock_gating.rst``,
``r16_release_1_2.rst``, ``r17_trunks_and_slew.rst`` and
``r19_release_1_3.rst`` (with r18), ``r20_release_1_3_at_140mhz.rst`` and
``r21_first_140mhz_builds.rst``, ``r23_release_2_0.rst`` (with r22),
``r24_release_2_0_trunks.rst``, ``r25_derivative_first_pass.rst``,
``r26_top_port_faults.rst`` and ``r27_decode_flag.rst``. ``signoff.csv``
holds the figures that the sign-off command recorded, last in r27 (commit
``97d35f0``) for all four levels. Run
r04 and r08 settled their classes on the layouts of r09 and have no rows of
their own.
