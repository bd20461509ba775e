Carrier-ID detector: specification
==================================

The detector watches up to eight TDMA return-link carriers of a satellite
monitoring receiver. Every 512-sample burst that the channelizer delivers
carries, under its QPSK host signal, a spread-spectrum carrier ID: a Gold
code of 511 chips, one chip per sample, at a code phase that identifies the
transmitting terminal. The detector demodulates the host, subtracts a
rebuilt replica of it, correlates the residual against the code over 256 code
phases, integrates the correlations coherently over a programmable number of
bursts per carrier, and reports the strongest code phase when it stands out
from the carrier's noise floor.

The block is closed in IHP SG13G2 at 140 MHz (release 2.0; releases 1.0 to
1.3 are the 125 MHz grade) at the slow corner (1.08 V, 125 C) with a 5%
end-of-life derate on top of 5% OCV. Ports and
registers are given in the interface page; this page describes how the block
works. The demodulator has a page of its own.

Levels and data flow
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``cid_top``
     - one
     - ingress, dispatcher, lane collector, derotator, accumulator, power,
       noise and peaks, report queue, APB registers, four partial-sum SRAMs
       and the report SRAM
   * - slice
     - ``cid_slice``
     - ``u_slice0`` to ``u_slice3``
     - burst receive, demodulator, code generator, correlator lanes, pass
       control, settings, two sample and two replica SRAMs

A burst flows west to east: the ingress registers the sample bus, the
dispatcher sends burst m to slice ``m mod 4``, the slice stores and
demodulates it, waits for its start grant, and runs P passes over the
residual. After each pass the collector drains the pass's lane sums, the
derotator turns each by the conjugate of the burst's phase estimate, and the
accumulator adds it into the carrier's partial sum for that code phase. The
last burst of an integration (the dump) sends each total to the power unit,
which finds the peak and the noise, and the report queue takes the result.

The sizing parameter ``LANES`` (L) is set in ``rtl/cid_config.vh``, within the
accepted range of 8 to 40. It is 23, the value that brings the slice nearest
its planned 27,000 cells (section Size), so a burst takes 12 passes.

Throughput
----------

A pass reads the stored burst once at one sample a cycle, so it takes 512
cycles and covers L code phases. A burst needs ``P = ceil(256 / L)`` passes,
4,096 cycles at L = 32. Four slices work side by side, so the block takes one
burst every ``128 * P`` cycles, and the target allows 5% more:
``134.4 * P`` cycles, 1,075 at L = 32. Each slice has about 200 cycles per
burst for the grant, the bank swap and the first pass's window. For that,
receive and demodulation of the next burst run in the other bank pair while
the passes go on, and the lane sums drain during the next pass.

The collector spends two cycles on each lane sum (read and write of the
partial sum) and two on each header, so one pass of one slice takes
``2L + 2`` cycles and four slices ``8L + 8`` of every 512, 264 at L = 32 and
328 at L = 40. The slices never wait on the top.

Code generator and lanes
------------------------

Each generator is a 9-bit Fibonacci LFSR. With state s, taps t and output
bit ``s[0]``, one step is ``s = {^(s & t), s[8:1]}``. The chip after k steps
from the seeds is ``c[k] = a[k] ^ b[k]``, with a and b the two outputs; chip
value 0 stands for +1 and 1 for -1. The default taps 0x011 and 0x059 are
primitive (period 511 from any nonzero seed).

For sample n (0 to 511) of a burst, the residual is
``r[n] = smp[n] - rep[n]``, 13 bits signed for I and for Q. The lane sum of
code phase p is::

    S[p] = sum over n = 0..511 of r[n] * (1 - 2 * c[n + p])

which fits 22 bits. Pass q runs lanes ``l = 0 .. L-1`` at phase
``q * L + l``; each cycle lane l takes chip ``c[n + q*L + l]`` from a window
of L chips that shifts by one per sample. The window and generator state for
pass q + 1 are captured during pass q (at sample L), so passes follow each
other with no gap. Lane sums of a bad burst are zero.

Top arithmetic
--------------

