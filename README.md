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

## Release 1.4

This is Release 1.4 (`doc/release.rst`, section 1). Its sign-off inputs
are those of commit `2497cb5`, on which the whole sign-off run of
`smelt_fpu` was made with `--record`, after that of `fpu_tile` on
`d1e023a`, whose tile inputs are the same (run record r21, figures in
`runs/signoff.csv`). Both ended in SIGNOFF PASS, and both levels are
**signed off**. Every figure below comes from those runs and their build
unless its row says otherwise. Later commits add the records, the
documents and the pictures, none of them an input of the sign-off runs.
`make ci` passed on a clean clone of `2497cb5` in 3,725 s. `make signoff`
as a whole was not run from a clean checkout of this release.

Release 1.4 mends the arbitration. A core whose replays met only the
cycles in which its tile or divider could not take the op was refused at
every presentation. Now a flagged port refused at the pointer keeps the
tile, or the divider as its owner, so that what it waits for drains while
it is away, and a hold or keep whose port presents nothing for 25 to 32
cycles lapses, so that cores that replay only their oldest request cannot
block each other. A port at the pointer that replays within 23 cycles of
each NACK is refused at most 73 times there for one request (Interface,
section 6.2). Two reviews of the rule found eight faults, each mended
(design review, K1 to K8). The top was laid out again, and its routed ECO
now keeps 8 ps of hold. The interface also closes seven unclear points.
No ECO script or metal patch of Release 1.3 stands apart from the flow, so
none is left unused. Release 1.3 (commit `5c67b3c`, r20), 1.2 (`157f3ef`,
r19), 1.1 (`7e9a84c`, r17, r18) and 1.0 (`6fd6cea`, r14) are described in
`doc/release.rst`, sections 2 to 5.

## Targets against measured results

The targets are those of the specification, with the 19 ps setup margin,
the 5 ps hold margin and the power and cell targets of Release 1.3. "Tile
run" and "top run" are the whole sign-off runs of r21, "flow" the level's
own final report, "flat" the project's flat timing of the top with every
tile's netlist and parasitics, "targets" the project's layout target
script, "split" `make power-split` on the top run, and "bench" the
testbench's workload run. The Release 1.3 figures are those of r20 (commit
`f26e62c`).

| Target | Limit | Tile | Top | Release 1.3 (top) | Source |
|---|---|---|---|---|---|
| Setup at SS, 952 ps | >= +19 ps | +25.9 ps | +34.1 ps; flat +25.4 ps | +26.5 ps; flat +23.8 ps | tile run; top run; flat |
| Hold at FF (and SS) | >= +5 ps | +6.56 ps (SS +19.7 ps) | +5.69 ps (SS +20.8 ps); flat +6.5 ps | +7.36 ps (SS +22.7 ps); flat +6.5 ps | tile run; top run; flat |
| Top's own workload power (TT) | <= 40.4 mW | | 36.21 mW | 36.76 mW | split |
| Cells added by the top's flow | <= 19,744 | | 29,081 (missed, pending) | 30,309 | split |
| Top global-route overflow | <= 5,800 tracks | 6 tracks (pending) | 11,549 tracks (missed, pending) | 15,044 tracks | flow |
| Detailed route | 0 violations in one call | 0, one call | 0, one call | 0, one call | flow |
| Refusals at the pointer, one request replayed within 23 cycles | <= 73 | | 27 at most in the bench's cases | 973 in the first case | bench |
| FMAs a cycle, sustained | >= 16 | 16 | 16 | 16 | bench |
| Peak throughput | >= 33.6 GFLOP/s | | 33.6 (16 x 2 / 0.952 ns) | 33.6 | top run |
| Uncontended FMA latency | <= 14 cycles | 8 | 8 | 8 | bench |
| Accept/NACK offset | <= 4 cycles | 2 | 2 | 2 | bench |
| Tile utilization | 72% | 74.3% routed | | | targets |
| Plain channels | <= 8 um | | 7.992 um | 7.992 um | targets |
| SLVT share | <= 35% | 17.2% | 22.3% | 19.5% | targets |
| Static IR drop | 0.8% tile, 1.2% top | 0.17% (1.20 mV) | 1.05% (7.36 mV), with 75.3 mW in the tiles | 1.05% | tile run; top run |
| Bit-slice registers at final route | within 1 um | 0 um | | | targets |
| Port-register skew | <= 30 ps | 3.0 ps | 10.2 ps (top run 11.0 ps) | 10.2 ps (top run 16.2 ps) | targets; top run |
| Top registers against tile clock arrival | within 30 ps | | 19.1 ps | 0.0 ps | targets |
| Router and DRC violations | 0 | 0, 0 | 0, 0 | 0, 0 | flow; tile run; top run |
| Placed instances | about 325,000 | 10,921 a tile | 248,907 in all, 74,171 in the top (pending) | 248,481, 73,745 | targets; split |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | tile run; top run |
| Coverage | 90% lines and branches | 98.6%, 99.3% | 99.01%, 99.40% | 98.98%, 99.38% | tile run; top run |
| Die area | 1,961.9 um2 tile, 56,045.6 um2 top | 1,961.9 um2 | 56,046 um2 | 56,046 um2 | tile run; top run |
| Workload power (TT), whole macro | | 4.70 mW | 111.5 mW, 75.3 mW in the tiles | 112.0 mW | tile run; top run |

