# Carrier-ID detector

The carrier-ID detector identifies the terminal behind each TDMA return-link
burst of a satellite monitoring receiver. Bursts of 512 samples arrive from
the channelizer; four identical slices demodulate the QPSK host, subtract a
rebuilt replica of it and correlate the residual against a programmable Gold
code over 256 code phases; the top integrates the correlations coherently per
carrier, tracks each carrier's noise floor and reports the strongest code
phase. The block is implemented hierarchically (four hardened `cid_slice`
partitions and the top `cid_top`, 21 SRAMs in all) in IHP SG13G2 at 125 MHz
at the slow corner with a 5% end-of-life derate on top of 5% OCV.

![Routed top level, run r02](doc/figures/cid_top_final.png)

The design is **not signed off**. Both levels reach GDS from one clean build,
and the sign-off command ends SIGNOFF OPEN at each: every check passes but
the mutant check, which the command's own harness cannot run on this RTL
(listed as a tool fault in `signoff/pending`), and at the top the `levels`
check, which follows the slice's OPEN.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, aged | 8.0 ns, 0.24 ns uncertainty | setup WNS +0.685 ns (slice), +0.571 ns (top), TNS 0 | r02 sign-off |
| Hold, every mode and corner | 0 or more | +0.071 ns (slice), +0.043 ns (top) | r02 sign-off |
| Flat timing across the levels | no negative slack | setup +0.571 ns, hold +0.076 ns | r02, `make flat-timing` |
| Throughput | `burst_cycles / (134.4 * burst_passes)` at most 1 | 1,578.1 / (134.4 x 12) = 0.978 | bench `workload`, LANES 23 |
| Slice size | about 27,000 cells, 4 SRAMs | 26,985 cells at LANES = 23 | r02 |
| Top size | about 22,000 cells of its own, 5 SRAMs | 23,630 cells | r02 |
| Slice utilization | 62% | 61.9% at placement | r01 |
| Slice outline | 1.6:1 | 1419.36 x 887.04 um (1.600), 1.26 mm2 | r02 |
| Top outline | 1.3:1 | 3051.84 x 2347.38 um (1.300), 7.16 mm2 | r02 |
| Channels between slices | at most 40 um | 39.84 um | r02 |
| Transition | 0.8 ns data, 0.4 ns clock | no pin over at any corner; clock pins at most 0.328 ns (slow) | r02 sign-off, `make clock-slew` |
| Clock trunks | Metal4 and Metal5, double width and spacing | 68 of 1,944 (slice) and 129 of 1,693 (top) wires off the rule | r02, `make clock-trunks` (open) |
| Static IR drop | 1.5% a level | 0.039% (slice), 0.066% (top), each fed over all its top straps | r02 sign-off |
| Power | -- | 37.2 mW a slice, 175.8 mW in all, workload at typical | r02 sign-off |
| Scan | 4 chains a slice, 4 at the top | 4 x 1,214 to 1,215 a slice; 3 x 1,232 on `clk`, 536 on `pclk`; all 24 shift | r02, `make scan-sim` |
| Coverage | 90% of lines and branches | 99.3% and 98.5% (top), 98.7% and 98.3% (slice) | r02 sign-off |
| DRC, LVS, antennas | clean | clean at both levels | r02 sign-off |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN at both (mutants: tool fault) | r02 |

The planned 130,000 cells came out at about 131,600 (four slices of 26,989
and the top's 23,605). The die is larger than the 6.3 mm2 estimate because
the spine must hold two stacked 512x64 SRAMs (doc/floorplan.rst).

## Status

Closed: the specification and review table, the bit-exact reference model,
the RTL (frozen at r02), the self-checking testbench with eleven runs,
constraints by mode and level with the long-life grade, and both levels
through synthesis, scan, placement, clock tree, routing and GDS, with the
whole sign-off run at each level and the project's own checks (scan shift,
clock-pin slew, flat timing).

Open: the clock-trunk rule misses on a few wires at each level
(`signoff/pending`), the IR drop from the chip's real feed points, and the
release run.

The sign-off command's mutant check cannot serve this design: its harness
rewrites the RTL's variable-position field stores into part-selects that its
simulator evaluates wrongly, so the bench fails on the harness's copy before
any mutant is drawn. That item stands in `signoff/pending` as a tool fault at
both levels, and eight planted faults (`tests/faults`, run by the command's
`faults` check) stand in for it; each makes the bench fail.

## Building and testing

The project needs the machine's installed tools: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, the open tools of
the stock flow (OpenROAD, KLayout, Verilator) and the sign-off command
`signoff`. The test command, which CI runs, is:

    make test

It runs the model checks, checks that the generated cases are current, runs
`signoff run --only lock,design,bench,coverage,mutants,faults` at both
levels, builds both levels to their finished layouts, holds the placed
layouts to the floorplan and scan targets, runs `signoff run --early` on each
placed layout, proves the finished netlists equal to the RTL, simulates a
scan shift through every chain, and checks placed and finished slack and the
router's violations against `signoff/pending`. It ends with a line of passed
and failed steps.

Other targets: `make bench` (every testbench run in the simulator),
`make xcheck` (the four-state run), `make synth`, `make place`, `make final`
(both levels to GDS), `make abstract` (the slice's views for the top),
`make signoff` (the whole sign-off of each level, then the scan shift,
clock-pin slew, clock-trunk and flat-timing checks). Results go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `cid_config.vh` sets LANES |
| `tb/`, `tests/` | testbench, generated cases and their generator, unit benches, model checks |
| `model/cid/` | bit-exact reference model of the whole block and the stimulus generator |
| `constraints/` | SDC by level and mode, and the grade script |
| `flow/` | layout settings and hooks of both levels, floorplan and pending checks |
| `tools/` | everything that names the four tools, with their versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, constraints, floorplan, verification |
| `runs/` | table of runs and a record of each run that decided something |
