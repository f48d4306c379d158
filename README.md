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

## Release 1.3

This is Release 1.3 (`doc/release.rst`, section 1). Its sign-off inputs
are those of commit `f26e62c`, on which the whole sign-off runs of
`fpu_tile` and `smelt_fpu` were made with `--record` (run record r20,
figures in `runs/signoff.csv`), and both ended in SIGNOFF PASS. Both
levels are **signed off**. Every figure below comes from that commit and its
build unless its row says otherwise. Later commits add the records, the
documents and the pictures, none of them an input of the sign-off runs.
The release commit is `5c67b3c`. `make ci` passed on a clean clone of it
in 3,247 s, and `make signoff` from a clean checkout of it ended with exit
status 0 in 6,153 s: both levels in SIGNOFF PASS with their record checks
(every figure equal to the recorded one), and every project check passing.

Release 1.3 recovers power and cells in the top. An idle port now loads a
zero payload into its request register, so the crossbar's long payload
buses change only with requests. The top's placement keeps its own repair
out of the netlist and prices the estimated wire at the layer mix of the
routed long nets, the repair on routed wires keeps 25 ps of setup, and the
scan enable tree is built alone on the platform's wire. The top's own
workload power fell from 50.55 to 36.76 mW and the cells its flow adds from
39,489 to 30,309, and its detailed route closes in one call. The targets on
added cells and on global-route overflow are missed and stay open (r20).
Release 1.2 (commit `157f3ef`, r19), Release 1.1 (commit `7e9a84c`, r17,
r18) and Release 1.0 (commit `6fd6cea`, r14) are described in
`doc/release.rst`, sections 2 to 4.

## Targets against measured results

The targets are those of the specification, with the 19 ps setup margin
and the power and cell targets of Release 1.3. "Tile run" and "top run" are
the whole sign-off runs of r20 on `f26e62c`, "flow" the level's own final
report, "flat" the project's flat timing of the top with every tile's
netlist and parasitics, "targets" the project's layout target script,
"split" `make power-split` on the top run, and "bench" the testbench's
workload run. The Release 1.2 figures are those of r19 (commit `157712b`).

| Target | Limit | Tile | Top | Release 1.2 (top) | Source |
|---|---|---|---|---|---|
| Setup at SS, 952 ps | >= +19 ps | +25.9 ps | +26.5 ps; flat +23.8 ps | +33.2 ps; flat +25.2 ps | tile run; top run; flat |
| Hold at FF (and SS) | >= +5 ps | +6.56 ps (SS +19.7 ps) | +7.36 ps (SS +22.7 ps); flat +6.5 ps | +6.81 ps; flat +6.5 ps | tile run; top run; flat |
| Top's own workload power (TT) | <= 40.4 mW | | 36.76 mW | 50.55 mW | split |
| Cells added by the top's flow | <= 19,744 | | 30,309 (missed, pending) | 39,489 | split |
| Top global-route overflow | <= 5,800 tracks | 6 tracks (pending) | 15,044 tracks (missed, pending) | 11,605 tracks | flow |
| Detailed route | 0 violations in one call | 0, one call | 0, one call | 0, two calls | flow |
| FMAs a cycle, sustained | >= 16 | 16 | 16 | 16 | bench |
| Peak throughput | >= 33.6 GFLOP/s | | 33.6 (16 x 2 / 0.952 ns) | 33.6 | top run |
| Uncontended FMA latency | <= 14 cycles | 8 | 8 | 8 | bench |
| Accept/NACK offset | <= 4 cycles | 2 | 2 | 2 | bench |
| Tile utilization | 72% | 74.3% routed | | | targets |
| Plain channels | <= 8 um | | 7.992 um | 7.992 um | targets |
| SLVT share | <= 35% | 17.2% | 19.5% | 16.8% | targets |
| Static IR drop | 0.8% tile, 1.2% top | 0.17% (1.20 mV) | 1.05% (7.36 mV), with 75.3 mW in the tiles | 1.05% | tile run; top run |
| Bit-slice registers at final route | within 1 um | 0 um | | | targets |
| Port-register skew | <= 30 ps | 3.0 ps | 10.2 ps (top run 16.2 ps) | 11.9 ps | targets; top run |
| Top registers against tile clock arrival | within 30 ps | | 0.0 ps | 10.5 ps | targets |
| Router and DRC violations | 0 | 0, 0 | 0, 0 | 0, 0 | flow; tile run; top run |
| Placed instances | about 325,000 | 10,921 a tile | 248,481 in all, 73,745 in the top (pending) | 253,657, 78,921 | targets; split |
| Hand-off LEF routed to every pin | 0 violations | top's own flow, 0 | 5,091 pins, 0 | 5,091 pins, 0 | flow; parent route |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | tile run; top run |
| Coverage | 90% lines and branches | 98.6%, 99.3% | 98.98%, 99.38% | 98.98%, 99.38% | tile run; top run |
| Die area | 1,961.9 um2 tile, 56,045.6 um2 top | 1,961.9 um2 | 56,046 um2 | 56,046 um2 | tile run; top run |
| Workload power (TT), whole macro | | 4.70 mW | 112.0 mW, 75.3 mW in the tiles | 125.8 mW | tile run; top run |

