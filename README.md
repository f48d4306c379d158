# Smelt-FPU

Smelt-FPU is the shared FP32 floating-point pool of one 32-core cluster, built
as a hard macro in ASAP7 for 1.05 GHz (952 ps) at SS, 0.63 V, 100 C. Sixteen
FPU tiles (`fpu_tile`, hardened once and placed sixteen times) sit under a
control top (`smelt_fpu`) that holds the 32 request and result ports, one
round-robin arbiter per tile, the split operand crossbar, the per-core
writeback, the configuration unit and the reset pipeline. Each tile executes
fused multiply-add, divide and square root, compare, min/max and int32
conversion with RISC-V F semantics, bit-exact against the reference model.

![Placed top level](doc/images/smelt_fpu_placed.png)

The placed top level with its sixteen tiles, drawn by `make image-top` at
commit `b417252` and scaled to 800 pixels wide.

## Status

The design is **not signed off**. The tile is signed off at its own level:
a whole run of the sign-off command on `fpu_tile` ended in SIGNOFF PASS
(figures in `runs/signoff.csv`). The top is placed, scan-stitched and clock-tree synthesized at full size and
meets timing there, but its global route fails on congestion in the west half
of the south band, and a detailed route made with that congestion allowed
ends with 839 router violations. The full list of open items is
`signoff/pending` and the table below. The figures come from runs of commit
`b417252` and of the commits after it, which changed no RTL, constraint or
layout script, unless a row says otherwise.

Closed:
- Specification, interface, design review (the plan's findings R1 to R13 and
  a second review's three cases) and integration notes in `doc/`.
- Reference model, cross-checked against the host's C library on 861,172
  cases, and the two protocol models (`make model`).
- Full-size RTL at 4 tiles a group, 12 testbench runs passing in the
  simulator and in sign-off's Verilator build, mutants 28 of 30 and 20 of 20
  at the top. The two survivors change no output (`runs/r04_bench_and_mutants.rst`).
- Tile: synthesis to routed GDS with zero router violations and timing views
  at SS, TT and FF. Whole sign-off run: SIGNOFF PASS, with coverage of 98.6%
  of lines and 99.3% of branches and mutants 28 of 30 and 18 of 20.
- Top: floorplan, pins, power grid to M9, scan chains with lockup latches,
  placement and clock tree, with equivalence of its netlist to the RTL.
- Project checks: floorplan and scan targets, four-state reset check, layout
  targets, flat timing and the scan shift simulation.

Open:
- Top global routing (congestion at the south band's west end) and detailed
  routing (839 router violations in the scratch run), so no top GDS, whole
  top sign-off or hand-off views yet.
- Placed instances of 260,609 against about 325,000: the tile came out
  at about 11,000 cells against the plan's 18,000 and TILES_PER_GROUP is
  already at its maximum. Nothing is added to reach the count.
- Top port-register skew and the balance between the top's and the tiles'
  clock arrival after routing (13.4 ps and 15.9 ps after the clock tree).
- The tile's timing views give scan_out no arc, because they are written with
  scan_en held at 0, so the 32 lockup latches behind the tiles are untimed in
  the top's early sign-off run (listed in `signoff/pending`).
- No run covers TILES_PER_GROUP of 2 or 3, because the bench can't override
  parameters.
- Four mutants survive the tile-level draw (an LZA count bit, the divider's
  gate clock inverted, a side-path stage loading during a hold, and the
  quotient term of issue_ready). They still need better tests.
- RTL freeze is not declared.

## Targets against measured results

The targets are those of the specification. "Tile run" is the whole sign-off
run of `fpu_tile` (SIGNOFF PASS) recorded in `runs/signoff.csv`; "CI run" is `make ci` on a
clean clone; "route run" is the top's detailed route with congestion allowed
(`runs/r05_top_route.rst`), which is not part of CI.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup at SS, 952 ps | >= 0 | +1.75 ps | +11.8 ps after clock tree; -27.0 ps at global route | tile run; CI run; route run |
| Hold at FF (and SS) | >= 0 | +4.78 ps | +6.4 ps after clock tree | tile run; CI run |
| FMAs a cycle, sustained | >= 16 | 16 | | bench workload |
| Peak throughput | >= 33.6 GFLOP/s | 33.6 (16 x 2 / 0.952 ns) | | bench workload |
| Uncontended FMA latency | <= 14 cycles | 8 | | bench workload |
| Accept/NACK offset | <= 4 cycles | 2 | | bench workload |
| Tile utilization | 72% | 72.1% at floorplan, 77.4% routed | | tile run |
| Plain channels | <= 8 um | | 6.966 um | top floorplan |
| SLVT share | <= 35% | 23.4% | 21.1% after clock tree | tile run; CI run |
| Static IR drop | 0.8% tile, 1.2% top | 0.22% | 0.84% VDD, 0.93% VSS (estimate at placement, 10 mW a tile) | tile run; top placement |
| Bit-slice registers at final route | within 1 um | 0 um (301 registers) | | target script |
| Port-register skew | <= 30 ps | 8.8 ps | 13.4 ps after clock tree; about 50 ps at global route | tile run; CI run; route run |
| Top to tile clock arrival | within 30 ps | | 15.9 ps after clock tree | target script, CI run |
| Router violations | 0 | 0 | 839 | tile run; route run |
| Placed instances | about 325,000 | 10,937 a tile | 260,609 in all after the top's clock tree | target script, CI run |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 20 of 20 | tile run; sign-off mutants at the top |
| Coverage | 90% lines and branches | 98.6%, 99.3% | | tile run |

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

On a clean clone of commit `dba5233` it passed in 2,070 s. It runs the
sign-off command on the sources (lock, design, bench and mutants), the flow of both levels at full size (the tile to routed GDS, the top
through its clock tree), the
equivalence check of the last netlist of each level against the RTL, the
early sign-off on each level's placed DEF, the floorplan and scan checks, and
the four-state reset check. `make` builds every result from the committed
files, `make signoff` runs the whole sign-off at every level, and `make model`
runs the protocol models (outside CI).

Required tools: the sign-off command `signoff` (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS merge, Python 3 and GNU make. The protocol models need the Debian
package `rumur`.
