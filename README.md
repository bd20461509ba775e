# Carrier-ID detector

The carrier-ID detector identifies the terminal behind each TDMA return-link
burst of a satellite monitoring receiver. Bursts of 512 samples arrive from
the channelizer, and one of four identical slices demodulates the QPSK host
of each, subtracts a rebuilt replica of it and correlates the residual against
a programmable Gold code over 256 code phases. The top integrates the
correlations coherently per carrier, tracks each carrier's noise floor and
reports the strongest code phase. The block is built hierarchically, with four
hardened `cid_slice` partitions inside the top `cid_top` and 21 SRAMs in all,
in IHP SG13G2 at 125 MHz at the slow corner with a 5% end-of-life derate on
top of 5% OCV.

![Routed top level of release 1.2, run r16](doc/figures/cid_top_final.png)

## Releases

Release 1.2 is commit `aea69fd`, built from a clean checkout in run r16,
and it is signed off: **SIGNOFF PASS** at `cid_slice` (30 checks) and `cid_top` (31) and every own check passed, in one `make signoff`, and 31 and 32 checks in the release runs (`--release`). It recovers power with release 1.1's function: nearly every
register group of both levels sits behind a clock gate that opens only while
the group can change (specification, section Clock gating), and both levels
are built again from the RTL. On the workload at the typical corner a slice
draws 20.24 mW (release 1.1: 37.17) and the whole block 89.65 mW
(176.3). Every port of the top and of each slice carries the same value in
every cycle of every testbench run as with the gates open (`make gate-check`).
The testbench and the bench's cases are locked at release 1.1's.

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

## Targets and results

Figures are from run r16 of commit `aea69fd`, release 1.2, unless a row
names another run; release 1.1's figures are from run r14.

| Target | Specification | Measured |
|---|---|---|
| Workload power, typical corner (release 1.2's goal) | a slice at most 31.6 mW, the block at most 149.9 mW | 20.24 mW a slice and 89.65 mW in all, against 37.17 and 176.3 mW in release 1.1 |
| Core clock, slow corner, aged | 8.0 ns, 0.24 ns uncertainty | setup WNS +0.705 ns (slice), +0.346 ns (top), TNS 0 |
| Hold, every mode and corner | 0 or more | +0.103 ns (slice), +0.106 ns (top) |
| Flat timing across the levels | no negative slack | setup +0.242 ns, hold +0.103 ns (`make flat-timing`) |
| Clock gates | enables timed at every corner | worst clock-gating setup +3.752 ns (slice), +1.588 ns (top), slow corner |
| Function of release 1.1 | every port, every cycle | traces equal in all 13 bench runs with the gates open (`make gate-check`) |
| Throughput | `burst_cycles / (134.4 * burst_passes)` at most 1 | 1,578.1 / (134.4 x 12) = 0.978 (bench `workload`) |
| Carrier acquisition | every phase, +/-1 sample, host 300 to 1,000, 25 to 42 dB, +/-2e-3 cycles a sample | 99.94% within 1 sample, 99.25% from 1 to 2 samples (`make acquisition`, 20,000 bursts) |
| Slice size | about 27,000 cells, 4 SRAMs | 27,588 cells synthesized |
| Top size | about 22,000 cells of its own, 5 SRAMs | 23,598 cells synthesized |
| Slice utilization | 62 +/- 2% | 62.1% of the finished slice (61.6% in release 1.1) |
| Die area (goal at RTL freeze) | slice at most 1,260,000 um2, top at most 7,164,000 um2 | 1,259,029 um2 and 7,163,828 um2 |
| Outlines | slice 1.6:1, top 1.3:1 | 1419.36 x 887.04 um and 3051.84 x 2347.38 um |
| Channels between slices | at most 40 um | 39.84 um |
| Transition | 0.8 ns data, 0.4 ns clock | no pin over at any corner; clock pins at most 0.399 ns (top, slow, `make clock-slew`) |
| Clock trunks | Metal4 and Metal5, double width and spacing | no wire off the rule: 3,093 trunk wires (slice), 2,719 (top) (`make clock-trunks`) |
| Static IR drop, from the feed points | 1.5% a level | 0.033% (slice), 0.114% (top) |
| Current density in the supply grid | technology LEF's average limits | worst 24.4% (slice) and 36.6% (top) of the limit (`make current-density`) |
| Scan | 4 chains a slice, 4 at the top | all 20 chains shift, gated registers included (`make scan-sim`) |
| Coverage | 90% of lines and branches | 99.5% and 98.2% (top), 99.3% and 98.7% (slice) |
| Mutants | 85% of 30 drawn, 70% of 20 in control | 90% and 95% at both levels |
| DRC, LVS, antennas | clean | clean at both levels |
| Top global route | no overflow (closure aim, not a target of the specification) | 69 gcell edges, 92 tracks over the adjusted capacity, 0 violations after detailed routing (open routability item) |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at `cid_slice` and `cid_top`; every own check passes (r16) |

## Status

Closed: the specification and its design reviews, the bit-exact model, the
RTL, the self-checking testbench with thirteen runs (locked at release 1.1),
constraints by mode and level with the long-life grade, and both levels
through synthesis, scan, placement, clock tree, routing, the ECO stages and
GDS from one clean build. The clock trunks keep to the rule (r04), the builds
repeat exactly (r05), the mutant check passes at both levels (r06), the
demodulator locks over the whole carrier-phase circle (r07), the static drop
is taken from the real feed points and the antennas across the macro edges
are clean (r08), the hand-off views build from the Makefile (r09, r10),
release 1.0 is signed off (r12), release 1.1 changes the `STATUS` queue depth
by a functional ECO (r14), and release 1.2 gates the clocks of both levels
(r15, r16).

Open: the top's global route, a routability item (floorplan page, section
Open items). In r16 it ends 69 gcell edges (92 tracks) over the adjusted capacity at the
first global route, all within the physical tracks, and the detailed route
ends with no violation. Release 1.0 ended 18 edges (19 tracks) over; the
gated subtrees' clock nets, at double width and spacing on Metal4 and
Metal5, now add to the spine's crowding around the report-queue SRAM (r15).
Wider accumulator gaps and the APB pins moved off the channel (r03), other
placement and queue positions (r11) and one accumulator a psum pair as an
RTL trial (r13) did no better, and the die is at its area goal, so the spine
cannot grow.