Derotation of a lane sum S by the burst's estimate (C, S') in Q1.11::

    D_I = (S_I * C + S_Q * S') >>> 11
    D_Q = (S_Q * C - S_I * S') >>> 11

(arithmetic shifts). Partial sums are 32 bits for I and Q, wrap on overflow
(which 256 bursts cannot reach), and are stored in ``psum(carrier / 2)`` at
address ``{carrier[0], phase}``, I in bits 63:32. The first burst of an
integration writes D; later bursts add D; the dump burst adds D, sends the
total to the power unit and writes zero. At length 1 the burst is first and
dump at once.

Power is ``I^2 + Q^2``, unsigned 64 bits. Each slice has one peak and noise
context, since a slice holds at most one burst in its passes: the context is
cleared by the header of pass 0, updated by each sum of a dump burst, and
committed after the last pass. Commits therefore come in dispatch order, and
the carrier's floor is updated in that order. The floor, the test and the
report are as in the interface page. The binary logarithm is the one of
*Arithmetic for Relative Accuracy* (van Drunen, Spaanenburg, Lucassen,
Nijhuis and Udding), section 2.2, Binary logarithmic. The leading one's
position is the characteristic value, and the eight bits after it are the
segment value.

Integration bookkeeping is done at dispatch. Each carrier has a burst count;
a burst is the first of its integration when the count is 0 and the dump when
it equals the length minus 1. A restart (interface page) sets the count to 0
and clears the floor's formed state.

Floorplan and spare cells
-------------------------

The floorplan page gives outlines, macros, pins, grid and scan; this section
states what a later change of function may rely on. From release 1.3 both
levels carry spare cells, so that a small change of control or register logic
after tape-out can go in through metal and via layers alone, on the base's
diffusion, poly and contacts.

A spare group holds 15 cells in two rows with their inputs tied by tie cells
and their outputs open. The mix follows the changes that this block's control
logic can expect: a new status or sticky bit (a flip-flop with reset and a few
gates), a changed constant or decode in a read multiplexer (NAND2 and NOR2
trees), an inverted or gated condition (inverters, AOI21, OAI21), a new
select (MUX2), a compare (XOR2) and a long net that needs a buffer.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count a group
   * - ``sg13g2_sdfrbp_1`` (scan flop with reset)
     - 2
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_buf_1``
     - 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1 each
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1

Each level gets 1 to 2% of its cells as spares. The groups are placed by query
after the first global placement, first beside the logic most likely to change
and then one at a time where a cell lies furthest from every group, until
every cell lies within the level's reach of a group's centre: 180 um in a
slice and 250 um at the top. The reach is held for every cell but the
buffers and inverters that the layout adds. At the top some of those stand in
the pin pockets above the north slices, far from any logic, where a channel
of 40 um leaves no room for a group; they lie up to about 1,030 um from one. The first groups go beside the settings (3), pass
control (2) and burst receive (2) in a slice, and beside the core registers
(3), the APB registers (4), the report queue (2), the noise and peak unit (2)
and the dispatcher (2) at the top. No group stands within 10 um of a macro.

The spare flops are clocked from the ungated clock (``clk``, and ``pclk`` for
one flop of each group beside the APB registers) and join the scan chains by
location like every other scan flop, never as a chain's last flop. Using one
later therefore changes neither the clock tree nor the chains. Spare cells
are held from every repair, resizing and buffer removal, and the flops are
freed only while the clock tree is built. The floorplan check holds all of
this on the finished layouts (floorplan page, section Spare cells).

Clocks, resets and the settings crossing
----------------------------------------

``clk`` and ``pclk`` are unrelated. The APB registers are the one true copy of
the settings. A setting that changes is marked for sending; a sender in the
``pclk`` domain takes the marked settings one at a time, lowest address
first, and carries each across with a four-phase request and acknowledge
through two-flop synchronizers, the address and data held still while the
request is up. After either reset ends, every setting is marked and, last, a
replay marker, whose acknowledgment lets the ingress raise ``smp_ready``.
``CODE_APPLY`` marks the applied code words and then an apply item. The core
keeps the code words in a staging copy until the apply item arrives, then
moves them to the applied set at a burst boundary, so no burst sees half a
set. Reads of core-side registers use the same handshake in the other
direction. The core's counters count in ``clk``; their values cross.

Each level has its own reset synchronizers, so a slice may leave reset a
cycle apart from the top. The dispatcher waits for every slice's
``stat_busy`` to fall before its first grant.

Clock gating
------------

Most registers of the block sit idle most of the time. A slice's demodulator
works on one burst in each of its burst periods (about 6% of the workload),
its lanes add only while a pass runs (68%), and the top's power, noise and
peak units wake only at dumps. Since release 1.2 each such group of
registers is clocked through a clock gate that opens only while the group
can change. Every gate is the kit's latch-based ``sg13g2_slgcp_1`` behind
the wrapper ``cid_clock_gate`` (instances ``u_gate_<group>``). The latch
takes the enable while the clock is low, so an enable that is high in a cycle
passes the next rising edge.

The gating is coarse. Every register keeps its own load condition in the
RTL, and the gate's enable is the union of those conditions, computed from
the present state, so the gate can only save edges that would have changed
nothing. A group whose registers take data in every cycle while busy (a
pipeline) has an enable that also covers the cycles in which the pipeline
drains. Some data registers in such groups (lane sums between passes,
products of an idle squarer, an SRAM read flop after a cycle without an
access) now hold a stale value where they used to follow their inputs; each
such value is never used before it is loaded again, and the RTL says so at
the gate. The ports of the slice and of the top are the same in every cycle
as with every gate open, which ``make gate-check`` holds on every bench run
(verification page).

Each enable that has registers with an asynchronous reset behind it is also
high while the level's reset is asserted (the top ORs in ``~rst_n``, the
slice uses a flop that is 1 in reset and for one cycle after). The registers
then take their reset values through clock edges as well, as they did
before gating. The silicon does not need this, but a two-state simulation
that starts in reset sees no reset edge and would leave them at 0.

In ``shift`` ``scan_en`` drives every gate's test enable (``SCE``), so every
gate is open and every register shifts on the shift clock. In capture the
gates follow their enables, which ATPG models like any other logic. Gated
registers stay on the four chains of their level.

Enables come from registers through at most about four gates. Many of those
registers sit behind the gate that they hold open (a unit's busy flag, for
example), so they launch after the gate's insertion delay and are captured
at the gate's earlier clock pin. The APB settings gate is the one whose
enable comes from ports: the write access itself (``psel``, ``penable``,
``pwrite``), which arrives 10 ns into the 25 ns ``pclk`` period. The
clock-gating check at each gate (enable to the gate's clock pin, setup at the
slow corner and hold at the fast one) is an ordinary timing check of the
sign-off, and the run record gives its worst slack. No timing exception was
added for the gates.

One gate is narrower than the load conditions of its registers. The
collector's answer gate opens only in the cycle before an answer is due,
while ``lsum_data_q`` would load whenever a slice offers a beat. A slice
answers exactly four cycles after a pull, so the two agree, and an assertion
in the collector holds it in every simulation.

Not gated: the reset and crossing synchronizers, the SRAMs' clock pins (an
SRAM is enabled only on an access already), the slice's input registers
(their only enable would be an input port, which arrives 4.0 ns into the
cycle), and small
groups under about 16 registers. The tables below list the gates. Open
shares are the share of clock edges that a gate passes in the workload run
(run r15).