## Status

Closed:
- Specification, interface, design review and integration notes (`doc/`).
  The interface states the divider's count (20 cycles for every divide and
  square root) and the outcome wherever requests meet on one resource, and
  the bench checks each case (r08).
- Reference model and the two protocol models (`make model`).
- Full-size RTL at 4 tiles a group. The only change since the frozen RTL of
  `21124ba` is the idle-port payload of Release 1.3, which passes the
  locked bench, coverage, the mutants at their earlier rates and the
  equivalence check of the final netlist (r20). The bench's twelve runs
  pass at 4 in the simulator and in sign-off's build, and at 2 and 3 tiles
  a group in the simulator (`make bench-sizes`, r09).
- Both levels routed to GDS with zero router violations and at least 19 ps
  of setup slack at SS and 5 ps of hold at FF, also in flat timing (r20).
- The top's own workload power at 36.76 mW against the 40.4 mW target,
  split by unit and kind with `make power-split` (r20).
- The top's detailed route closes in its first call (r20).
- Threshold swaps by timing on the routed database of each level, with no
  synthesized name in the scripts (r17, r19).
- Flat timing, scan shift simulation of all chains, four-state reset check,
  floorplan and scan checks, layout targets and equivalence of each level's
  final netlist (`make signoff-checks`, `make equiv`).
- Hand-off views with a manifest, and their checks against the GDS, flat
  timing and the signed-off netlists (r10), with LEFs that a router reaches
  (r19). The integration notes' figures are measured on the Release 1.3
  build where a file of it gives them, and marked with their build where
  not.

Open (`doc/release.rst` lists each with its reason):
- The cells that the top's flow adds are 30,309 against the target of 19,744
  (pending). One port buffer a port (5,089) and the hold cells (6,590,
  5,943 of them on the request inputs, whose minimum input delay of 0 the
  specification sets) take 11,679 of them, and the repair keeps 18,630
  buffers (r20).
- Global route of the top ends 15,044 tracks over the adjusted capacity
  against the target of 5,800 (pending, r20), and that of the tile 6
  tracks (pending, r17). Detailed routing clears both. The best figure of
  the release's flow was 12,239 tracks, and the count moves with the
  placement draw (7,153 to 16,011 tracks in r19).
- Placed instances are 248,481 against about 325,000 (pending). The tiles
  came out at about 10,900 placed instances against 18,000, TILES_PER_GROUP
  is at its maximum, and nothing is added to reach the count.
- Mutant survivors: the three are proved by the project's own proofs
  (r08, r16), each with a step from the proved unit to its level that
  rests on reading the RTL. Sign-off lists them.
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

On a clean clone of the release commit `5c67b3c` it passed in 3,247 s (54
minutes), and on one of `f26e62c` in 2,914 s. It runs the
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
