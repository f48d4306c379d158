========================
Smelt-FPU Specification
========================

1 Design
========

Smelt-FPU is the shared FP32 floating-point pool of one 32-core cluster, a hard
macro in ASAP7 closed at 1.05 GHz (952 ps) at SS, 0.63 V and 100 C. The
accelerator repeats the cluster, and so this macro, 32 times. The 32 cores form
four groups of eight consecutive cores, and each group shares four FPU tiles.
Cores issue without waiting for a grant. Each tile accepts one request a cycle
from its group, and the others are NACKed and replayed by their cores. Results
return by tag on each core's result port.

The block has two levels. ``fpu_tile`` is hardened once and placed sixteen
times. ``smelt_fpu`` is the top and holds the request ports, the group
arbiters, the operand crossbar, the writeback, the configuration unit, the
reset pipeline and the scan stitching. There are no memory macros. The
parameter ``TILES_PER_GROUP`` (planned 4, accepted 2 to 4) sets the size, and
is fixed after the first synthesis to come nearest to 325,000 placed
instances. At 2 the pool loses about 45% of its instances and half its peak
throughput.

The main figures are given in the following table. Instance counts and
the die are those of the final layout of commit 15421fb, as the layout
targets script counts them (taps included, fill left out), and section 9.3
gives them by unit.

=============================== ============================= =================
Figure                          Value                         Limit
=============================== ============================= =================
core_clk                        952 ps at SS                  952 ps
Peak throughput                 16 FMA a cycle, 33.6 GFLOP/s  16 FMA a cycle
Decision offset                 2 cycles                      at most 4
Uncontended FMA latency         8 cycles                      at most 14
Instances, tile (placed)        11,508 (10,937 cells)         planned 18,000
Instances, top's own (placed)   80,062 (70,285 cells)         planned 35,000
Instances, placed in total      264,190                       about 325,000
Die                             334.80 x 167.40 um            2:1
=============================== ============================= =================

What is seen at the ports is specified in the Smelt-FPU Interface, which this
document does not repeat.

2 Block Diagram
===============

A request enters at its core's pins on the north edge (cores 0 to 15) or the
south edge (cores 16 to 31) and is registered beside the pins in the port
request register. An idle port loads a zero payload, so the payload buses
that run from the register to the group's tiles change only with requests.
The group's four tile arbiters sit in the band, each above
its own tile's channel, and each takes the valid bit and target of the eight
port registers of its group. The grant selects that tile's crossbar mux, which
is split into two 4:1 halves, one over each half of the group, and a 2:1 above
the tile's channel. The selected 113-bit issue bus runs down the channel into
the tile's west edge and is captured in the tile's input register. The
decision goes back to the eight port slices and is registered beside the pins.

Inside the tile, data flows west to east through the FMA pipeline or the
divider into the result queue. The queue head leaves on the tile's east edge
and runs up the next channel to the group's writeback, whose eight per-core
arbiters sit together at the group's centre in the band. Each chooses one head
a cycle for its core, registers it in the result port register beside the
core's pins and pops the tile's head.

The configuration unit sits in the west margin beside core 0. It takes core
0's configuration packets from core 0's port register, writes the 16-bit fence
mask, gathers counters and status over pipelined paths and offers its response
to core 0's writeback arbiter. The fence mask travels along the spine to the
arbiters, and each arbiter drives its own tile's fence_req. The reset pipeline
and the scan distribution also run along the spine from the west edge.

3 Pipeline
==========

Cycle 0 is the cycle in which a core presents a request. The registers that a
request passes are given in the following table.

====== ========================================== ===============================
Edge   Register                                   Place
====== ========================================== ===============================
1      port request register, 112 bits and valid  top, beside the core's pins
2      accept and NACK registers                  top, beside the core's pins
2      tile input register                        tile, operand columns
3      S1 (partial products, aligned addend)      tile
4      S2 (sum)                                   tile
5      S3 (normalized)                            tile
6      S4 (result register)                       tile
7      result queue head                          tile
8      result port register                       top, beside the core's pins
====== ========================================== ===============================

The decision offset is 2 against the limit of 4, and the uncontended FMA
latency is 8 against the limit of 14. The six spare cycles pay for stages that
placed timing may call for. A stage may be added inside the tile pipeline or
on the result data between the writeback arbiter and the result port register,
and neither moves the decision offset. No stage may be added to the arbitration
cycle or to the loop from queue head to out_pop, because each would change the
protocol.