.. list-table:: Clock gates of a slice
   :header-rows: 1
   :widths: 26 30 8 36

   * - Gate
     - Registers
     - Count
     - Enable
   * - ``u_demod.u_gate_core``, ``u_gate_filter``, ``u_gate_remod``
     - Demodulator core, matched filter and loops, remodulator
     - 664, 764, 496
     - ``start``, a burst active, or four cycles after either
       (``active_tail``), one enable for all three
   * - ``u_lanes.g_lane[n].u_lane.u_gate_sum`` (one per lane)
     - The lane's I and Q sums
     - 44 each
     - The pass's lane stage is running (``group_valid``, a copy per group
       of eight lanes)
   * - ``u_lanes.g_lane[n].u_lane.u_hold_gate`` (since release 1.0)
     - The lane's hold register
     - 44 each
     - The last address of a pass (``load``); this gate is the hold
       register's only load enable
   * - ``u_lanes.u_gate_residual``
     - Residual of each group
     - 78
     - Read data at the residual stage (``pass_valid``)
   * - ``u_lanes.u_gate_drain``
     - Header, beat counter and output beat of the drain
     - 97
     - ``load``, beats pending, or a beat just sent
   * - ``u_code_gen.u_gate_code``
     - LFSR states, fill and window
     - 89
     - Fill start, filling, advance, reload or capture
   * - ``u_receive.u_gate_receive``
     - Burst receiver
     - 102
     - A beat, a feed flag to the demodulator, or its result pending
   * - ``u_config.u_gate_shadow``, ``u_config.u_gate_copy``
     - Settings as written, and the copies a burst takes at its first beat
     - 110, 146
     - A settings write; a burst's first beat accepted
   * - ``u_gate_bank_address``, ``u_gate_bank_data``
     - SRAM addresses and write data
     - 36, 48
     - A beat, a replica write or a pass read; a beat or a replica write
   * - ``u_gate_sample_data0`` and three more
     - Read flops of each SRAM
     - 24 each
     - The bank was enabled in the cycle before
   * - ``u_gate_lsum``
     - ``lsum_data``
     - 44
     - A beat leaves the lanes

