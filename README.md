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

![Routed top level of the release 1.3 base, run r19](doc/figures/cid_top_final.png)

## Releases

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

## Targets and results

Figures are from run r19 of commit `f82a5e6`, release 1.3 (the base, and the
ECO'd top where a row says so), unless a row names another run.

| Target | Specification | Measured |
|---|---|---|
| Workload power, typical corner (release 1.2's goal) | a slice at most 31.6 mW, the block at most 149.9 mW | 20.96 mW a slice and 93.30 mW in all (release 1.2: 20.24 and 89.65); ECO'd top 93.30 mW |
| Core clock, slow corner, aged | 8.0 ns, 0.24 ns uncertainty | setup WNS +0.747 ns (slice), +0.426 ns (top and ECO'd top), TNS 0 |
| Hold, every mode and corner | 0 or more | +0.079 ns (slice), +0.084 ns (top and ECO'd top) |
| Flat timing across the levels | no negative slack | setup +0.299 ns, hold +0.074 ns on the base and on the ECO'd top (`make flat-timing`) |
| Clock gates | enables timed at every corner | clock-gating checks pass in the sign-off's slack check at both levels |
| Function of release 1.1 | every port, every cycle | traces equal in all 13 bench runs with the gates open (`make gate-check`) |
| Throughput | `burst_cycles / (134.4 * burst_passes)` at most 1 | 1,578.1 / (134.4 x 12) = 0.978 (bench `workload`) |
| Carrier acquisition | every phase, +/-1 sample, host 300 to 1,000, 25 to 42 dB, +/-2e-3 cycles a sample | 99.94% within 1 sample, 99.25% from 1 to 2 samples (`make acquisition`, 20,000 bursts) |
| Slice size | about 27,000 cells, 4 SRAMs | 27,588 cells synthesized |
| Top size | about 22,000 cells of its own, 5 SRAMs | 23,573 cells synthesized |
| Spare cells (release 1.3) | 1 to 2% of each level's cells, every cell within a stated reach | 390 in 26 groups in a slice (1.27%, within 168 um of 180), 450 in 30 groups at the top (1.54%, within 250 um of 250; buffers that the layout adds in the pin pockets aside) |
| Slice utilization | 62 +/- 2% | 62.9% of the finished slice, spares included (release 1.2: 62.1%) |
| Die area (goal at RTL freeze) | slice at most 1,260,000 um2, top at most 7,164,000 um2 | 1,259,029 um2 and 7,163,828 um2 |
| Outlines | slice 1.6:1, top 1.3:1 | 1419.36 x 887.04 um and 3051.84 x 2347.38 um |
| Channels between slices | at most 40 um | 39.84 um |
| Transition | 0.8 ns data, 0.4 ns clock; clock pins at most 0.38 ns in the base (margin for metal-only changes) | no pin over at any corner; clock pins at most 0.211 ns (slice) and 0.269 ns (top and ECO'd top), slow corner (`make clock-slew`) |
| Clock trunks | Metal4 and Metal5, double width and spacing | no wire off the rule: 2,630 trunk wires (slice), 2,764 (top) (`make clock-trunks`) |
| Static IR drop, from the feed points | 1.5% a level | 0.032% (slice), 0.126% (top) |
| Current density in the supply grid | technology LEF's average limits | worst 26.1% (slice) and 40.9% (top) of the limit (`make current-density`) |
| Scan | 4 chains a slice, 4 at the top | all 20 chains shift on the base and on the ECO'd top, whose used spare flop stays on its chain (`make scan-sim`) |
| Coverage | 90% of lines and branches | 99.3% and 98.7% (slice), 99.5% and 98.2% (top and ECO'd top) |
| Mutants | 85% of 30 drawn, 70% of 20 in control | 90% and 95% at all three levels |
| DRC, LVS, antennas | clean | clean at all three levels |
| Metal-only ECO of the top (release 1.3) | no cell added, removed, moved or resized; only metal and via masks change; nets rerouted at most 148 (twice the 74 that the mapping touches) | 0, 0, 0, 0; only Metal2 to Metal5 and Via1 to Via4 differ (`make mask-check`); 77 nets rerouted; ECO'd netlist equivalent to the patched RTL |
| Top global route | no overflow (closure aim, not a target of the specification) | 203 gcell edges, 251 tracks over the adjusted capacity in the base, 0 violations after detailed routing; the ECO's own global route 0 (open routability item) |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at `cid_slice`, `cid_top` and `cid_top-eco`; every own check passes (r19) |

## Status

Closed: the specification and its design reviews, the bit-exact model, the
RTL, the self-checking testbench with fourteen runs, constraints by mode and
level with the long-life grade, and both levels through synthesis, scan,
placement, clock tree, routing, the ECO stages and GDS from one clean build.
The clock trunks keep to the rule (r04), the builds repeat exactly (r05), the
mutant check passes at both levels (r06), the demodulator locks over the
whole carrier-phase circle (r07), the static drop is taken from the real feed
points and the antennas across the macro edges are clean (r08), the hand-off
views build from the Makefile (r09, r10), release 1.0 is signed off (r12),
release 1.1 changes the `STATUS` queue depth by a functional ECO (r14),
release 1.2 gates the clocks of both levels (r15, r16), the trunk rule is
written into the router's own wire and the clock pins keep 20 ps of margin
(r17), and release 1.3 adds spare cells at both levels and changes the top in
metal only (r18, r19).

Open: the top's global route, a routability item (floorplan page, section
Open items). In r19 the base's first global route ends 203 gcell edges (251
tracks) over the adjusted capacity, all within the physical tracks, and the
detailed route ends with no violation. Release 1.0 ended 18 edges over and
release 1.2 69; the gated subtrees' trunks (r15), the tree's slew aim (r17)
and the spare groups in the spine (r19) each added to it. Wider accumulator
gaps and the APB pins moved off the channel (r03), other placement and queue
positions (r11) and one accumulator a psum pair as an RTL trial (r13) did no
better, and the die is at its area goal, so the spine cannot grow.

Not checked: the physical netlist at chip level, memory test through the
SRAMs' BIST ports, current density in signal wires (integration notes,
section Not covered), and power at the full stated throughput, which the
integration notes estimate (section Power). The kit's stricter antenna deck
ran once by hand on release 1.0's top GDS and found nothing; it is not part
of `make signoff`. Limits of the gate check, the mask comparison and the
bench are on the verification page, and a `STATUS` read that `presetn` cuts
after the core took it clears the drop flag unseen (interface page).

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