4 Arbitration, Crossbar and Writeback
=====================================

Each tile's arbiter grants one request a cycle by round-robin with NACK flags
and a pointer that holds on a flagged port. A flagged port refused at the
pointer keeps the tile or its divider, so its replays cannot keep missing the
cycles in which the tile can take its op. A hold or keep whose port stays away
for about 30 cycles lapses, so cores that replay only their oldest request
cannot block each other's tiles. A request is granted only if its tile is out
of reset, not fenced and shows issue_ready, and a divide also needs div_ready
and no divide grant to the same tile in the previous cycle. The one-hot grant
selects the crossbar in the same cycle, so the payload is in the tile input
register at edge 2 together with the ports' decisions. Only one 113-bit bus a
tile crosses the middle of its group.

The writeback loop (head valid and core, per-core arbiter, out_pop) is closed
in one cycle over about 350 um. A register inside it would either show a
popped head twice or halve each tile's drain rate, so the loop is never
staged. Result data may take one stage. If the loop cannot close, the redesign
is a two-entry staging buffer per tile in the band, filled under credits. The
result port has no backpressure, so a head is taken within four cycles, or
five for core 0, which also has the configuration response as a source.

5 Tile
======

The FMA pipeline has four stages after the input register. S1 forms the
radix-4 Booth partial products, reduces them in a compressor tree and aligns
the addend. S2 merges the carry-save pair and adds in 76 bits with
leading-zero anticipation. S3 normalizes. S4 rounds, handles special cases,
sets the flags and packs the result. Add, subtract and multiply use the FMA.
Compare, min/max, the int32 conversions and undefined operations run in a side
path of the same latency that joins at S4, so the main pipe writes at most one
result a cycle.

Divide and square root share one radix-4 digit-recurrence unit of about 16
cycles, one op at a time, behind its own clock gate. The result queue has four
entries, two write ports (main pipe first, then divider) with one free-entry
count, and one read port. When the queue cannot take S4's result, every main
pipe stage holds. issue_ready and div_ready are registers computed one cycle
ahead, with the rules given in the Smelt-FPU Interface, section 13.2. The
multiply uses an addend of -0, or +0 in RDN, so that an exact zero product has
the right sign.

6 Configuration and Fence
=========================

Opcodes 28 and 29 on core 0's port are configuration packets, which write the
fence mask or read one tile's accept or NACK counter or the status word. The
configuration unit has one response register with a busy bit, so at most one
packet is outstanding. Counters and status come from the four groups over
pipelined paths, and the response is loaded at a fixed edge 8 of the packet,
so the farthest group (about 450 um) needs no single-cycle path.

The group arbiter is the only source of fence_req. It stops granting in the
cycle in which it sees the mask bit and raises fence_req one cycle later, so
the last op granted is already in the tile's input register and counts as not
drained. The tile drains its pipeline, divider and queue, closes its root
clock gate and raises fenced. fence_req stays high until fenced has risen,
even if the bit is cleared meanwhile, and the arbiter grants again only once
fenced has fallen.

7 Clocking and Reset
====================

There is one clock, core_clk, from the cluster tree, and nothing is
asynchronous. The modes are given in the following table.

========= ========= ===========================================
Mode      Period    Conditions
========= ========= ===========================================
func      952 ps    scan_en 0
shift     10 ns     scan_en 1, scan load and unload
========= ========= ===========================================

core_clk enters on the west edge and runs along the spine. Each tile has its
own tree below a root clock gate. The top's tree balances its registers to the
tiles' insertion delay, which flat timing across the hierarchy confirms, and
registers on port paths stay within 30 ps of their mean clock arrival.

Clock gates stand behind one wrapper (``clock_gate``) around the kit's
ICGx1_ASAP7_75t_R cell, with its test enable tied to scan_en. There are two
kinds, both in the tile: the root gate, closed while the tile is fenced, and
the divider's gate, open while the divider holds an op.

Reset is synchronous. core_rst_n is registered at the west edge (stage 1),
pipelined through stages 2 and 3 in the spine and the groups, and registered
a fourth time locally in every port slice, arbiter, the configuration unit and
each tile. With one depth R = 4 everywhere, the internal reset starts and ends
in the same cycle across the block, so no path of the reset tree spans more
than about 200 um in one cycle. The minimum low time is two cycles. The port
request-valid and decision registers have no reset, so every request presented
during reset is NACKed at the usual offset. The exact cycles are given in the
Smelt-FPU Interface, section 10.