.. list-table:: Clock gates of the top
   :header-rows: 1
   :widths: 26 30 8 36

   * - Gate
     - Registers
     - Count
     - Enable
   * - ``u_power.u_gate_square``
     - Squarer pipeline
     - 473
     - A dump total, or a value in any stage of the squarer
   * - ``u_power.u_gate_context``
     - Peak and noise contexts of the four slices
     - 544
     - ``power_valid``
   * - ``u_noise_peak.u_gate_commit``
     - Commit steps, logarithm, floors, dump counts, report
     - 391
     - A commit or one of its six steps running
   * - ``u_accumulator.u_gate_stage``, ``u_gate_read``
     - Accumulator stages and SRAM controls; partial-sum read flops
     - 190, 256
     - The collector summing, or a beat in the six stages; a read whose
       data reaches the SRAM pins
   * - ``u_derotator.u_gate_rotate``
     - Derotator pipeline
     - 262
     - The collector summing, or a slot in the pipeline
   * - ``u_collector.u_gate_answer``, ``u_gate_pass``
     - Lane-sum capture; pass bookkeeping
     - 176, 93
     - An answer due in the next cycle; not idle, a pass pending, or
       ``drained`` to clear
   * - ``u_dispatcher.u_gate_burst``, ``u_gate_bin``, ``u_gate_cfg``
     - Burst records and counts; the bin bus; the settings bus to the slices
     - 138, 120, 40
     - Sending, a head beat, a settings request or a restart; sending; a
       settings request or its strobes
   * - ``u_ingress.u_gate_entry``
     - Sample skid entries
     - 87
     - A push
   * - ``u_report_queue.u_gate_report``, ``u_gate_buffer``
     - Queue pointers, SRAM controls and output; read flop and buffer
     - 121, 160
     - A push, a read in flight or a report waiting; read data at the pins
       or in the read flop
   * - ``u_settings_receiver.u_gate_settings``
     - Settings and code words on the core side
     - 199
     - A synchronized request, its acknowledge, a slice word or a restart
   * - ``u_core_regs.u_gate_counters``, ``u_gate_read``
     - Event counters; read data of the crossing
     - 160, 32
     - Any counted event; a new read request
   * - ``u_settings_sender.u_gate_launch`` (``pclk``)
     - Item and data of the crossing
     - 37
     - A launch
   * - ``u_apb_regs.u_gate_settings`` (``pclk``)
     - APB settings
     - 407
     - An APB write access

Test
----

Scan uses the kit's scan flops (``sg13g2_sdfrbp``, and ``sg13g2_sdfrbpq``
where a flop has Q alone) in four chains per slice and four at the top
(chains 0 to 2 on ``clk``, chain 3 on ``pclk``; top ports ``scan_in``
and ``scan_out`` bits 4 to 19 are the slices' chains, four each in slice
order). In ``shift`` both clock ports carry the 25 MHz shift clock,
``test_mode`` holds every internal reset released, and ``scan_en`` opens
every clock gate (section Clock gating).

RTL freeze
----------

The RTL is frozen from run r02, the first full pass of both levels to GDS and
sign-off. The slice's 1419.36 x 887.04 um outline (1.6:1) was derived from
the placed area of run r01 at 62% utilization (floorplan page, section
Outline). At freeze the slice holds 26,985 synthesized cells, and in r02 the
finished slice, with its clock tree and hold cells, held 578,946 um2 of
standard cells, 63.5% of the core less the four SRAMs. The top is
3051.84 x 2347.38 um (1.3:1), set by the slices, the 40 um channels and the
spine that holds the stacked partial-sum SRAMs. A later RTL
change needs a reason from a report, a review or a failing test, and is
reviewed as the plan was.