Not checked: the physical netlist at chip level, memory test through the
SRAMs' BIST ports, current density in signal wires (integration notes,
section Not covered), and power at the full stated throughput, which the
integration notes estimate (section Power). The kit's stricter antenna deck
ran once by hand on release 1.0's top GDS and found nothing; it is not part
of `make signoff`. Limits of the gate check are on the verification page
(section Clock gates).

## Building and testing

The project needs the machine's installed tools: the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`,
the open tools of the stock flow (OpenROAD, KLayout, Verilator) and the
sign-off command `signoff`. The test command, which CI runs, is:

    make test

It runs the model checks, checks that the generated cases are current, holds
every port to a build with the clock gates open (`make gate-check`, and the
same check on a damaged gate, which must fail), runs the sweep runs on a copy
with damaged lanes, which must fail (`make bench-damaged`), runs
`signoff run --only lock,design,bench,coverage,mutants,faults` at both
levels, builds both levels to their finished layouts, holds the placed
layouts to the floorplan and scan targets and the committed feed points to
the routed top, runs `signoff run --early` on each placed layout, proves the
finished netlists equal to the RTL, simulates a scan shift through every
chain, checks placed and finished slack and the router's violations against
`signoff/pending`, and builds release 1.3's metal-only ECO of the top with
its bench, the new run's failure on the base and its proof. It ends with a
line of passed and failed steps.

`make signoff` builds both levels to GDS with the ECO stages and the ECO'd
top, runs the sign-off command at the slice and then at the top and the
ECO'd top side by side, and then every check of the project's own: the gate
check and its damaged copy, scan shift, clock-pin slew (0.38 ns), clock
trunks, flat timing, the four-state reset run, the floorplan, scan and
spare-cell check on the finished layouts, the feed points, the hand-off views
against their layouts and on a damaged view, the current density in the
supply grids (and the same check on four times the currents, which must
fail), the equivalence of every finished netlist to its RTL, and the
demodulator's lock rate; then the ECO'd top's own checks, with its bench,
its proof and the mask comparison with the base (and on a copy with one cell
moved, which must fail). `SIGNOFF_FLAGS` passes `--record` or `--release` to
the command (not both in one run). Other targets: `make bench` (every
testbench run), `make unit` (the unit benches), `make xcheck` (the
four-state run), `make acquisition` (the lock rate), `make synth`,
`make place`, `make final` (both levels to GDS), `make eco` (the ECO'd top),
`make views` (the hand-off views of release 1.3 and their manifest),
`make feed-points`, `make clock-trunks`, `make spare-tracks` and
`make current-density` (after a sign-off run), and
`python3 flow/power_breakdown.py` (power by group, unit and clock gate from
a sign-off run). `ECO_PATCH=` builds the base alone; the integration notes
describe how a change goes in as a metal-only or a cone-copy ECO (sections
Metal-only ECO and Functional ECO). Results go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `cid_config.vh` sets LANES |
| `tb/`, `tests/` | testbench, generated cases and their generator, unit benches, model checks, the lock-rate script, planted faults |
| `model/cid/` | bit-exact reference model of the whole block and the stimulus generator |
| `constraints/` | SDC by level and mode, and the grade script |
| `flow/` | layout settings and hooks of both levels, the hand-off views, and the project's own checks |
| `tools/` | everything that names the four tools, with their versions and the router hooks |
| `signoff/` | sign-off configurations, locked limits, feed points and the pending list |
| `doc/` | specification, interface, integration notes, review table, constraints, floorplan, verification |
| `runs/` | table of runs and a record of each run that decided something |
