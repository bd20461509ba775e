# Carrier-ID detector

The carrier-ID detector identifies the terminal behind each TDMA return-link
burst of a satellite monitoring receiver. Bursts of 512 samples arrive from
the channelizer, and one of four identical slices demodulates the QPSK host
of each, subtracts a rebuilt replica of it and correlates the residual against
a programmable Gold code over 256 code phases. The top integrates the
correlations coherently per carrier, tracks each carrier's noise floor and
reports the strongest code phase. The block is built hierarchically, with four
hardened `cid_slice` partitions inside the top `cid_top` and 21 SRAMs in all,
in IHP SG13G2 at 140 MHz (release 2.0) at the slow corner with a 5%
end-of-life derate on top of 5% OCV. An 8-lane derivative for receivers with
a lower burst rate, with the same function, ports and grade, builds from the
same sources and scripts, and is not yet closed (section The 8-lane
derivative). Since release 2.0 the top's own logic carries the mends of five
faults at its ports, and run r27 signs both parts off again at every level
(section Releases).

![Routed top level of release 2.0, run r24](doc/figures/cid_top_final.png)

## Releases

The main line after release 2.0 mends five faults of the top's own logic,
each seen at the ports of `cid_top` at both lane counts: an APB transfer
whose setup phase meets the end of `presetn` now gets a wait state and the
register's value, `COUNT_BAD` counts a burst cut at exactly 512 beats once
when its unique word is missing, a `CARRIER` write that meets a burst start
of its carrier restarts that burst's integration, a slice settings word or
code apply never overtakes a first beat already taken (so `smp_ready` stays
high through the burst), and a counter read that `presetn` cuts leaves the
drop flag alone (interface page, sections APB and Where requests meet;
top-level page). Each has a test that fails without its mend: the bench
cases `cut_noise` and `drop_cut_counter` and the unit bench's race tests
`apb_reset_edge`, `carrier_race` and `settings_race`. Both tops are laid out
again, and the slices are unchanged. One `make signoff` of commit `97d35f0`
from a clean checkout (run r27) gives **SIGNOFF PASS** at `cid_slice` (29
checks passed), `cid_top` (30), `cid_slice_l8` (29) and `cid_top_l8` (30),
and every own check passes. Run r26 had signed off the first form of the
mends, whose hand-off views of both tops failed the project's view check on
two hold arcs (run r26 and r27 records). This is no release. Since run r27
the bench also has the run `read_reset`, which holds a `STATUS` or counter
read that `rst_n` meets while it waits to `pslverr` (interface page, section
APB); the RTL and the layouts are those of run r27.

Release 2.0 is the 140 MHz grade: `clk` at 7.14 ns in mode `func`, with
release 1.3's function and the long-life grade unchanged. It is commit
`d5d77ed`, built from a clean checkout in run r24, and it is signed off:
**SIGNOFF PASS** at `cid_slice` (30 checks) and `cid_top` (31) with every
own check passed, in one `make signoff --record`, and 31 and 32 checks
in the release runs (`signoff run --release`). The first release run, r23
of commit `d2b01ca`, had passed the sign-off command but left 3 clock-trunk
wires off the rule, which the layout now avoids (runs r23 and r24). The
commits up to `4d535fe` changed documents and one comment of the clock stage
only, and a build there gave the same DEF and GDS geometry. The main line's
23-lane top is no longer release 2.0's layout. Release 1.3's
change is in the sources, and the testbench and cases are locked at
release 1.3's.
Both levels are built again, spare cells included. The sample bus goes from
its pins straight into flops, `smp_ready` comes from registered terms with
release 1.3's timing in every cycle, each SRAM's clock leads its read flops
inside a window that the clock stage derives, and the accumulator's read
select, the squarer's operand select and the report count were restructured
where they missed (specification, section The 140 MHz grade).

Releases 1.0 to 1.3 are the 125 MHz grade (8 ns), each signed off and built
from its own commit.