Two changes came after freeze. The demodulator lost about 4% of good bursts
near 45 degrees of carrier phase, and a burst 1.5 to 2 samples off could slip
its unique word. Its head start now runs at half rate, and the word is sought
one symbol early and late as well (demodulator specification, section
Acquisition). That added 563 cells and 76 registers to the demodulator in a
synthesis of the unit alone, and it was reviewed (design review, section
Demodulator change). The other change writes five variable-position field
stores (``pair_tag``, ``pair_cos`` and ``pair_sin`` in the burst receive,
``context_carrier`` in the collector and ``carrier_length`` in the settings
receiver) as one decoded write per field, so that the sign-off's mutant check
can read them. It changes no function, and the finished netlists are proved
equal to the RTL (run r06). The flow also now gives Q-only flops the Q-only
scan twin, which took the finished slice from 64.5% to 61.4% utilization in a
trial build of that change (commit ``3f4f407``). Release 1.2 reopened the RTL
for clock gating (section Sign-off and releases).

The 140 MHz grade
-----------------

Release 2.0 closes release 1.3's function with ``clk`` at 7.14 ns in mode
``func``, at the same corner and grade. The uncertainty, derates, transition
limits, the APB and shift clocks and every port budget keep their values in
ns, since they come from jitter, ageing and wires outside the block. The
carrier loop keeps its 7 registers and every port behaves in every cycle as
in release 1.3, because the testbench and its cases are locked at release
1.3's.

What misses at 7.14 ns
~~~~~~~~~~~~~~~~~~~~~~

Run r20 timed release 1.3's finished layouts (the slice and the top after
its metal-only ECO) at 7.14 ns with the sign-off's timing, and flat across
both levels. The slice missed at 103 endpoints by up to 0.113 ns, the top at
36 by up to 0.434 ns, and the flat design at 453 by up to 0.56 ns. Hold
passed at every corner. The failing endpoints fall into these classes (slow
corner, mode ``func``; a flat count covers the four slices).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Class
     - Endpoints (flat)
     - Worst slack, ns (flat)
     - Fix and expected gain
   * - Sample bus into the ingress: ``smp_valid & smp_ready`` enables 29
       flops
     - 29 (29)
     - -0.434 (-0.56)
     - No gate between pin and flop (review row T3); about 1 ns to spare
   * - ``smp_ready``: its flop reads the port's flags
     - 1 (1)
     - -0.093 (-0.22)
     - Ready from registered terms only; 0.3 to 0.5 ns
   * - SRAM reads into their flops, slice
     - 96 (384)
     - -0.113 (-0.11)
     - Clock lead by window (review row T1), 0.44 to 0.46 ns now; 0.86 of
       every ns of added lead
   * - Demodulator arithmetic (``product_c``) and amplitude update
     - 4 (16)
     - -0.095 (-0.10)
     - Synthesis and repair at 7.14 ns; these paths had about 0.8 ns to
       spare at 8 ns and were never pushed
   * - Lanes (``group_first``) and the settings into the step slot
     - 3 (15)
     - -0.035 (-0.15)
     - As above
   * - Collector into the dispatcher's record count, accumulator
       read-modify-write
     - 3 (3)
     - -0.085 (-0.09)
     - As above
   * - ``scan_in`` to the slices' first scan flops, mode ``func``
     - 3 (3)
     - -0.029 (-0.10)
     - The top's repair at 7.14 ns
   * - The slice view's minimum period
     - 4
     - -0.194
     - Follows the slice's own timing

The carrier loop, the derotator's multiplies, the report stream, ``irq``,
the slice's functional boundary ports (1.45 ns or more to spare inside the
slice) and the clock-gate enables did not miss. Neither did any SRAM input:
the tightest were the partial-sum SRAMs' ``A_DIN`` at +1.30 ns and
``A_MEN`` at +1.91 ns behind leads of up to 1.9 ns, so the input side of
review row T2 was not seen on release 1.3's layouts.

Budgets at 7.14 ns
~~~~~~~~~~~~~~~~~~

The sample bus leaves 7.14 - 0.24 - 5.2 = 1.70 ns from the mean clock
arrival to the ingress flops. The port buffer takes about 0.13 ns, the
flop's setup up to 0.34 ns, and the capture clock is taken early (0.95)
against a budget counted from the late mean, which costs about 0.4 ns on a
2.7 ns tree. The pin registers therefore sit in a 60 um band at the west
pins with nothing between pin and flop but the port buffer and, where hold
at the fast corner needs it, one two-stage delay cell (0.12 to 0.16 ns at the
fast corner, about 0.3 ns at the slow one). Since the flop hangs at the mean
arrival, the bus's minimum input delay of 0 leaves it only about 0.02 ns of
hold at the fast corner without the cell, against the flow's 0.1 ns margin,
and the nets around the cell are held from repair so that no second cell is
stacked behind it. That leaves about 1.70 - 0.45 - 0.13 - 0.30 - 0.33 =
0.5 ns. ``smp_ready`` has the same 1.70 ns from its flops, which sit
in the same band, through a few gates and the output buffer.

