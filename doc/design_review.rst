Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second review of the plan
added four cases. Each row below gives the failing case as found, its
severity, what the design does about it, and the test or run that covers it.
Bench runs are named by their ``+test`` argument (see the verification page);
model checks are the named checks of ``tests/check_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One carrier at integration length 1 has bursts in four slices, so its
       dumps interleave and a per-carrier peak register merges two bursts
     - serious
     - One peak and noise context per slice, committed after the burst's last
       pass; the floor is updated in dispatch order
     - ``overlap`` (lengths 1, 2, 3, phases 10, 200, 70, 130); model check
       R1 contexts
   * - R2
     - Dispatch to the lowest free slice pairs bursts in one slice and halves
       throughput
     - serious
     - Burst m goes to slice m mod 4; ``smp_ready`` waits between bursts for
       that slice's free bank
     - ``workload`` (light, then saturated; ``burst_cycles`` against the goal)
   * - R3
     - At L = 40 the last pass carries phases 256 to 279, which alias onto
       phases 0 to 23
     - serious
     - Lanes at phase 256 and above are invalid and never leave the slice
     - ``phases`` (0, 4, 255) at the design's LANES and at LANES = 40; model
       check R3 bound; slice unit bench at 40 and 8
   * - R4
     - The carrier loop locks at a multiple of 90 degrees that changes per
       burst, so coherent sums cancel
     - serious
     - A 16-symbol unique word resolves the quadrant before the estimate is
       sent
     - ``phases`` (host phases 20, 110, 200, 290 at length 4); model check
       R4 rise (verification page, section Model checks)
   * - R5
     - A malformed burst or ``rst_n`` mid-burst never raises its start
       request and hangs the dispatch order
     - serious
     - A malformed burst keeps its place and runs with its lanes at zero;
       after ``rst_n`` the ingress waits for a first flag
     - ``malformed`` (300, 700, cut at 200, ``rst_n`` mid-burst, recovery)
   * - R6
     - Partial sums start from power-up contents, so the first window adds to
       random words
     - serious
     - The first burst of an integration writes instead of adding; the floor
       starts undefined and reports wait for it
     - ``core_reset`` (mid-window reset); the four-state run (``make
       xcheck``); the sign-off gate simulation from three random starts and
       all ones, on the synthesized and final netlists (run r02)
   * - R7
     - Settings held twice: a core reset alone returns the slices to defaults
       while readback shows the programmed values
     - serious
     - The APB registers are the one copy; every setting is replayed after
       either reset and ``smp_ready`` waits for the replay
     - ``core_reset``, ``apb_reset`` (boot while ``rst_n`` is held included)
   * - R8
     - The demodulator estimate of 11,000 cells is low, which moves LANES
     - serious
     - The demodulator was written first and counted; LANES follows the rule
     - Run: first slice synthesis, 14,730-cell demodulator, LANES = 23
       (plan, section Size)
   * - R9
     - The planned slice outline has no room at 62% utilization
     - serious
     - The slice is sized from its synthesized area, and the die from the
       slices and the spine
     - Run: floorplan check of the placed slice (floorplan page)
   * - R10
     - A settings change lands under a burst in flight and a code change of
       several writes tears
     - minor
     - Settings latched per bank pair at the first beat; code through a
       shadow and an apply write
     - ``settings``
   * - R11
     - Capturing only the LFSR state costs a window refill per pass, 256
       cycles a burst at L = 32
     - minor
     - The L-chip window for the next pass is captured during the current one
     - ``workload`` (throughput); slice unit bench (passes 512 cycles apart)
   * - R12
     - An APB access in the two ``pclk`` cycles after ``presetn`` is lost or
       hangs
     - minor
     - ``pready`` is low while the APB side's synchronized reset is asserted
     - ``apb_reset`` (writes in the first and second cycle)
   * - R13
     - Counters fed through the handshake undercount drops
     - minor
     - Counters count in ``clk`` and their values cross
     - ``queue_full``
   * - R14
     - Four 22x12 multipliers put the derotator over its share of the top
     - minor
     - Two multipliers shared over the two-cycle update slot
     - Run: synthesized count of collector and derotator (plan, section Size)
   * - R15
     - The SRAM read path leaves about 0.3 ns, and a bank multiplexer before
       the read flop takes it to zero
     - minor
     - Read flop first, multiplexers after it; SRAM clock pins on an early
       branch of the tree
     - Run r02: after the tree, at slow with extracted wires, each SRAM
       clock leads its read flops by 0.41 to 0.58 ns and the SRAM reads keep
       +0.55 to +1.87 ns of slack (floorplan page, section Clock tree and
       routing)
   * - R16
     - 125 north ports at the default spacing do not fit the 40 um channel
     - minor
     - Pins placed by script at one-track spacing: the report stream and
       ``irq`` in the channel mouth, and since r03 the APB over the west
       margin, above its registers
     - Runs r02 and r03: global route of the placed top (floorplan page)
   * - Second review 1
     - A code, length or enable change in mid-integration mixes two codes in
       one dump and tests it against a stale floor
     - serious
     - The change restarts the carrier's integration, discards its floor and
       holds reports until it has formed again
     - ``settings``, ``overlap``; model check review 1 restart
   * - Second review 2
     - A bad burst's zero lane sums form a zero floor, and the next noise-only
       dump is reported
     - serious
     - A dump with a bad burst neither forms nor moves the floor
     - ``malformed``; model check review 2 floor
   * - Second review 3
     - A first flag inside a burst when the next slice has no free bank loses
       the valid burst
     - serious
     - The ingress holds the new first sample and up to two after it, and
       ``smp_ready`` falls until the slice is free
     - ``malformed``; model check review 3 cut
   * - Second review 4
     - The setup derate leaves out the early 5% at the slow corner, so an
       input path with 20 ps of slack misses the grade by 40 ps
     - serious
     - The grade sets 0.95 early with 1.1025 late for setup at the slow
       corner, and checks hold there too
     - Constraints: the grade's derates as the sign-off command reads them
       (``signoff run --early`` in CI)