Release 1.3 is commit `f82a5e6`, built from a clean checkout in run r19, and
it is signed off: **SIGNOFF PASS** at `cid_slice` (30 checks), `cid_top`
(31) and `cid_top-eco` (32), with every own check passed, in one
`make signoff`. It is a new base of both levels with release 1.2's function
and spare cells designed in (26 groups of 15 cells in a slice, 30 at the top,
specification, section Floorplan and spare cells), and one change of the top
made on that base's routed database in metal and via layers only:
`STATUS` [3] flags reports dropped at a full queue since the last `STATUS`
read, and `ID` reads 0x43494402 (interface page). The change joins 32 spare
cells and adds, removes, moves and resizes no cell; the base's and the ECO'd
GDS differ only on Metal2 to Metal5 and Via1 to Via4. The router's trunk
marker of release 1.2 is gone, and every clock pin stays at or below 0.38 ns.

Release 1.2 is commit `aea69fd`, built from a clean checkout in run r16,
and it is signed off: **SIGNOFF PASS** at `cid_slice` (30 checks) and `cid_top` (31) and every own check passed, in one `make signoff`, and 31 and 32 checks in the release runs (`--release`). It recovers power with release 1.1's function: nearly every
register group of both levels sits behind a clock gate that opens only while
the group can change (specification, section Clock gating), and both levels
are built again from the RTL. On the workload at the typical corner a slice
draws 20.24 mW (release 1.1: 37.17) and the whole block 89.65 mW
(176.3). Every port of the top and of each slice carries the same value in
every cycle of every testbench run as with the gates open (`make gate-check`).
Its testbench and cases were locked at release 1.1's; from release 1.3 they
are the project's again, and stronger (verification page).

Release 1.1 is commit `a99b3bc`, built from a clean checkout in run r14, and
it is signed off. It changed one field by a functional ECO on release 1.0's
routed top: `STATUS` [12:4] gives the number of reports queued, 0 to 256,
where release 1.0 saturated [11:4] at 255 (interface page, section APB).
Release 1.2 carries that change in its sources.

Release 1.0 is commit `d022c50`, built from a clean checkout in run r12, and
it is signed off. Each release builds from its own commit.

The design counts as signed off when one clean `make signoff` gives
**SIGNOFF PASS** at every level and every one of the project's own checks
passes (specification, section Sign-off and releases). The top's global
route still ends over its adjusted capacity (section Status). Zero overflow
is an aim of the layout's closure, not a target of the specification, and
the detailed route ends with no violation.

## The 8-lane derivative

The derivative is the 23-lane part built with `CID_LANES` = 8 (`PART=l8`),
at the levels `cid_slice_l8` and `cid_top_l8`: 32 passes a burst, one burst
every 4,096 cycles at best, and a throughput goal of 4,300.8 cycles. Its
slice is 1280.16 x 800.10 um and its top 2868.48 x 2206.26 um, derived in run
r25 (floorplan page, section The 8-lane derivative), and they join the
locked limits as die-area goals when it is closed. Run r25 took both levels
to GDS for the first time, and run r27 signed both off in one `make signoff`
with the 23-lane part: **SIGNOFF PASS** at `cid_slice_l8` and `cid_top_l8`,
and every own check passes. Its slice's port budgets are still release 2.0's,
and its outlines are not yet locked goals. Release 2.0 stays the released
part.

## Targets and results

Figures are from run r27, one `make signoff` of commit `97d35f0` at 7.14 ns,
unless a row names another run. Release 2.0's own figures (run r24) differ
from these only at the top, and stand in its run record.