The ready output keeps release 1.3's timing. The architecture proposed a
ready flop fed from registered flags, which would rise and fall one cycle
later. After a last beat that ready would stay high for one more cycle, the
channelizer could start the next burst in it, and ready would then have to
fall inside that burst whenever the next slice is not free, which the locked
bench fails (review row T3). Instead the port flags are registered
unconditionally, and ``smp_ready`` is formed in the next cycle from those
registers and three registered products:

.. code-block:: text

   smp_ready = ready_open
             | (ready_valid & edge_ready ? ~ready_last & (ready_burst & ready_first | ready_hold)
                                         : ready_hold)

This is release 1.3's ready exactly, moved behind the pin registers, so the
skid buffer keeps its three entries.

Each SRAM clock pin must lead its read flops by a lead in a window. The read
sets the lower bound: the aged clock to ``A_DOUT`` is 7.07 ns on the 512x32
(at a 0.11 ns clock slew and 10 fF) and 7.20 ns on the 512x64, and the
read flop's setup is up to 0.34 ns, so 0.64 ns on the 512x64 must come from
the lead. The check takes the flops' branch early and the SRAM's late, so a
lead measured on late arrivals counts only about 0.86 of itself, and the
lower bound is about 0.75 ns plus the wire's share. The SRAM's inputs set the
upper bound: ``A_MEN`` and ``A_WEN`` need up to 0.53 ns of setup, and each
input path keeps only the period less the lead. The clock stage times the
read and input paths at each tap, from the read flops' leaf upward, and takes
the smallest lead that keeps 0.10 ns of read slack and 0.30 ns of input
slack, or stops. The windows that it derived in the release build of run
r23, and the leads that it built, are these (placement estimates, slow
corner).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Window (ns)
     - Built lead (ns)
     - Read slack (ns)
     - Input slack (ns)
   * - ``smp_bank0``
     - 0.69 to 5.16
     - 0.730, read flops one buffer later
     - +0.115
     - +4.88
   * - ``smp_bank1``
     - 0.70 to 5.24
     - 0.921, from the clock port's net
     - +0.143
     - +4.87
   * - ``rep_bank0``
     - 0.69 to 5.25
     - 0.736, read flops one buffer later
     - +0.123
     - +4.99
   * - ``rep_bank1``
     - 0.70 to 5.13
     - 0.792
     - +0.171
     - +4.69
   * - ``psum0``
     - 0.77 to 2.56
     - 0.773
     - +0.103
     - +2.09
   * - ``psum1``
     - 0.87 to 2.73
     - 0.936
     - +0.161
     - +2.10
   * - ``psum2``
     - 0.77 to 3.55
     - 1.441
     - +0.680
     - +2.41
   * - ``psum3``
     - 0.78 to 3.55
     - 1.435
     - +0.667
     - +2.41
   * - ``rpt_queue``
     - up to 5.53
     - 0.662
     - +1.382
     - +5.17

In the release run r24 the top was built again on new slice views, and the
clock stage chose the top's leads again on its new tree: 0.794 ns for
``psum0``, 0.973 for ``psum1``, 0.804 for ``psum2``, 1.150 for ``psum3`` and
0.677 for ``rpt_queue``, each inside its window with at least 0.136 ns of
read slack (run r24 record). The slice's leads are those above.

Where no tap above a slice's read flops keeps the read margin, the stage
also tries the clock port's own net, and then moves the read flops one
buffer later on their clock nets and tries again; two of the slice's SRAMs
took that step, since the slice's tree hangs their read flops only two
levels below its root. The lead windows' tops lie at least 1.1 ns above the
built leads everywhere.

The partial-sum SRAMs' read flops hang behind the accumulator's read gate,
which sets the lowest lead that any tap can give, and the review feared it
would lie above the window's top (row T2). The built leads lie 1.1 ns or
more below their windows' tops, so the gate stays as it is. The placed slack, which has ideal clocks, counts every SRAM clock pin at
a planned lead of 0.8 ns.