The hand-off LEF's parent route test (5,091 pins, 0 violations in Release
1.3) was not run again on the Release 1.4 layout, whose ports, pins and
outline are unchanged.

## Status

Closed:
- Specification, interface, design review and integration notes (`doc/`).
  The interface states the divider's count (20 cycles for every divide and
  square root) and the outcome wherever requests meet on one resource, and
  the bench checks each case (r08).
- Reference model and the two protocol models (`make model`), the pipeline
  model with the arbitration's keeps and a bound on refusals at the pointer
  (r21).
- Full-size RTL at 4 tiles a group. The changes since the frozen RTL of
  `21124ba` are the idle-port payload of Release 1.3 (r20) and the
  arbitration keeps of Release 1.4 (r21). The bench's twelve runs pass at 4
  in the simulator and in sign-off's build, and at 2 and 3 tiles a group
  in the simulator (`make bench-sizes`).
- Arbitration: a core at its tile's pointer that replays each refused
  request within 23 cycles of its NACK is refused at most 73 times there
  for one request, and a core at most 145 times. The six timed replay
  cases of `arbiter_fairness` fail with the RTL of Release 1.3 or of the
  first fix and pass with this one (r21).
- Both levels routed to GDS with zero router violations and at least 19 ps
  of setup slack at SS and 5 ps of hold at FF, also in flat timing (r21).
- The top's own workload power under the 40.4 mW target, split by unit and
  kind with `make power-split` (r21).
- The top's detailed route closes in its first call (r21).
- Threshold swaps by timing on the routed database of each level, with no
  synthesized name in the scripts (r17, r19).
- Flat timing, scan shift simulation of all chains, four-state reset check,
  floorplan and scan checks, layout targets and equivalence of each level's
  final netlist (`make signoff-checks`, `make equiv`).
- Hand-off views with a manifest, and their checks against the GDS, flat
  timing and the signed-off netlists (r10), with LEFs that a router reaches
  (r19), on the Release 1.3 build.

Open (`doc/release.rst` lists each with its reason):
- The cells that the top's flow adds are 29,081 against the target of
  19,744 (pending). One port buffer a port (5,089) and the hold cells
  (5,502, 3,780 of them on the request inputs, whose minimum input delay
  of 0 the specification sets) take 10,591 of them, and the repair keeps
  18,490 buffers (split of the r21 top run; 11,679 and 18,630 in r20).
- Global route of the top ends 11,549 tracks over the adjusted capacity
  against the target of 5,800 (pending, r21), and that of the tile 6
  tracks (pending, r17). Detailed routing clears both. The count moves with
  the placement draw: the arbiter variants of Release 1.4 gave 9,503 to
  22,381 tracks, and two stopped global route in group 1's centre channel
  (r21).
- Placed instances are 248,907 against about 325,000 (pending). The tiles
  came out at about 10,900 placed instances against 18,000, TILES_PER_GROUP
  is at its maximum, and nothing is added to reach the count.
- Mutant survivors: those of the top are proved by the project's own
  proofs (r08, r16), each with a step from the proved unit to its level
  that rests on reading the RTL. Sign-off lists them.
- The integration notes' figures (clock, ports, scan, power, drop) and the
  hand-off views' checks, the parent route test included, are those of the
  Release 1.3 build and were not measured again on the Release 1.4 layout.
- A core that replays later than 23 cycles after a NACK has no bound on its
  refusals, and a core waits on the cores ahead of it at the pointer, each
  of which keeps the pointer while it replays in time (Interface, section
  6.2). A request can be refused many times in a row while its core's
  newer requests to the same tile win (r09).
- The parent route test reaches each pin by a straight wire on its own
  layer, and no tool of an integrator has read the LEFs (r19).
- The comments on the tile keep in `rtl/tile_arbiter.v`, the testbench
  and the pipeline model say that it starts when issue_ready alone refused
  the port; it also starts while the tile is fenced (Interface, section
  6.2). The section's statement that a kept tile can take its port's op
  from 72 cycles after the refusal that started the keep holds only outside
  the cycles in which a fence blocks grants (section 9).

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

On a clean clone of commit `2497cb5`, whose inputs are those of Release
1.4, it passed in 3,725 s (62 minutes). It runs the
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
the integration notes, `make power-split` splits the top's power and cells
from its sign-off run by unit and kind, and `make model` runs the protocol models (outside
CI).

Required tools: the sign-off command `signoff` (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, SymbiYosys (`sby`) for one mutant proof, Python 3 and GNU
make. The protocol models need the Debian package `rumur`.