Demodulator change
------------------

The change to the demodulator after RTL freeze (head start at half rate,
unique word sought at P, P-1 and P+1) got the same review. Rates are those
of ``tests/acquisition.py`` as the demodulator specification, section
Acquisition, gives them, and bench cases are those of the demodulator's unit
testbench. This review graded D1 high, D2 to D5 medium and D6 and D7 low.
The table below puts high as serious and the other two grades as minor, the
scale of the table above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Every burst within 1 sample of the initial timing phase was said to
       lock, but 20,000 bursts from seed 50001 lost 6 of 10,053 there, and
       two lost bursts lay 1.18 and 1.24 samples off against the stated
       1.3
     - serious
     - The rate is stated as measured: at least 99.8% within 1 sample
       (99.93% over 100,000 bursts, bound 99.90%). The script tests that
       rate instead of every burst, and the 1.3-sample claim is gone
     - ``tests/acquisition.py`` at its defaults (20,000 bursts, seed 1), from
       seeds 20001 to 80001, and with ``--bursts 100000``
   * - D2
     - P is accepted from 0 to 112, but an early word loses bursts: at P 0
       only 97.8% lock within 1 sample, and at P 16 83.6% from 1 to 2
       samples
     - minor
     - The rates are stated for P from 56 to 112. An earlier word is still
       accepted and loses more
     - ``--position 56`` and ``--position 112``; 48, 40 and 0 below the range
   * - D3
     - The timing that the channelizer must meet was stated only for the
       demodulator, while settings word 3 serves all eight carriers, so every
       carrier must arrive within 1 sample of one common phase
     - minor
     - The interface specification gives the burst content at the sample
       bus: one timing phase within 1 sample, host 300 to 1,000, Es/N0 25 to
       42 dB, offset within +/-2e-3 cycles a sample, word at P from 56 to
       112
     - The acquisition runs over those ranges (D1)
   * - D4
     - No carrier frequency range was stated, and the rates were measured at
       zero offset only. At 3e-3 cycles a sample 297 of 300 bursts lock
     - minor
     - The offset range is +/-2e-3 cycles a sample, drawn uniformly in every
       acquisition run
     - ``tests/acquisition.py`` (offset drawn by default), and
       ``--frequency 0`` for comparison
   * - D5
     - Kp and Ki accept 0 to 15 with no usable range. At host 1,000, Kp 1
       locks 4 of 150 bursts and Ki 3 locks 1
     - minor
     - The rates are stated for Kp 3 at Ki 6 and Ki 6 to 8 at Kp 3. With the
       offsets drawn, Kp 2, 4 and 5 and Ki 5 and 15 miss them
     - ``--kp 2``, ``--kp 4``, ``--kp 5``, ``--ki 5``, ``--ki 8`` (seeds 1
       and 20001), ``--ki 10``, ``--ki 15``
   * - D6
     - A burst was said to have 130 or 131 symbols, but the timing phase
       range gives 129 to 132 (seed 4244, phase 195.68 degrees, timing
       3.67, host 611, 37.9 dB, initial phase 2 gives 129)
     - minor
     - Corrected, with the count from the final timing phase. The symbol
       counter and the bound on the time to ``done`` already allow for it
     - Unit bench cases symbols 129 and timing walk late and early (129 and
       132 symbols), bit for bit in both simulators
   * - D7
     - The 99% from 1 to 2 samples is an average over a uniform draw, and
       falls to 98.95% from 1.9 to 2 samples
     - minor
     - Stated as an average, with the rate by quarter-sample band
     - ``tests/acquisition.py`` prints every band

