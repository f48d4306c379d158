# Smelt-FPU

Smelt-FPU is the shared FP32 floating-point pool of one 32-core cluster, built
as a hard macro in ASAP7 for 1.05 GHz (952 ps) at SS, 0.63 V, 100 C. Sixteen
FPU tiles (`fpu_tile`, hardened once and placed sixteen times) sit under a
control top (`smelt_fpu`) that holds the 32 request and result ports, one
round-robin arbiter per tile, the split operand crossbar, the per-core
writeback, the configuration unit and the reset pipeline. Each tile executes
fused multiply-add, divide and square root, compare, min/max and int32
conversion with RISC-V F semantics, bit-exact against the reference model.

![Routed top level](doc/images/smelt_fpu_routed.png)

The routed top level (334.80 x 167.40 um) with its sixteen tiles, drawn
without the supply grid by `make image-top` at commit `15421fb` and scaled to
1,000 pixels wide. The tile's own routed layout is
[doc/images/fpu_tile_routed.png](doc/images/fpu_tile_routed.png) (`make
image-tile`), and the placed top is
[doc/images/smelt_fpu_placed.png](doc/images/smelt_fpu_placed.png).

## Status

Both levels are **signed off**: the whole sign-off run of `fpu_tile` and
then that of `smelt_fpu` each ended in SIGNOFF PASS (`runs/r07`, figures in
`runs/signoff.csv`). The top's fourth whole run passed all 29 checks that
apply, levels and the die-area goal among them.

Both levels are routed to GDS with zero router violations and no DRC
violation, and the whole sign-off run of each level is recorded in
`runs/` with every miss listed. The figures in this README come from
commits `15421fb` (layout) and `fc89886` (bench), and later commits changed
only documents, the hand-off views' script and run records. The RTL is
frozen at commit `21124ba`, and the die outline that follows from the
tile's 72% utilization (334.80 x 167.40 um) is a goal on `die_area_um2`.
The open items are listed in `signoff/pending` and below.

Closed:
- Specification, interface, design review (the plan's findings R1 to R13 and
  a second review's three cases) and integration notes in `doc/`.
- Reference model, cross-checked against the host's C library on 861,172
  cases, and the two protocol models (`make model`).
- Full-size RTL at 4 tiles a group, frozen at `21124ba`. Twelve testbench
  runs pass in the simulator and in sign-off's Verilator build (about 3 s
  together).
- Tile: synthesis to routed GDS, timing views at SS, TT and FF written one
  corner a session with scan_en left free. Whole sign-off run: SIGNOFF PASS
  (27 checks).
- Top: 8 um channels, power grid to M9, 32 scan chains with lockup latches,
  placement, clock tree, global and detailed route, a routed timing ECO,
  fill and GDS. Whole sign-off run: SIGNOFF PASS (29 checks, among them
  timing, electrical, drop, DRC, LVS, equivalence, gate-level simulation,
  levels and the die-area goal).
- Flat timing of the top with all sixteen tiles' netlists and parasitics,
  functional and shift mode at SS and FF: setup +7.1 ps, hold +7.9 ps.
- Project checks: floorplan and scan targets, four-state reset check at both
  levels (RTL and netlist), layout targets, the scan shift simulation (2
  tile chains of 514 and 32 top chains of up to 739 flops) and equivalence
  of each level's final netlist with its RTL.
- Hand-off views (`make handoff`): GDS, LEF, netlists, SDC, Liberty of the
  top at SS and FF and of the tile at SS, TT and FF, SPEF at the same
  corners, each written one corner a session, and a manifest with each
  file's checksum, the commit and the matching sign-off run of each level.
- Hand-off view checks (`make check-views`, part of `make signoff-checks`):
  LEF against GDS, every port of each Liberty model against flat timing
  (worst optimism 1.36 ps against a tolerance of 2.0 ps), and the netlists
  against the signed-off DEF and every corner's SPEF. All pass on the views
  of the layout of `15421fb` (`runs/r10_handoff_views.rst`).

Open:
- The top's static drop of 1.11% leaves 0.09% of its 1.2% share, so its
  grid has no straps to spare.
- Placed instances are 264,190 against about 325,000: each tile came out at
  about 11,000 cells against the plan's 18,000, and TILES_PER_GROUP is
  already at its maximum. Nothing is added to reach the count (listed in
  `signoff/pending`).
- Mutant survivors with arguments but no proof: at the top, 5
  (`divsqrt_round.v:60`) and 13 (`fma_adder.v:48`), argued unobservable in
  `runs/r04_bench_and_mutants.rst`; at the tile, 8 (the divider's gate
  clocked on the wrong edge), which changes `out_data` and `out_flags` only
  while `out_valid` is low, where the interface leaves them undefined (seen
  in a lockstep run of all 16 tiles over all 12 runs, not proved).
- At TILES_PER_GROUP of 2 and 3 all twelve bench runs pass in the
  simulator (`make bench-sizes`, in CI), and synthesis at 2 gives 47.8%
  fewer cells than at 4 (`runs/r09_tiles_per_group.rst`). No layout or
  sign-off ran at either size. At 2 the bench does not reach its stall
  corners of a held full pipe and a refusal for a waiting quotient, and
  lists them as not reached.