Every slice port is registered on both sides, and the slice's constraints
leave 4.0 ns outside, so a boundary path has 2.90 ns inside the slice and
the rest, 4.0 ns less the slice's clock-to-output, at the top. At 7.14 ns
the slice's worst functional input still had 1.45 ns to spare inside, and
no boundary path missed at the top or flat, so the split stays. The scan
outputs keep 4.4 ns outside (the top's 3.2 ns and 1.2 ns across the spine),
and the scan inputs get 5.3 ns, since the slice's registers see the clock
about 0.9 ns ahead of the top's mean arrival, from which the top's budget
counts (constraints page, section Slice port budgets).

Exceptions written as one core period are restated at 7.14 ns: ``rst_n``
assertion within one ``clk`` period at the top and half of it in a slice,
and the crossings between ``clk`` and ``pclk`` within one ``clk`` period,
which still leaves a whole period before the data is read two destination
cycles after the request (constraints page, section Exceptions).

The 8-lane derivative
---------------------

The derivative is a cheaper part of release 2.0 for receivers with a lower
burst rate: the same function, clocks, modes, ports, grade and 7.14 ns clock,
built with ``CID_LANES`` = 8, the bottom of the accepted range. A burst then
takes 32 passes, so the block takes one burst every 4,096 cycles and the
throughput goal, stated per pass, allows 134.4 x 32 = 4,300.8. The 23-lane
part stays the main line, and both parts build from one source tree. The part
is chosen by ``PART`` (``l23`` or ``l8``), whose settings file gives the lane
count, the outlines and the build folder (``build/`` and ``build/l8/``). The
modules keep their names, and the derivative's sign-off levels are
``cid_slice_l8`` and ``cid_top_l8``.

The RTL was written for the whole range of L, and nothing in it changed for
the derivative. The last pass at L = 8 has eight valid lanes, the pass
counters and the header's pass index hold 32 passes, and the collector pulls
a pass of eight sums in about 28 cycles, 112 of every 512 for four slices.

Size at 8 lanes
~~~~~~~~~~~~~~~

The synthesis of each level at L = 8 in the build that run r25 signed off
gave these counts, with release 2.0's beside them.

.. list-table::
   :header-rows: 1

   * - Unit
     - 8 lanes
     - 23 lanes
   * - demodulator (matched filter, remodulator, table)
     - 15,587
     - 15,581
   * - lanes with their clock gates, residual registers and drain select
     - 3,688
     - 9,560
   * - settings
     - 870
     - 865
   * - code generator
     - 291
     - 405
   * - burst receive
     - 318
     - 324
   * - pass control
     - 158
     - 164
   * - slice level, reset synchronizer, SRAM wrappers and other gates
     - 941
     - 992
   * - slice
     - 21,853
     - 27,891
   * - top's own logic
     - 23,687
     - 23,687

Each lane with its share of the drain costs about 391 cells, against the
plan's 370, so the slice lands at 21,853 cells, 147 below its estimate of
22,000. The code generator shrinks with the L-chip window. The top does not
depend on L but through the collector's pass counts. Its total comes out
the same, with its units a few cells apart: the collector 1,981 (2,008 at 23
lanes), the derotator 3,120 (3,148), the report queue 1,021 (984), and every
other unit within 25 cells of its 23-lane count. The whole block is 111,099
cells, against 135,251 for release 2.0.

Outlines of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice is 1280.16 x 800.10 um (1.6:1, 1.02 mm2), sized from its trial
placement at 62% as the 23-lane slice was, with the same SRAM block. The top
is 2868.48 x 2206.26 um (1.3:1, 6.33 mm2): the two mirrored pairs 39.84 um
apart, and a spine of 546.00 um, 32.76 um taller than release 2.0's. At
release 2.0's spine height the first outline of 2825.76 x 2173.50 um routed
far worse than release 2.0, and the taller spine alone still did, because the
spine's ends beside the psum pairs are 91 um shorter than release 2.0's. Each
end of the spine therefore reaches 140 um up and down into the margins beside
the slices. The derivation and the runs that decided it are on the floorplan
page (section The 8-lane derivative). The outlines join the locked limits as
die-area goals when the derivative is closed.

Throughput at 8 lanes
~~~~~~~~~~~~~~~~~~~~~

The locked ``workload`` run measures 31 intervals from a start in which the
slices are offset, and at L = 8 it reads 4,044.1 cycles a burst, below the
4,096 that four slices of 32 passes can reach. The derivative's figure is
taken from the bench case ``rounds`` instead, which sends 36 bursts back to
back on four carriers and measures four whole rounds of four bursts once
four rounds have settled the grants into dispatch order. It reads 4,101.0
cycles a burst at L = 8, 5 cycles a burst above the floor for the pass
turnaround and 0.954 of the goal, and it fails a run that exceeds the goal.
At 23 lanes the same case reads 1,544.8 (floor 1,536). The locked run stays
in both parts' benches, and the sign-off's goal still reads its figure.

Checks that change with the part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planted fault that lets invalid lanes leave the slice changes nothing at
L = 8, where no lane of the last pass is invalid, so the derivative's
configurations leave it out. The sign-off cannot tell the two parts' slice
views apart, since they share module name and ports and its levels check
compares no defines. The step that writes a slice's views therefore records
the lane count of the routed slice and a checksum of each view, and
``make lanes-check`` holds each top's configuration to the views of a slice
built with the top's own ``CID_LANES``, and its LEF to that part's slice
outline.

Sign-off and releases
---------------------

The design is signed off when one ``make signoff`` from a clean checkout
rebuilds every level to GDS, ECOs included, gives SIGNOFF PASS at every level,
and passes every one of the project's own checks. A target of the
specification that is still missed after three tries keeps the design open,
with its row in ``signoff/pending``. Aims of the layout's closure that no
target states (no global-route overflow at the top, for example) are kept as
open items of the floorplan page instead.

Release 1.0 is the frozen design (commit ``d022c50``). A small change goes
in as a functional ECO on the routed database of the release before it, with
a patch to a copy of the sources and a sign-off configuration of its own
(integration notes, section Functional ECO).

Release 1.1 (commit ``a99b3bc``) is the first such change. ``STATUS`` showed
the report-queue depth in [11:4] saturated at 255, so a full queue of 256 read
255 and firmware that drained the queue by that count left one report
behind. The field is now [12:4] with the whole count, 0 to 256 (interface
page, section APB). The model, the cases and the testbench changed first,
then the RTL, and the new queue-depth run fails on release 1.0's RTL and
passes on the change.

Release 1.2 reopens the RTL for power, which no ECO could recover: it adds
the clock gates of section Clock gating to most register groups of both
levels, with release 1.1's function at every port in every cycle, and both
levels are built again from the RTL. Release 1.1's change is folded into the
sources first, and the testbench and the bench's cases are locked at release
1.1's. Releases 1.0 and 1.1 stay buildable from their commits. The gating
was reviewed as the plan was (design review, section Clock gating).

Release 1.3 builds a new base of both levels with release 1.2's function and
the spare cells of section Floorplan and spare cells, and then changes the top
by a metal-only ECO on that base: ``STATUS`` [3] flags reports dropped since
the last ``STATUS`` read, and ``ID`` reads 0x43494402 (interface page). The
change joins spare cells on the base's routed database and routes only the
nets that it touches (integration notes, section Metal-only ECO). The base and
the ECO'd top are both signed off.

Size
----

The first synthesis of ``cid_slice`` at L = 32 (slow corner, 8 ns, the grade's
derates, registers kept as written) gave these counts. The lanes are the only
unit that scales with L.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - demodulator (of which matched filter 3,872, remodulator 4,741, table 629)
     - 14,730
     - 1,848
   * - 32 lanes, with their clock gates (about 344 cells each)
     - 10,999
     - 2,816
   * - residual registers, header and drain select
     - 1,963
     - 213
   * - settings (shadow and bank-pair copies)
     - 863
     - 256
   * - code generator
     - 471
     - 107
   * - burst receive
     - 317
     - 102
   * - pass control
     - 161
     - 44
   * - slice level, reset synchronizer and SRAM wrappers
     - 990
     - --
   * - slice
     - 30,494
     - 5,697

The demodulator came out at the upper end of the architecture's estimate, as
the design review's finding R8 expected. Everything but the lanes and the
drain select is about 17,500 cells, and each lane with its share of the drain
costs about 405, so L = 23 gives about 26,850 cells against 27,250 at L = 24.
The throughput target is stated per pass, so it follows L: 12 passes and one
burst every 1,613 cycles at most.

The top's own units (slices as black boxes) came to 23,087 cells against the
planned 22,000. Power, noise and peaks (9,176 against 6,000) hold four
136-bit peak and noise contexts and a pipelined 32-bit squarer; collector and
derotator (4,927 against 3,500) include 184 boundary registers on the four
lane-sum buses, which the rule that every slice port is registered on both
sides requires.