| Target | Specification | 23-lane part (r27) | 8-lane derivative (r27) |
|---|---|---|---|
| Core clock, slow corner, aged | 7.14 ns from release 2.0 (8.0 ns before), 0.24 ns uncertainty | setup WNS +0.028 ns (slice), +0.060 ns (top), TNS 0 | +0.142 ns (slice), +0.215 ns (top), TNS 0 |
| Hold, every mode and corner | 0 or more | +0.099 ns (slice), +0.094 ns (top) | +0.107 ns, +0.097 ns |
| Flat timing across the levels | no negative slack | setup +0.059 ns, hold +0.093 ns (`make flat-timing`) | setup +0.134 ns, hold +0.097 ns |
| Workload power, typical corner | a slice at most 31.6 mW, the block at most 149.9 mW; the derivative at most release 2.0's | 23.43 mW a slice, 104.26 mW in all | 17.00 mW a slice, 75.52 mW in all |
| Clock gates | enables timed at every corner | clock-gating checks pass in the sign-off's slack check at both levels | the same |
| Function of release 1.3, with the mends of runs r26 and r27 | every port, every cycle | traces equal in all 18 bench runs with the gates open (`make gate-check`), and in all 19 with `read_reset` in CI of `f15ab8b`; 19 of 19 bench runs pass, 12 in the sign-off's bench; the unit benches pass (`make unit`) | traces equal in all 18 runs at 8 lanes, all 19 in CI of `f15ab8b`; 19 of 19 pass |
| Throughput | `burst_cycles / (134.4 * burst_passes)` at most 1 | 1,578.1 / (134.4 x 12) = 0.978 (bench `workload`) | 4,101.0 / (134.4 x 32) = 0.954 over four whole rounds (bench `rounds`; floor 4,096); 0.940 from `workload` |
| Carrier acquisition | every phase, +/-1 sample, host 300 to 1,000, 25 to 42 dB, +/-2e-3 cycles a sample | 99.94% within 1 sample, 99.25% from 1 to 2 samples (`make acquisition`, 20,000 bursts) | the same model and demodulator |
| Slice size | about 27,000 cells, 4 SRAMs (derivative about 22,000, at most 44,000) | 27,887 cells synthesized | 21,849 |
| Top size | about 22,000 cells of its own, 5 SRAMs | 23,756 cells synthesized | 23,643 |
| Spare cells | 1 to 2% of each level's cells, every cell within a stated reach | 510 in 34 groups in a slice (1.63%, within 152 um of 180), 360 in 24 groups at the top (1.23%, within 225 um of 250; buffers and inverters that the layout adds or that stand in the pin pockets aside) | 420 in 28 groups in a slice (1.73%, within 153 um of 180), 420 in 28 groups (1.41%, within 213 um of 250) at the top |
| Slice utilization | 62 +/- 2% | 63.4% of the finished slice, spares included | 63.4% |
| Die area | slice at most 1,260,000 um2, top at most 7,164,000 um2 (goals at RTL freeze; the derivative's join when it is closed) | 1,259,029 um2 and 7,163,828 um2 | 1,024,256 um2 and 6,328,613 um2 |
| Outlines | slice 1.6:1, top 1.3:1 | 1419.36 x 887.04 um and 3051.84 x 2347.38 um | 1280.16 x 800.10 um and 2868.48 x 2206.26 um |
| Channels between slices | at most 40 um | 39.84 um | the same |
| Transition | 0.8 ns data, 0.4 ns clock; clock pins at most 0.38 ns (margin for metal-only changes) | no pin over at any corner; clock pins at most 0.201 ns (slice) and 0.348 ns (top), slow corner (`make clock-slew`) | no pin over; clock pins at most 0.226 ns and 0.260 ns |
| Clock trunks | Metal4 and Metal5, double width and spacing, no exception | none off the rule among 2,795 trunk wires in a slice and 2,484 at the top (`make clock-trunks`) | none off the rule among 2,051 in a slice and 2,818 at the top (r25 left 1 off) |
| Static IR drop, from the feed points | 1.5% a level | 0.042% (slice), 0.142% (top) | 0.046%, 0.117% |
| Current density in the supply grid | technology LEF's average limits | worst 35.3% (slice) and 51.8% (top) of the limit (`make current-density`) | 34.7%, 46.2% |
| Scan | 4 chains a slice, 4 at the top | all 20 chains shift (`make scan-sim`) | the same |
| Coverage | 90% of lines and branches | 99.3% and 98.7% (slice), 99.5% and 98.2% (top) | 99.3% and 98.7%, 99.5% and 98.2% |
| Mutants | 85% of 30 drawn, 70% of 20 in control | 90% and 95% at both levels | 90% and 95% (slice), 87% and 95% (top; the one new survivor cannot change an output at 8 lanes) |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels |
| Top global route | no overflow (closure aim, not a target of the specification) | 159 gcell edges over the adjusted capacity by 195 tracks, 0 violations after detailed routing (r24: 55 edges by 61 tracks) | 29 edges over by 40 tracks, 0 violations after detailed routing (r25: 24 by 24) |
| Sign-off | SIGNOFF PASS at every level, and every own check passing | SIGNOFF PASS at `cid_slice` and `cid_top`, every own check | SIGNOFF PASS at `cid_slice_l8` and `cid_top_l8`, every own check |

## Status

Closed: the specification and its design reviews, the bit-exact model, the
RTL, the self-checking testbench with nineteen runs and the unit benches,
constraints by mode and level with the long-life grade, and both levels of
both parts through synthesis, scan, placement, clock tree, routing, the ECO
stages and GDS from one clean build. Releases 1.0 to 1.3 are signed off at
125 MHz (runs r12, r14, r16, r19). For release 2.0, run r20 timed release
1.3's layouts at 7.14 ns and classed what missed, run r21 built both levels
at 7.14 ns until every class met, run r23 was the first release run (r22
stopped on a crossing entry that had stood only in the ECO'd top's
configuration), and run r24 is the release run that signs release 2.0 off.
Run r25 took the 8-lane derivative through its first full pass (design
review, rows D1 to D11). Run r26 mended five faults of the top at its ports,
each with a test that fails without its mend, and run r27, with the final
form of the APB decode flag, signs all four levels off with every own check
in one `make signoff` from a clean checkout, with CI over both parts in 25
minutes.

Open:

* The derivative is not closed: its outlines are not yet locked as die-area
  goals, and its slice's port budgets are release 2.0's. In run r25 its
  scan-input budget did not hold as built (the top's wire to a slice took
  1.69 ns where 1.2 ns is allowed, and the slice saw the clock 0.64 ns before
  the top's reference where 0.9 ns is assumed). Only flat timing covers that
  boundary, and it passes (+0.134 ns at its worst path in run r27;
  constraints page, section Slice port budgets).
* Both tops' placed slack with ideal clocks misses, the 23-lane top's on the
  core reset's recovery into the accumulator (-0.187 ns) and the
  derivative's on `rpt_ready` into the report count (-0.035 ns), classes
  that the repair after the tree closes (`signoff/pending`).
* The top's global route, a routability item (floorplan page, section Open
  items): 159 gcell edges over the adjusted capacity at the 23-lane top and
  29 at the derivative's in run r27 (r24: 55), all within the physical
  tracks, and the detailed route ends with no violation.
* Thin margins that pass: the 23-lane slice's setup of +0.028 ns (a scan
  input into a spare flop), and the 23-lane top's of +0.060 ns (the
  accumulator's partial-sum read), +0.059 ns in flat timing.