8 Scan
======

Full scan uses mux-D scan flops (ASAP7's SDFH, whose chains invert). There are
32 chains, shifted at 100 MHz. The chain lengths are derived in the following
table.

============================== ===========================================
Item                           Value
============================== ===========================================
Tile flops                     about 1,200, in two chains of about 600
Top flops                      about 6,300, about 200 to each chain
Chain 2t+k                     tile t's chain k, then a segment of top flops
Chain length                   about 800 flops, 8 us a load at 100 MHz
Junction between levels        one lockup latch
============================== ===========================================

Top segments are stitched by location. Scan ports are declared in the RTL at both levels,
and the chains are inserted in layout.

9 Floorplan
===========

9.1 Tile
--------

The plan estimated a tile of 18,000 instances and about 2,200 um² of cells.
The first synthesis gave 9,475 cells and 1,220.8 um². The current RTL gives
9,839 cells and 1,250.1 um², and the scan flops and taps add 91.6 um². At 72%
utilization that needs a core of 1,861.6 um², which at 1:2 is 30.24 x 61.56
um (228 rows of 0.27 um). With a 0.54 um margin the tile outline is
31.32 x 62.64 um. Tiles are logic-only and route on M1 to M5. Synthesis
against the 760 ps issue budget of section 11.2 gives 9,654 cells and
1,230.7 um², which fill the same outline to 71.0% at the floorplan (run
record "Tile setup margin", commit b538f8c).

Each tile's request pins lie on its west edge and its result pins on its east
edge, both on M4 and in bit order, so bit i of every operand and of the result
sits at one height. The 115 west pins and 47 east pins use a small part of the
1,290 M4 tracks of a 62 um edge. The service pins lie on the south edge, which
faces the spine in the north row. A script places the operand, aligned-addend,
product and result registers in bit-ordered columns at about 1 um a bit, and
the rest of the logic is placed around them. At final route each scripted
register must lie within 1 um of its scripted site.

9.2 Top
-------

The regions of the 2:1 outline are given in the following table, from north
to south.

=============== ======== ==========================================================
Region          Height   Contents
=============== ======== ==========================================================
North band      18.07 um port, decision and result registers of cores 0 to 15,
                         arbiters, crossbar and writeback of groups 0 and 1
North tile row  62.64 um tiles 0 to 7 in R0, west to east, nine channels
Spine           5.93 um  clock trunk, reset pipeline, fence mask, scan
South tile row  62.64 um tiles 8 to 15 in MX, nine channels
South band      18.12 um cores 16 to 31, groups 2 and 3
=============== ======== ==========================================================

Channel k lies west of tile k and channel 8 east of tile 7, so every tile has
a channel on each side. Channel k carries tile k's issue bus down (113 nets
and two ready bits) and tile k-1's result bus up (46 nets and out_pop), about
160 nets. At 7.99 um a channel has about 166 M5 tracks and 124 M7 tracks, so
the nets take a little over half of them, with room left for straps and
buffers. A west margin of 12.31 um holds the clock, reset and scan pins and the
configuration unit, next to core 0.

The die size follows from these regions, as the following table shows.

=============== =========================================== ============
Dimension       Sum                                         Value
=============== =========================================== ============
Width           12.31 + 8 x 31.32 + 9 x 7.99                334.80 um
Height          18.07 + 62.64 + 5.93 + 62.64 + 18.12        167.40 um
Die             snapped to rows and sites, exactly 2:1      334.80 x 167.40 um
=============== =========================================== ============

The die follows from the measured tile and is fixed at RTL freeze. The
channels were first 6.97 um wide, and the bands' rows then could not carry
the crossbar and result buses at the west end of each group, so the channels
are at their 8 um limit (7.99 um on the site grid) and the bands are 2.2 um
taller. The bands are sized so that the outline is exactly 2:1. The top's
8,789 um² of routed cells fill about 40% of its rows, and the reset
pipeline, fence mask and configuration unit use the spine and the west
margin.