- The bench measures the divider's count once and expects every divide to
  take it, which the interface implies but does not state.
- Mutant survivors: at the top, 13 (`fma_adder.v:48`) is proved equivalent
  (`make prove-top-13`), and at the tile, 8 (the divider's gate clocked on
  the wrong edge) is proved on the divider by the open model checker (`make
  prove-tile-8-edge`), since equivalence gave no answer on it. Top survivor
  5 (`divsqrt_round.v:60`) has an argument but no proof: equivalence gave
  no answer, and the argument needs the divider's recurrence to be correct
  (run record "Bench cases, divider count and mutant survivors"). Sign-off
  still lists all three.
- No run covers TILES_PER_GROUP of 2 or 3, because the bench does not
  override parameters.
- The stage-report procedures of `flow/tile/load.tcl` and
  `flow/top/load.tcl` overlap and are not yet one shared file.
- Placement's timing repair is unsteady: small changes to the flow moved the
  top's global-route overflow against reserved capacity from 2,510 to
  11,546 edges, and one such run ended detailed routing with 698
  violations (r06, r07). The committed flow routes clean, and CI
  reproduces it exactly at four threads.

## Targets against measured results

The targets are those of the specification. "Tile run" is the whole sign-off
run of `fpu_tile` at commit `fc89886`, "top run" the fourth whole sign-off
run of `smelt_fpu`, on the layout of `15421fb` and the bench of `fc89886`
(`runs/r07_top_signoff.rst`), "flow" the top's own final report at `15421fb`,
which a clean-clone CI run reproduced exactly, "flat" the project's flat
timing of the top with every tile's netlist and parasitics, and "targets"
the project's target script on the final databases.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup at SS, 952 ps | >= 0 | +1.75 ps | +42.0 ps; flat +7.1 ps | tile run; top run; flat |
| Hold at FF (and SS) | >= 0 | +4.78 ps | +7.8 ps (SS +23.2 ps); flat +7.9 ps | tile run; top run; flat |
| FMAs a cycle, sustained | >= 16 | 16 | 16 | bench workload |
| Peak throughput | >= 33.6 GFLOP/s | | 33.6 (16 x 2 / 0.952 ns) | top run |
| Uncontended FMA latency | <= 14 cycles | 8 | 8 | bench workload |
| Accept/NACK offset | <= 4 cycles | 2 | 2 | bench workload |
| Tile utilization | 72% | 72.1% at floorplan, 77.4% routed | | tile run, targets |
| Plain channels | <= 8 um | | 7.992 um | targets |
| SLVT share | <= 35% | 23.4% | 20.1% | targets |
| Static IR drop | 0.8% tile, 1.2% top | 0.22% | 1.11% (7.75 mV), with 79.1 mW in the tiles | tile run; top run |
| Bit-slice registers at final route | within 1 um | 0 um (301 registers) | | targets |
| Port-register skew | <= 30 ps | 6.6 ps | 22.5 ps (top run: 22.0 ps) | targets; top run |
| Top registers against tile clock arrival | within 30 ps | | 12.6 ps | targets |
| Router and DRC violations | 0 | 0, 0 | 0, 0 | tile run; top run |
| Placed instances | about 325,000 | 10,937 a tile | 264,190 in all | targets |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | tile run; top run |
| Coverage | 90% lines and branches | 98.6%, 99.3% | 98.98%, 99.38% | tile run; top run |
| Die area (goal from RTL freeze) | 1,961.9 um2 tile, 56,045.6 um2 top | 1,961.9 um2 | 56,045.5 um2 | tile run; top run |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench and small harnesses |
| `model/` | bit-exact reference model, its cross-check, vector generator and the protocol models |
| `tests/cases/` | generated test vectors (generator in `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/tile/`, `flow/top/` | floorplan, pins, power grid, scan, placement, clock tree, routing and finishing stages |
| `scripts/` | the project's own checks (floorplan, targets, four-state, flat timing, scan shift) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make macros, synthesis script, tool versions ([tools/README.rst](tools/README.rst)) |

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

On a clean clone of commit `4b1ea7e` it passed in 2,789 s (46 minutes). It runs the sign-off command on the sources (lock, design, bench,
coverage and mutants), the testbench at TILES_PER_GROUP of 2 and 3 in the
simulator (`make bench-sizes`), the flow of both levels at full size to routed GDS,
the equivalence check of the last netlist of each level against the RTL,
the early sign-off on each level's placed DEF, the floorplan and scan
checks, the four-state reset check and a gate on the flow's reports against
`signoff/pending`. `make` builds every result from the committed
files, `make signoff` runs the whole sign-off at every level and then the
project's own checks, `make handoff` writes the integrator's views into
`build/handoff`, and `make model` runs the protocol models (outside CI).

Required tools: the sign-off command `signoff` (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, Python 3 and GNU make. The protocol models need the Debian
package `rumur`.