Clock gating
------------

The clock gating of release 1.2 (specification, section Clock gating) got the
same review, by a reviewer with no part in it who was given the requirements
and the specification with that section. The reviewer read the RTL and ran
the gate check and one small testbench of their own. The review found no
reachable state in which a gate drops an edge that the ungated design needs.
Rows G2 and G3 were graded serious, G5 serious if it failed, the rest minor.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The settings sender's ``item`` and ``data`` were said to hold still
       through an APB reset, but ``launch`` is high in that reset, so with
       item 3 in flight they reload item 0 at the next ``pclk`` edge. The
       core has taken the item within three ``clk`` edges, about 1 ns before
       that edge (shown in simulation). Release 1.0 behaves the same
     - minor
     - The comment is corrected. The behaviour is release 1.1's function and
       stays; the replay after the reset rewrites every setting
     - ``apb_reset`` (the bench's APB reset run); listed under Not covered
       on the verification page
   * - G2
     - No run of the gated design existed, while the specification cited
       run r15 and a record of the gates' timing
     - serious
     - Run r15 judged the gates on routed layouts of both levels, and the
       release run r16 signed them off
     - Runs r15 and r16
   * - G3
     - The specification still said that a change goes in as an ECO on
       release 1.0 and that ``make`` rebuilds release 1.0
     - serious
     - Section Sign-off and releases states that release 1.2 reopens the RTL,
       and why; releases 1.0 and 1.1 are built from their commits
     - Release run r16 from a clean checkout
   * - G4
     - Enables were said to come from free-running registers, but most come
       from registers behind the same gate, which launch after the gate's
       insertion delay
     - minor
     - Text corrected; the worst clock-gating slack at each level is in the
       run record
     - Runs r15 and r16 (sign-off ``slack``)
   * - G5
     - Gated registers on port paths (``lsum_data``, ``rpt_data``, the APB
       settings) may arrive outside the sign-off's port window of the mean
       clock arrival, since nothing balances gated leaves against free ones
     - serious if it fails
     - The sign-off's ``clocks`` check judges it on the finished layouts
     - Runs r15 and r16 (sign-off ``clocks``)
   * - G6
     - The collector's answer gate opens only when an answer is due, not on
       every ``lsum_valid``, so it is narrower than its registers' load
       condition
     - minor
     - The specification states the exception, and an assertion in the
       collector fails any ``lsum_valid`` that comes when no answer is due
     - Every bench run (assertion in ``cid_collector``)
   * - G7
     - The clock-trunk report treats a clock gate as a leaf load, so a net
       that feeds gates gets the default rule
     - minor
     - Kept: a gate is a sink of the free tree, like a register, and the tree
       below it has trunks of its own, which get the rule
     - ``make clock-trunks`` on the finished layouts of r16
   * - G8
     - The open shares (demodulator 6%, lanes 68%) are those of the workload
       run, whose bursts come at about 71% of the stated throughput. At full
       throughput the lane gates would be open at least 95% and the
       demodulator's at least 8%
     - minor
     - The power goals are stated on the workload run, the same activity as
       release 1.1's figure. The integration notes give a figure at full
       throughput, from the lanes' and demodulator's measured power
     - Integration notes, section Power
   * - G9
     - The gate check runs at 23 lanes only, with ``scan_en`` and
       ``test_mode`` low, from a zero start and without resets at random
       times. The 92 lane hold gates are not checked
     - minor
     - The check also runs at 40 lanes on two runs. The rest is listed as
       limits of the check on the verification page. A lockstep probe of the
       slice against release 1.1 on random stimulus with random resets at 8,
       23, 32 and 40 lanes found no difference, but it is not part of the
       project
     - ``make gate-check-lanes40``; verification page, section Clock gates
   * - G10
     - The reason for leaving the slice's input registers ungated quoted the
       top's 2.5 ns sample-bus budget; the slice's own inputs arrive 4.0 ns
       into the cycle
     - minor
     - Corrected
     - None needed

Spare cells and metal-only ECO
------------------------------

The spare-cell plan and the metal-only ECO of release 1.3 (specification,
section Floorplan and spare cells; integration notes, sections Spare cells
and Metal-only ECO) got the same review, by a reviewer with no part in it who
was given the requirements, the plan, the scripts and the change, and a trial
build of the base and the ECO'd top. The reviewer checked the change's spare
logic against the patched RTL exhaustively in a small script of their own,
ran the flag in a simulation with ``presetn`` cut into a read, and read the
trial build's netlists and logs. S1 and S2 were graded serious, S3 to S5 and
S8 medium, S6 and S7 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The change took ``read_enable`` from the GATE net of the read's clock
       gate, which already had 8 loads, so the ECO'd top had 9 on it and
       failed the sign-off's electrical check at every corner
     - serious
     - The stage takes each source from the net of its repeater tree that
       carries the same value and has a load free under the fanout limit,
       and stops if there is none
     - The ECO'd top's sign-off, electrical check (release run)
   * - S2
     - With the spare path, a clean ``make signoff`` built neither the
       changed sources' design file nor their synthesis, which the ECO's
       sign-off reads
     - serious
     - ``make eco`` builds both
     - The release run from a clean clone
   * - S3
     - A ``STATUS`` read that ``presetn`` cuts after the core took it clears
       the flag unseen, while the interface page said every drop shows in
       exactly one read
     - medium
     - The interface page states the case. The core cannot tell a cut read
       from a whole one, and ``COUNT_DROPPED`` still counts the drops
     - ``drop_cut`` in ``make bench`` (release 2.0): two drops, then
       ``presetn`` cuts the ``STATUS`` read 105 ns after the read's ``pclk``
       edge; the next read gives 0x1005 and ``COUNT_DROPPED`` 2, and a later
       drop reads 0x100D and then 0x1005. It is not in the sign-off's bench,
       which has its twelve runs
   * - S4
     - The reach held only for cells with synthesis names, which also let
       repair's rebuilt logic gates and cells under other instance names off,
       while the plan said every cell
     - medium
     - The reach now holds for every cell but the buffers and inverters that
       the layout adds, and the plan states the pin pockets' exception
     - Floorplan check on the finished layouts (release run)
   * - S5
     - A spare was taken as free by name, so a later ECO could pick one that
       this change uses, and the check counted used spares as spares
     - medium
     - A spare is free only while its inputs are tied and its output open;
       used spares are held again, and the check reports free spares by kind
     - Floorplan check of the ECO'd top (release run)
   * - S6
     - A port's value was read from every output behind the port's net,
       whatever the cell, so a port without its own input buffer could give
       an inverted value
     - minor
     - A port must be read by one buffer alone, and repeater trees are
       followed with their inversions counted
     - Equivalence of the ECO'd netlist with the patched RTL
   * - S7
     - The clock walks of the stage and of the check passed any cell with an
       ``A`` pin and no ``GATE`` pin, so a spare flop clocked through logic
       would pass
     - minor
     - Both follow buffers alone
     - Floorplan check (release run)
   * - S8
     - The trial top missed hold in shift by 14 ps at the slow corner on
       ``u_settings_sender.request`` into the receiver's synchronizer,
       where the flow's extraction read +6 ps
     - medium
     - The shift stage repairs hold to a 50 ps margin
     - The top's sign-off, slack check (release run)

The 140 MHz grade
-----------------

The plan's section on the 140 MHz grade (specification, section The 140 MHz
grade) was reviewed before any design work by a reviewer with no part in it,
who was given the requirements, the plan, the locked limits at 7.14 ns and
release 1.3's documents, and who hunted faults against the budgets. T1 to T3
were graded serious. The reviewer's minor point, that the 8.0 ns bounds on
``rst_n`` and on the crossings were still safe but no longer had their
stated reasons, is covered by restating them (constraints page, section
Exceptions).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The plan asked for 0.64 ns of SRAM clock lead plus the wire, but the
       read check takes the flops' branch early and the SRAM's late, so it
       credits about 0.86 of a lead measured on late arrivals. With
       release 1.3's leads of 0.44 to 0.46 ns every slice SRAM read fails
       at 7.14 ns, and the tap search settled for shorter leads when
       blocked
     - serious
     - The clock stage times the read and input paths at each tap and takes
       the smallest lead that keeps 0.10 ns of read slack, or stops with the
       window that it derived. A tap may also be reached with the buffer on
       the way to the tap net's driver, where a far tap keeps its slew
     - Run r20 (release 1.3's slice reads -0.054 to -0.113 ns at 7.14 ns);
       runs r21, r23 and r24 (each SRAM's window, built lead and read slack)
   * - T2
     - The SRAM's input setup (``A_MEN`` and ``A_WEN``, up to 0.53 ns) was
       left out of the upper bound, and the partial-sum SRAMs' leads of
       0.86 to 1.67 ns behind the accumulator's one read gate were taken to
       leave their control pins about 0.5 ns short at 7.14 ns
     - serious
     - Each SRAM's window has its upper bound from the timed input paths
       with the SRAM's setup, and the clock stage stops where a tap would
       break it. Release 1.3's layouts at 7.14 ns showed no such miss (the
       tightest input, a partial-sum ``A_DIN``, had +1.30 ns behind leads
       of up to 1.9 ns), and the built leads lie 1.1 ns or more below their
       windows' tops, so the read gate is not split
     - Run r20 (every SRAM input's slack at 7.14 ns); runs r21, r23 and
       r24 (window tops and input slack)
   * - T3
     - The ingress already captured the bus at the west pins, but
       ``smp_valid & smp_ready`` enabled 29 of its flops and ``smp_ready``
       was computed from the port's flags: 2.21 ns used at 8 ns against
       1.70 ns at 7.14 ns
     - serious
     - No gate between a sample-bus pin and its flop. The plan's ready flop
       fed from registered flags would react a cycle late, after a last beat
       stay high for one more cycle, take the next burst's first beat and
       then have to fall inside that burst whenever the next slice is not
       free, which the locked bench fails. ``smp_ready`` is instead release
       1.3's ready moved behind the pin registers, a few gates from registered
       products, so the skid buffer keeps three entries. The pin registers
       and the flops behind ``smp_ready`` sit in a band at the west pins, and
       a pin register that needs hold delay gets one two-stage cell
     - ``malformed``, ``gaps`` and ``overlap`` with the bench's rule on when
       ``smp_ready`` may fall (all 14 runs, ``burst_cycles`` 1,578.1 as in
       release 1.3); run r20 (-0.434 ns) and runs r21 and r23 (sample-bus
       and ``smp_ready`` port slack)

The design for the grade (ingress, report count, squarer select, SRAM clock
branch, sample-bus band and hold cells, the placed slack's lead, the restated
exceptions) got the same review, by a reviewer with no part in it who was
given the requirements, the plan, the changed sources and scripts, and the
reports of release 1.3's layouts at 7.14 ns (run r20) and of the first two
140 MHz builds. The reviewer proved the new ``smp_ready`` and the new report
count equal to release 1.3's in every cycle (a formal comparison of the old
and new modules from reset, with the bus, ``open``, ``head_pop`` and
``rst_n`` free, which fails on a deliberately broken copy), walked the netlist
from every sample-bus pin to its first flop, and timed two builds at both
corners. V1 was graded serious, V2 to V4 minor. Areas checked without a
fault: the crossings' and ``rst_n``'s restated bounds, the placed slack's
planned lead (the clock stage holds the read margin itself), the SRAM taps'
read and input slack after routing, read and input hold at the fast corner,
and a reset glitch on the combinational ``smp_ready``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Each sample-bus pin register got a one-stage hold cell (0.08 ns at
       the fast corner), which left about +0.09 ns of hold against the
       flow's 0.1 ns margin, so repair stacked a four-stage cell of 0.65 ns
       behind it, and the bus missed setup by 0.021 to 0.073 ns in two
       builds (``smp_q[5]``, ``smp_q[6]``)
     - serious
     - One two-stage cell (0.12 to 0.16 ns at the fast corner) on each pin
       register that needs hold, and the nets on either side held from
       repair; the plan budgets it
     - Run r23 (every sample-bus pin's setup and hold at sign-off)
   * - V2
     - ``smp_ready`` was said to be two gates behind flops with one load
       each; the built path is five levels, and ``ready_valid`` has three
       loads. Its timing holds (+0.565 ns setup, +0.154 ns hold)
     - minor
     - The plan, the review's row T3 and the module's header say what is
       built
     - Run r23 (``smp_ready`` port slack)
   * - V3
     - The partial-sum SRAMs' windows were said to reach 3.5 ns and more;
       psum0 and psum1 reach 2.4 to 2.7 ns
     - minor
     - The plan gives each SRAM's derived window from the build (the
       conclusion stands: in the release build the leads lie 1.1 ns or more below
       the tops)
     - Run r23 (the clock stage's windows)
   * - V4
     - The interface page still gave the core clock as 125 MHz (8 ns), as did
       the integration notes, the verification page and the top's page
     - minor
     - Restated for 7.14 ns, with the 125 MHz grade named
     - --

The 8-lane derivative
---------------------

The plan's section on the 8-lane derivative was reviewed before any design
work by a reviewer with no part in it, who was given the requirements, the
plan with that section and release 2.0's documents and sources, and who
hunted faults in ordinary operation, at the limits and against the budgets.
The reviewer confirmed the throughput arithmetic, the slice outline of about
1.03 mm2, and that the pass counters, the last-pass flags and the header's
pass index hold 32 passes. D1 and D2 were graded serious, D3 to D6 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The top's outline followed the spine's need at release 2.0's density
       as a length, which gives a 3,051.84 by 2,347.6 um die, release 2.0's
       own, and puts the added length at the spine's ends, far from the
       centre block where its global route ends over capacity
     - serious
     - The die follows the slices at 1.3:1 with release 2.0's spine, and the
       spine grows in height, never in length, if that placement routes
       worse. Run r25 placed both: at 2,825.76 x 2,173.50 um the top routes
       far worse, and at 2,868.48 x 2,206.26 um with a 546 um spine the
       spine's ends, each 91 um shorter than release 2.0's, still pushed the
       dispatcher and the power unit into the centre block. Each end
       therefore reaches 140 um up and down into the margins beside the
       slices (floorplan page, section The 8-lane derivative)
     - Run r25 (free placement area and first global route at each of the
       three floorplans, against run r24's 55 gcell edges)
   * - D2
     - The two slices share module name, ports and RTL files, and the
       sign-off's levels check finds a block's run by GDS checksum and top
       name only, so a top timed on the other part's slice Liberty passes
     - serious
     - Each slice build records the lane count of its final netlist and a
       checksum of every view, and ``make lanes-check`` fails unless each
       top's configuration names the slice views of a build with its own
       ``CID_LANES``; it runs in CI and in ``make signoff``
     - ``make lanes-check``, and ``make lanes-check-damaged``, which swaps
       the two parts' views in copies of the configurations and must fail
       on both (run r25)
   * - D3
     - The locked ``workload`` run measures 31 intervals from offset slices,
       which at L = 8 averages 4,044 cycles, below the 4,096 that 32 passes
       in four slices allow; a slice as slow as 4,387 cycles would still pass
     - minor
     - A new case, ``rounds``, measures four whole rounds of four bursts
       after four rounds to settle, and the locked run stays beside it
     - ``rounds`` at L = 8: 4,101.0 cycles, against 4,096 and the goal of
       4,300.8 (``make bench``, run r25)
   * - D4
     - The planted fault that lets invalid lanes leave the slice is
       identical to the design at L = 8, where the last pass has eight
       valid lanes, so the faults check would fail on it
     - minor
     - Left out of the derivative's configurations, with that reason
     - The faults check of both derivative levels' sign-off runs (run r25)
   * - D5
     - The bench at L = 8 runs about 2.5 times as long as at 23 lanes, and
       the mutant check repeats it at two more levels
     - minor
     - CI runs the two parts side by side, each in its own build folder
     - CI on a clean checkout with an empty HOME: 1,442 s for both parts
       and the view checks, with a sign-off run beside it (run r25)
   * - D6
     - The plan said the collector drains a pass in 18 cycles at L = 8 and
       that the shorter spine has 17% less room
     - minor
     - About 28 cycles a pass as the RTL pulls them (112 of every 512 for
       four slices), and 12.7% less room as the plan estimated; run r25
       measured 18% less free placement area at the first outline
     - Run r25 (free placement area at each floorplan)

The derivative's first pass (run r25) got the same review, by a reviewer with
no part in it who was given the requirements, the plan, the changed
documents, sources and scripts, and the run's build. The reviewer recomputed
the outlines, the spine's room and the end bands, stepped the surviving
mutant's count, reran the ``rounds`` case and tried the slice-view check with
the other part's files. D7 and D8 were graded serious, D9 to D11 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D7
     - The ``rounds`` figure was only printed. The sign-off's throughput goal
       reads the locked ``workload`` run (0.940), so a derivative whose
       rounds read 4,387 cycles still passed bench and goal
     - serious
     - ``rounds`` holds its mean interval to 134.4 cycles a pass and fails
       above it
     - A planted fault in the derivative top's configuration (a slice that
       raises its pass request in 8 of every 4,000 cycles): ``rounds`` reads
       5,000.0 cycles and fails while ``workload`` passes
   * - D8
     - With the 23-lane LEF and Liberty copied beside the derivative's
       netlist, the manifest was written again by make over them and
       ``lanes-check`` passed
     - serious
     - The manifest is written by the step that writes the views, from the
       routed slice's DEF, and the check holds the LEF's size to the outline
       of the part with the top's lane count. A manifest written again by
       hand over a swapped Liberty still passes, and the LEF's size then
       still fails
     - ``make lanes-check-damaged``: a copy of the derivative's slice folder
       with the 23-lane LEF and slow view fails on the size and both
       checksums
   * - D9
     - The slice's port budgets were carried over, and the scan-input
       budget does not hold at the derivative: the top's wire takes 1.69 ns
       (1.2 allowed) and the slice's clock leads the top's reference by
       0.64 ns (0.9 assumed)
     - minor
     - Stated on the constraints page and kept open: the budgets are derived
       again before the derivative is signed off. Flat timing holds the
       boundary meanwhile (+0.004 ns in run r25, and +0.134 ns at its worst
       path in run r27)
     - ``make flat-timing PART=l8`` (run r25)
   * - D10
     - Figures off the build: the top's cells (23,656 for 23,687), the
       block (111,068 for 111,099), the end bands (129 by 140 um for 124 by
       145 um) and the slice's utilization (63.3% for 63.4%)
     - minor
     - Corrected from the netlists, the DEF and the floorplan check
     - --
   * - D11
     - The README still said that later commits left release 2.0's geometry
       unchanged, although the spare rule moved the 23-lane top's groups
     - minor
     - The README says which commits did and that the main line's 23-lane
       top is signed off again by the next release run
     - Run r25: the sign-off command at the main line's 23-lane top
       (SIGNOFF PASS, 32 checks) and its own clock, flat-timing and
       current-density checks; the next release run