The RTL is frozen at commit 21124ba, the last change to rtl/, and the
outlines that the tile's 72% utilization gives are fixed with it: the tile
at 31.32 x 62.64 um (1,961.9 um²) and the top at 334.80 x 167.40 um
(56,045.5 um²). Each is a goal on die_area_um2 in its level's sign-off
configuration. A later RTL change needs a reason from a report, a review or
a failing test.

Cores 0 to 15 sit on the north edge and cores 16 to 31 on the south edge,
both west to east. The 322 um of each edge east of the margin gives each core
a span of 20.16 um for its 157 signal pins (112 in, 45 out), in bit order on
M5 and M7. That is about 8 pins a micron against about 36 M5 and M7 tracks a
micron. A group's four tiles lie under its eight cores, so a group spans about
161 um of edge and a request travels at most about 400 um to its tile.

9.3 Size by Unit
----------------

The specification's instance counts were estimates made before synthesis:
18,000 a tile, 35,000 for the top's own logic and about 325,000 placed in
all. The final layout of commit 15421fb holds 264,190 placed instances. This
section splits that count by unit and by the step that made each cell.

Both levels are synthesized flat, so the cells by module come from a second
synthesis of the frozen RTL with every module kept (``make synth-units`` at
commit 3e970b4, which runs the project's synthesis script with the hierarchy
kept). Kept with optimisation across their borders, the modules add up to
the flow's own counts exactly, 9,839 and 28,960 cells. Built apart, each
module is larger, 10,619 and 35,832 cells in all, but the parts of a unit
can be told apart. Registers are counted by hierarchical name in the
register record of the flow's synthesis for the layout of commit 15421fb. The tile's cells by unit are given
in the following table.

=========================== ================ ======== ======= =========
Unit                        Module           Across   Apart   Registers
=========================== ================ ======== ======= =========
FMA pipeline                fma_pipe         4,806    5,810   354
Divide and square root      divsqrt          2,011    1,956   162
Side path                   side_pipe        1,275    1,363   126
Result queue                result_queue     773      810     185
Input registers and muxes   fpu_tile         807      465     141
Control                     tile_control     164      213     60
Clock gates                 clock_gate       3        2       0
Total                                        9,839    10,619  1,028
=========================== ================ ======== ======= =========

Built apart, the FMA pipeline's 5,810 cells are the Booth multiplier with
its compressor tree (1,718), the adder with its carry-save merge (841), the
leading-zero anticipator (776), the normalizer (494), the alignment (371),
the rounding (146) and the stage registers and their logic (1,464). The
top's cells by unit are given in the following table.

=========================== ================ ======== ======= =========
Unit                        Copies           Across   Apart   Registers
=========================== ================ ======== ======= =========
Port slices                 32               8,422    12,043  5,122
Tile arbiters               16               6,282    8,538   1,344
Crossbar halves and joins   32 and 16        in top   8,880   0
Writeback arbiters          32               459      3,805   161
Group configuration         4                1,539    1,589   176
Configuration relays        11               347      384     192
Configuration unit          1                128      142     46
Reset pipeline              1                63       115     57
Top's own logic             1                11,720   336     0
Total                                        28,960   35,832  7,098
=========================== ================ ======== ======= =========

With optimisation across the borders, the crossbar and most of the
writeback merge into the top's own logic, which is why that row holds
11,720 cells in the first column.

The layout targets script counts as placed instances every instance of a
final database but fill and the tile macros, so taps and row-end cells count
and fill does not. The sign-off figure placed_cells counts standard cells
alone (10,937 and 70,285). The cells of the final databases by the step that
made them are given in the following table (``make cell-kinds`` at commit
b3fc7c1).

======================================= ========= =========
Kind                                    Tile      Top
======================================= ========= =========
Synthesized, kept or resized            9,659     28,101
Logic rebuilt by timing repair          180       1,362
Repair buffers and inverters            531       26,038
Slew and load buffers                   0         888
Wire-length buffers                     0         432
Hold delay cells                        313       7,554
Port buffers                            167       5,057
Clock tree buffers                      83        757
Scan gates, buffers and lockup latches  4         96
Standard cells                          10,937    70,285
Taps and row-end cells                  571       9,777
Placed instances                        11,508    80,062
Fill, not counted                       15,824    465,802
======================================= ========= =========

The planned size that follows from these counts is given in the following
table. The flow adds 11% to the tile's synthesized cells and 143% to the
top's, where repair buffers, hold cells on the request inputs and a buffer
at each of about 5,000 ports make most of it.