* The race tests run in the unit bench, with behavioural slices, and not in
  the sign-off's bench.

Not checked: the physical netlist at chip level, memory test through the
SRAMs' BIST ports, current density in signal wires (integration notes,
section Not covered), and power at the full stated throughput, which the
integration notes estimate (section Power). The kit's stricter antenna deck
ran once by hand on release 1.0's top GDS and found nothing; it is not part
of `make signoff`. Limits of the gate check and the bench are on the
verification page.

## Building and testing

The project needs the machine's installed tools: the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
the open tools of the stock flow (OpenROAD, KLayout, Verilator) and the
sign-off command `signoff`. The test command, which CI runs, is:

    make test

It runs both parts side by side, each in its own build folder, and in each
part it holds every port to a build with the clock gates open
(`make gate-check`), runs
`signoff run --only lock,design,bench,coverage,mutants,faults` at both
levels, builds both levels to their finished layouts, holds the placed
layouts to the floorplan and scan targets and the committed feed points to
the routed top, runs `signoff run --early` on each placed layout, proves the
finished netlists equal to the RTL, simulates a scan shift through every
chain, and checks placed and finished slack and the router's violations
against `signoff/pending`. With the 23-lane part it also runs the model
checks, checks that the generated cases are current, runs the unit benches
(`make unit`, the top's race tests among them), runs the gate check on
a damaged gate and at 40 lanes, and runs the sweep runs on a copy with
damaged lanes, which must fail (`make bench-damaged`), and `read_reset` on
a copy whose reads that `rst_n` meets end without `pslverr`, which must fail
(`make bench-damaged-read`). Then it checks that
each top's configuration names the slice views of its own part
(`make lanes-check`, and the same on swapped views, which must fail). It
ends with a line of passed and failed steps.

`PART` chooses the part of any target: `l23` (the default, the 23-lane part
of release 2.0, in `build/`) or `l8` (the 8-lane derivative, in
`build/l8/`), whose settings stand in `flow/parts/`.

`make signoff` takes each part in turn. It builds both levels to GDS with
the ECO stages, runs the sign-off command at the slice and then at the top,
and then every check of the project's own: the gate check and its damaged copy, scan shift,
clock-pin slew (0.38 ns), clock trunks, flat timing, the four-state reset
run, the floorplan, scan and spare-cell check on the finished layouts, the
feed points, the hand-off views against their layouts and on a damaged
view, the current density in the supply grids (and the same check on four
times the currents, which must fail), the equivalence of every finished
netlist to its RTL, and the demodulator's lock rate (the last and the
damaged gate with the 23-lane part only); then the check of the two parts'
slice views and its damaged copy. `SIGNOFF_FLAGS` passes
`--record` or `--release` to the command (not both in one run). Other
targets: `make bench` (every testbench run, `drop_cut`, `rounds`, `cut_noise`, `drop_cut_counter` and `read_reset` among them),
`make unit` (the unit benches), `make xcheck` (the four-state run),
`make acquisition` (the lock rate), `make synth`, `make place`,
`make final` (both levels to GDS), `make views` (the hand-off views of
the part and their manifest), `make feed-points`, `make clock-trunks`,
`make spare-tracks` and `make current-density` (after a sign-off run), and
`python3 flow/power_breakdown.py` (power by group, unit and clock gate from
a sign-off run). A change to a release goes in as a patch given by
`ECO_PATCH`, as a metal-only or a cone-copy ECO (integration notes, sections
Metal-only ECO and Functional ECO). The ECO scripts (`flow/eco.mk`,
`flow/eco_cones.py`, `flow/eco_design.py`, `flow/scripts/eco_change.tcl` and
`flow/scripts/eco_spares.tcl`) stay in the tree outside the build and CI, since
the main line's layouts need none of them. They last ran at commit `f82a5e6`
(release 1.3's metal-only ECO, run r19, with its patch and spare mapping in
`eco/`), and the cone-copy ECO at commit `a99b3bc` (release 1.1, run r14).
Results go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `cid_config.vh` sets LANES unless the part gives `CID_LANES` |
| `tb/`, `tests/` | testbench, generated cases and their generator, unit benches, model checks, the lock-rate script, planted faults |
| `model/cid/` | bit-exact reference model of the whole block and the stimulus generator |
| `constraints/` | SDC by level and mode, and the grade script |
| `flow/` | layout settings and hooks of both levels, the settings of each part, the hand-off views, and the project's own checks |
| `tools/` | everything that names the four tools, with their versions and the router hooks |
| `signoff/` | sign-off configurations, locked limits, feed points and the pending list |
| `doc/` | specification, interface, integration notes, review table, constraints, floorplan, verification |
| `runs/` | table of runs and a record of each run that decided something |
