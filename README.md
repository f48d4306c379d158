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

The routed top level (334.80 x 167.40 um), drawn without the supply grid by
`make image-top`. The tile's routed layout is
[doc/images/fpu_tile_routed.png](doc/images/fpu_tile_routed.png).

## Release 1.2

This is Release 1.2 (`doc/release.rst`). Both levels are **signed off**: the
whole sign-off run of `fpu_tile` and then that of `smelt_fpu` each ended in
SIGNOFF PASS on commit `157712b` with `--record` (run record r19, figures in
`runs/signoff.csv`), and the project's own checks pass on the same build.
Every figure below comes from that commit and its build. Later commits add
the tool table, the run records, the recorded figures, the pictures and the
documents, none of them an input of the sign-off runs. `make signoff` from a
clean checkout of the release commit `157f3ef` ended with exit status 0 in
5,584 s: both levels in SIGNOFF PASS with their record checks (every figure
equal to the recorded one), and every project check passing. `make ci`
passed on a clean clone of `157712b` in 2,131 s and of `157f3ef` in 2,347 s.

Release 1.2 makes the hand-off abstracts usable by a router. Their
obstructions are cut back around each pin by the spacing that the kit asks
between wide metal and a wire (0.072 um on M4 to M7, 1.0 um beside the
top's M9 straps), the top's own flow and sign-off read the handed-off tile
LEF from floorplan to final, and `make check-parent-route` routes a net to
every one of the top's 5,091 signal pins with no violation (r19).
Release 1.1 (commit `7e9a84c`, r17, r18) and Release 1.0 (commit `6fd6cea`,
r14) are described in `doc/release.rst`, sections 2 and 3.

## Targets against measured results

The targets are those of the specification, with the 19 ps setup margin of
the release. "Tile run" and "top run" are the whole sign-off runs of r19,
"flow" the level's own final report, "flat" the project's flat timing of
the top with every tile's netlist and parasitics, "targets" the project's
layout target script and "bench" the testbench's workload run, all on
commit `157712b`.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup at SS, 952 ps | >= +19 ps | +25.9 ps | +33.2 ps; flat +25.2 ps | tile run; top run; flat |
| Hold at FF (and SS) | >= +5 ps | +6.56 ps (SS +19.7 ps) | +6.81 ps (SS +20.5 ps); flat +6.5 ps | tile run; top run; flat |
| FMAs a cycle, sustained | >= 16 | 16 | 16 | bench |
| Peak throughput | >= 33.6 GFLOP/s | | 33.6 (16 x 2 / 0.952 ns) | top run |
| Uncontended FMA latency | <= 14 cycles | 8 | 8 | bench |
| Accept/NACK offset | <= 4 cycles | 2 | 2 | bench |
| Tile utilization | 72% | 74.3% routed | | targets |
| Plain channels | <= 8 um | | 7.992 um | targets |
| SLVT share | <= 35% | 17.2% | 16.8% | targets |
| Static IR drop | 0.8% tile, 1.2% top | 0.17% (1.20 mV) | 1.05% (7.38 mV), with 75.3 mW in the tiles | tile run; top run |
| Bit-slice registers at final route | within 1 um | 0 um | | targets |
| Port-register skew | <= 30 ps | 3.0 ps (tile run 4.7 ps) | 11.9 ps (top run 14.2 ps) | targets; top run |
| Top registers against tile clock arrival | within 30 ps | | 10.5 ps | targets |
| Router and DRC violations | 0 | 0, 0 | 0, 0 | flow; tile run; top run |
| Global-route overflow | 0 | 6 tracks (pending) | 11,605 tracks (pending; 7,330 at 1.1, 10,897 at 1.0) | flow |
| Placed instances | about 325,000 | 10,921 a tile | 253,657 in all (pending) | targets |
| Hand-off LEF routed to every pin | 0 violations | top's own flow, 0 | 5,091 pins, 0 | flow; parent route |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | tile run; top run |
| Coverage | 90% lines and branches | 98.6%, 99.3% | 98.98%, 99.38% | tile run; top run |
| Die area | 1,961.9 um2 tile, 56,045.6 um2 top | 1,961.9 um2 | 56,046 um2 | tile run; top run |
| Workload power (TT) | | 4.70 mW (4.94 at 1.0) | 125.8 mW (124.6 at 1.1), 75.3 mW in the tiles | tile run; top run |

## Status

Closed:
- Specification, interface, design review and integration notes (`doc/`).
  The interface states the divider's count (20 cycles for every divide and
  square root) and the outcome wherever requests meet on one resource, and
  the bench checks each case (r08).
