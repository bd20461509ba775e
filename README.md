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

![Placed top level, run r01](doc/figures/cid_top_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their designed floorplans with positive slack at the slow
corner; clock trees, routing, GDS and the whole sign-off run are the next
work (see Status).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, aged | 8.0 ns, 0.24 ns uncertainty | placed WNS +0.371 ns (slice), +0.330 ns (top), TNS 0 | r01 |
| Throughput | `burst_cycles / (134.4 * burst_passes)` at most 1 | 1,578.1 / (134.4 x 12) = 0.978 | bench `workload`, LANES 23 |
| Slice size | about 27,000 cells, 4 SRAMs | 26,989 cells at LANES = 23 | r01 synthesis |
| Top size | about 22,000 cells of its own, 5 SRAMs | 23,605 cells | r01 synthesis |
| Slice utilization | 62% | 61.9% | r01 |
| Slice outline | 1.6:1 | 1419.36 x 887.04 um (1.600), 1.26 mm2 | r01 |
| Top outline | 1.3:1 | 3051.84 x 2347.38 um (1.300), 7.16 mm2 | r01 |
| Channels between slices | at most 40 um | 39.84 um | r01 |
| North channel routing | no overflow | 55 and 65 nets on 83 Metal2 and Metal4 tracks, none over | r01 global route |
| Scan | 4 chains a slice, 4 at the top | 4 x 1,214 to 1,215 a slice; 3 x 1,232 on `clk`, 536 on `pclk` | r01 |
| Equivalence | placed netlist equal to the RTL | proved at both levels | r01 |
| Hold (fast, unaged) | 0 or more | not measured yet (no clock tree) | |
| Transition | 0.8 ns data, 0.4 ns clock | not measured yet | |
| Static IR drop | 1.5% a level | not measured yet | |
| Sign-off | SIGNOFF PASS at every level | function and early checks only, see Status | |

The planned 130,000 cells came out at about 131,600 (four slices of 26,989
and the top's 23,605). The die is larger than the 6.3 mm2 estimate because
the spine must hold two stacked 512x64 SRAMs (doc/floorplan.rst).

## Status

Closed: the specification and review table, the bit-exact reference model,
the full RTL, the self-checking testbench with eleven runs, constraints by
mode and level with the long-life grade, synthesis, scan and placement of both
levels, and equivalence of the placed netlists.

Open: the clock trees with the early SRAM branch, routing, GDS, views of the
routed slice, the whole sign-off run, coverage, the flat timing, clock-slew
and clock-trunk scripts, the scan shift simulation, and the IR-drop analysis.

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
`signoff run --only lock,design,bench,mutants,faults` at both levels, synthesizes and
places both levels, holds them to the floorplan and scan targets, runs
`signoff run --early` on each placed layout, proves the placed netlists equal
to the RTL and checks placed slack against `signoff/pending`.

Other targets: `make bench` (every testbench run in the simulator),
`make xcheck` (the four-state run), `make synth`, `make place`, `make abstract`
(the slice's views for the top), `make signoff` (the whole sign-off of each
level). Results go to `build/`.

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