=============== =========== ========== ======== ==========
Level           Synthesized Added, net Taps     Placed
=============== =========== ========== ======== ==========
Tile            9,839       1,098      571      11,508
Sixteen tiles   157,424     17,568     9,136    184,128
Top             28,960      41,325     9,777    80,062
Total           186,384     58,893     18,913   264,190
=============== =========== ========== ======== ==========

The planned size is therefore about 11,500 placed instances a tile, 80,000
for the top and 264,000 in all. The specification's target of about 325,000
stays, and the layout targets fail it by 18.7%, since nothing is added to
reach it.

10 Power Grid
=============

The tiles have M1 and M2 rails and M5 straps, and their supply pins are the
M5 straps. The top has rails in its own rows, M6 and M7 straps that reach the
tiles' M5 pins, and an M8 and M9 mesh whose M9 straps are the block's supply
pins. Six M7 pairs a column (6.55 um apart) run through the bands and the
spine, one of them centred on each channel, and the rails rise to them
through stacked vias. M6 straps over each tile join its M5 pins to the M7
pairs of the channels on either side. The drops of the two levels add, so the 2% static limit per rail is
shared out as given in the following table.

========== ============ =====================
Level      Share        At 0.63 V
========== ============ =====================
fpu_tile   0.8%         5.0 mV
smelt_fpu  1.2%         7.6 mV
Total      2.0%         12.6 mV
========== ============ =====================

11 Timing
=========

11.1 Top Ports
--------------

All budgets are at SS with 30 ps of setup uncertainty and 5% derate, and hold
is also met at FF with 8 ps of hold uncertainty. The port paths are given in
the following table.

================================================ ============== ============================
Path                                             Budget         Plan
================================================ ============== ============================
req_* pin to port register                       952 - 430 ps   register beside the pin
decision register to req_accept, req_nack        952 - 520 ps   register beside the pin
result port register to res_*                    952 - 380 ps   register beside the pin
================================================ ============== ============================

11.2 Paths Across the Tile Boundary
-----------------------------------

Each single-cycle path that crosses a tile boundary is split between the top
and the tile. The tile's func constraints take the top's share as input or
output delay, so the tile is closed alone. The splits are derived from the
top's paths in the following table, where wire costs about 0.5 ps a micron.

=============================== ========== ============== ========== ==================
Path                            Tile out   Top            Tile in    Top length
=============================== ========== ============== ========== ==================
port register to input register            760 ps         192 ps     about 400 um
issue_ready to input register   152 ps     608 ps         192 ps     430 to 520 um
writeback loop to out_pop       172 ps     508 ps         272 ps     about 350 um loop
queue head data to result port  252 ps     700 ps                    about 300 um
fence_req, rst_n                           600 ps         352 ps     about 200 um
fenced to arbiter               352 ps     600 ps                    about 200 um
=============================== ========== ============== ========== ==================

Each tile column includes clock-to-Q and the setup and uncertainty of its
register, and each top column runs from register or pin to pin or register.
The first placed top reached the tiles' issue pins at up to 725.6 ps after the
port register's clock (run r03), and the split first gave the top 780 ps. In
flat timing of the released layout (commit 15421fb) the top reached them with
73.9 ps to spare, while the tile's issue input paths held its setup at 1.1 ps
(run record "Worst paths at the tile, the top and flat timing", section 5.1).
The split therefore gives the top 760 ps, which leaves it about 54 ps, and the
tile keeps SLVT input registers beside its west-edge pins.

The issue inputs also get a minimum input delay of 50 ps. In flat timing of
the released layout the top's shortest paths to these pins left 99.3 ps of
hold at FF, while the tile, timed alone against a minimum of 0 ps, put about
300 hold buffers on its issue inputs, each of which costs setup. With 50 ps
the tile needs about a third of them, and the top's final timing at FF,
through the tile's view, keeps more than 70 ps of hold at these pins.

The writeback loop was first split 152, 548 and 252 ps. With the tile held
to 19 ps of setup margin, its pop path (eight cells, all SLVT, from out_pop
to the head registers) and its head outputs were short by up to 12 ps, while
the top's routed timing through the tile's views had about 57 ps to spare on
the loop (run r17). The split moves 20 ps at the pop and 20 ps at the head
to the tile. The tile port budgets that follow are given in the following
table.