- Reference model and the two protocol models (`make model`).
- Full-size RTL at 4 tiles a group, frozen at `21124ba`. The bench's twelve
  runs pass at 4 in the simulator and in sign-off's build, and at 2 and 3
  tiles a group in the simulator (`make bench-sizes`, r09).
- Both levels routed to GDS with zero router violations, and signed off
  with at least 19 ps of setup slack at SS and 5 ps of hold at FF, also in
  flat timing (r17, r19).
- Threshold swaps by timing on the routed database of each level, with no
  synthesized name in the scripts (r17, r19).
- Flat timing, scan shift simulation of all chains, four-state reset check,
  floorplan and scan checks, layout targets and equivalence of each level's
  final netlist (`make signoff-checks`).
- Hand-off views with a manifest, and their checks against the GDS, flat
  timing and the signed-off netlists (r10). The hand-off SDC names its port
  reference register, so it reads without the sign-off command's procedures.
  The GDS files are written with zero dates, so a rebuild gives the same
  bytes (r18).
- Hand-off LEFs that a router reaches: each signal pin is open to the edge
  on its layer with the kit's wide-metal spacing on either side, the top's
  M9 straps are open for 1.0 um round, and block metal inside a cut stays
  obstructed. The top's flow and sign-off read the handed-off tile LEF, and
  `make check-parent-route` routes a net to every signal pin of the top's
  LEF and carries out every strap with 0 violations (r19).
- The integration notes' clock and port timing is measured by `make
  integration-timing` on the release build (r19).

Open (`doc/release.rst` lists each with its reason):
- Placed instances are 253,657 against about 325,000 (pending). The tiles
  came out at about 10,900 placed instances against 18,000, TILES_PER_GROUP
  is at its maximum, and nothing is added to reach the count.
- Global route of the top ends 11,605 tracks over the adjusted capacity
  (pending, r13, r19), over the 10,897 tracks of Release 1.0, and that of
  the tile 6 tracks (pending, r17). Detailed routing clears both, the top's
  after a second call. The top's count is a draw of its placement, which
  moves with any change to the tile's LEF or timing views: 7,153 to 16,011
  tracks at the first global route in r19, and 17,075 in r17.
- Mutant survivors: all three are proved by the project's own proofs
  (r08, r16), each with a step from the proved unit to its level that
  rests on reading the RTL. Sign-off lists all three.
- The top's static drop is 1.05% of its 1.2% share.
- A request can be refused many times in a row while its core's newer
  requests to the same tile win (r09). The arbitration bounds the NACKs of
  a core, not of one request.
- The parent route test reaches each pin by a straight wire on its own
  layer, and no tool of an integrator has read the LEFs (r19).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench, proof harnesses and small benches |
| `model/` | bit-exact reference model, its cross-check, vector generator and the protocol models |
| `tests/cases/` | generated test vectors (generator in `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/tile/`, `flow/top/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and finishing stages |
| `scripts/` | the project's own checks, hand-off views and pictures |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | the tool layer: make macros, synthesis script, hooks, tool versions ([tools/README.rst](tools/README.rst)) |

## Building and testing

The test command, which CI runs on a clean clone, is:

    make ci

On a clean clone of the release commit `157f3ef` it passed in 2,347 s (39 minutes). It runs the
sign-off command on the sources (lock, design, bench, coverage and mutants),
the testbench at TILES_PER_GROUP of 2 and 3 (`make bench-sizes`), the flow of
both levels at full size to routed GDS, the equivalence check of the last
netlist of each level against the RTL, the early sign-off on each level's
placed DEF, the floorplan and scan checks, the four-state reset check and a
gate on the flow's reports (slack, router DRC, global-route overflow,
unrouted nets, layout targets) against `signoff/pending`.

`make` builds every result from the committed files, `make signoff` runs
the whole sign-off at every level and then the project's own checks,
`make handoff` writes the integrator's views into `build/handoff`, `make
check-views` checks them (the parent route test, `make check-parent-route`,
included), `make integration-timing` measures the clock and port timing of
the integration notes, and `make model` runs the protocol models (outside
CI).

Required tools: the sign-off command `signoff` (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, SymbiYosys (`sby`) for one mutant proof, Python 3 and GNU
make. The protocol models need the Debian package `rumur`.