============================================== ======================= =========================
Tile ports                                     Outside the tile        Inside the tile
============================================== ======================= =========================
in_valid, in_opcode, in_rm, in_operand_*,      input delay 760 ps,     192 ps, pin to input
in_tag, in_core                                minimum 50 ps           register
out_pop                                        input delay 680 ps      272 ps, pop to queue
fence_req, rst_n                               input delay 600 ps      352 ps
issue_ready, div_ready                         output delay 800 ps     152 ps, register to pin
out_valid, out_core                            output delay 780 ps     172 ps, register to pin
out_data, out_flags, out_tag                   output delay 700 ps     252 ps
fenced                                         output delay 600 ps     352 ps
============================================== ======================= =========================

scan_en is held at 0 in func and at 1 in shift. In shift mode every port of
either level has 4.0 ns of input or output delay, 40% of the period.

11.3 Other Paths
----------------

Reset, the fence mask and the counter reads are pipelined with equal depth,
with no single-cycle path over 200 um. Cells use LVT and RVT, and SLVT only
where timing needs it, at most 35% of each level's cells.

12 Levels and Sign-off Names
============================

The levels are given in the following table.

========== ===================== ============== ========== ===============================
Level      Cells (estimate)      Signal layers  Drop       Limits
========== ===================== ============== ========== ===============================
fpu_tile   18,000                M1 to M5       0.8%       signoff/fpu_tile.limits.toml
smelt_fpu  35,000 and 16 tiles   M1 to M7       1.2%       signoff/smelt_fpu.limits.toml
========== ===================== ============== ========== ===============================

The clock is core_clk at both levels, and the modes are func and shift. The
top's port prefixes are req\_, res\_ and scan\_. The testbench's workload run
prints the figures ``fma_per_cycle``, ``fma_latency_cycles`` and
``ack_offset_cycles``, which sign-off reads as bench_fma_per_cycle,
bench_fma_latency_cycles and bench_ack_offset_cycles.

13 Protocol Models
==================

The request, NACK and replay rules, the ready and hold logic, the writeback,
the configuration response and the fence are checked in two Murphi models
under ``model/protocol``, at two cores, two tiles and a queue of two. ``make
model`` runs them outside CI with rumur. Both check that no op is lost,
duplicated or answered twice, that every head drains, that a fence completes
and that nothing deadlocks. The decisions that the models forced are listed in
the Smelt-FPU Interface, section 15.

The message model treats every transfer as a message, and a message that its
receiver's state does not expect is an error. Arbiter and tile are joined by
one ordered channel for ops, fence_req and its release, and fenced returns on
another. Progress is checked as liveness, which means that from every state
all ops can still complete and no tile stays draining.

The pipeline model steps the tile, its arbiter and the writeback one clock
edge at a time with the tables of sections 3 to 6, with issue_ready and
div_ready as registers, both queue writers, the single-cycle pop, the NACK
flags and the fence mask delay. Progress is checked as bounded waits. A queue
head waits at most one cycle, a finished quotient at most 8, an op in the
input register at most 6, and a fence completes within 16 cycles. These
bounds hold at the model's size only.

The models were cut to finish in under five minutes, as the following table
shows.

============ ============= ======= ===============================================
Model        States        Time    Left out
============ ============= ======= ===============================================
messages     about 2.0 M   1.5 min a fence packet sets at most one tile, the pipe
                                   holds two ops in any order
pipeline     about 4.1 M   2 min   S1 and S2 (pure delays), divider of 2 cycles,
                                   divides and fences on tile 0 only, core 1
                                   sends to tile 0 only, one fence set and one
                                   release a run, no configuration packets
============ ============= ======= ===============================================

Neither model covers reset, the arithmetic, the counters or TILES_PER_GROUP
below 4. The pipeline model lets a core replay in the cycle in which it is
NACKed, one cycle earlier than a real core can, which only adds cases. With
two ports plain round-robin is already fair, so the NACK flags are checked by
the testbench with eight ports.

14 Risks
========

The crossbar and result buses crowd the channels and the bands. Port
registers along 390 um edges must meet a 30 ps window. The arbitration path
and the writeback loop are the longest single-cycle paths. Bit-slice columns at
72% leave the placer little room. Hold at FF across tile and top junctions and
on scan paths adds buffers in narrow channels.
