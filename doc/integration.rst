================================
Smelt-FPU Integration Notes
================================

1 Design
========

Smelt-FPU is the shared FP32 pool of one 32-core cluster, delivered as a hard
macro of 334.80 x 167.40 um in ASAP7. Each cluster places one copy, and the
die holds 32. The macro is synchronous to one clock, core_clk, closed at 952 ps
at SS (0.63 V, 100 C), and has no memory macros and no asynchronous input. It
is built with TILES_PER_GROUP at 4, which gives 16 FMAs a cycle. The ports and
their cycle rules are those of the Smelt-FPU Interface, and the design is
described in the Smelt-FPU Specification.

This datasheet describes the Release 1.3 build, commit f26e62c. Its clock and
port timing (measurement T1), scan chains, workload power and static drop were
measured on that build, and its sign-off figures come from the top's whole
sign-off run on it (r20 top run). That run ended in SIGNOFF PASS, as did the
tile's run on the same commit. The outline, pins and supply straps of sections
2 and 3 were not measured again and are those of the layout of commit 15421fb,
with the LEF's pin access of the Release 1.2 build. Every figure names the run
that made it, and the runs are listed in section 12. Release 1.4 (sign-off
inputs of commit 2497cb5) changes the arbitration of section 10 and with it
the top's layout. Its whole sign-off runs of both levels ended in SIGNOFF PASS
(run record r21), but the figures of this datasheet were not measured again on
its layout and still describe the Release 1.3 build. The ports, their
constraints and the scripts that place the outline, pins and straps are
unchanged.

2 Placement
===========

2.1 Outline and Orientation
---------------------------

The macro is a rectangle of 334.80 x 167.40 um. Cores 0 to 15 have their pins
on the north edge and cores 16 to 31 on the south edge, each edge from west to
east, and clock, reset and scan enter on the west edge. The east edge has no
pins.

The macro can be placed in R0 or MX. Both keep every core pin on a routing
track of the cluster, provided that the cluster's tracks follow the kit's
offsets and the origin lies on a multiple of 0.192 um in x and y, the common
pitch of the M4 to M7 tracks. MY and R180 can't, because no origin then puts
both layers of the long edges on track. Either the M5 pins fall half a pitch
off their tracks or the M7 pins a quarter. Rotations by 90 degrees would turn
the M5, M7 and M9 pins across their layers' direction and are not allowed.
Mirroring changes no timing, since the wires are the same.

The orientations and what each does to the core order are given in the
following table (measurement L1, layout of 15421fb).

=========== ======== ==================== ==================== ========= ==================================
Orientation Allowed  North edge, W to E   South edge, W to E   Service   Signal pins off track
=========== ======== ==================== ==================== ========= ==================================
R0          yes      cores 0 to 15        cores 16 to 31       west      none
MX          yes      cores 16 to 31       cores 0 to 15        west      33 M6 pins on the west edge, 8 nm
MY          no       cores 15 to 0        cores 31 to 16       east      2,496 M7 pins (or all 2,528 M5)
R180        no       cores 31 to 16       cores 15 to 0        east      2,496 M7 pins and 33 M6 pins
=========== ======== ==================== ==================== ========= ==================================

In MX each core keeps its span and its bit order from west to east, and only
the edge changes. In MX the west pins on M6 (core_rst_n and scan_in) sit 8 nm
off their tracks for any origin that keeps the M4 pins on theirs. The router
reaches those 33 pins with a jog.

2.2 Keep-outs and Halo
----------------------

The LEF obstructs M1 to M9 and the LVT, RVT and SLVT implant layers over the
whole outline except around the pins. No cluster net or supply strap may
cross the macro on those layers, and the only shapes that the cluster may
touch inside the outline are the pins. The cut layers and the Pad layer above
M9 are not obstructed.

Each signal pin reaches the outline, and its layer is open from the pin
shape to the edge and for a margin on either side. The kit's technology
LEF takes an obstruction as metal of its drawn width (USEMINSPACING OBS
OFF), and the obstruction beside a pin is wide, so the margin is the
spacing that the kit asks between wide metal and a wire: 0.072 um on M4 to
M7 (widths from 0.025 um on M4 and M5 and 0.033 um on M6 and M7). A wire of
the pin's width that runs onto the pin from outside then keeps that spacing
from the obstruction. Each M9 supply strap is open over its own shape and
1.0 um all round, the spacing of the M9 table for a wide shape beside a
run of 1.8 um or more, so the cluster's M9 may run onto the strap from
either end. Metal of the macro that lies inside a margin, such as a wire one
track from a pin, stays obstructed as drawn, so the abstract bares only the
pin shapes. The margins are given in the following table.

====== ================================ ==========
Layer  Pins                             Margin
====== ================================ ==========
M4     core_clk, scan_en, scan_out      0.072 um
M5     req_*, res_*                     0.072 um
M6     core_rst_n, scan_in              0.072 um
M7     req_*, res_*                     0.072 um
M9     VDD, VSS straps                  1.000 um
====== ================================ ==========

``make check-parent-route`` places the macro from this LEF in a parent
outline 9.6 um larger on every side, runs a wire from the parent's edge to
every signal pin on the pin's layer, carries each M9 strap out to parent M8
straps, and routes with the kit's rules. It passes only with every net
routed and no violation.

The rules that the cluster must keep around the macro are given in the
following table.

=============================== ==========================================================
Rule                            Value
=============================== ==========================================================
Placement halo, every side      0.54 um (two rows, ten sites)
Routing over the macro          none on M1 to M9, pins and their margins aside
Cluster straps on M5 and M7     none in front of the core pins, x = 12.636 to 334.476 um
                                in R0 and MX
Cluster straps on M4 and M6     none in front of the west pins, y = 65.90 to 101.55 um
Origin                          multiple of 0.192 um in x and y
=============================== ==========================================================

The halo is the margin that the macro keeps between its own outline and its
rows, and the halo that the top keeps around each tile in the same kit. It
leaves the cluster room for the tap and end cells of the rows that the macro
cuts.

3 Pins and Layers
=================

3.1 Signal Pins
---------------

Each core has 157 signal pins (112 in, 45 out) in a span of 20.155 um. Core c
of the north edge and core c + 16 of the south edge share the span that starts
at x = 12.312 + 20.155c um (R0). Inside a span the pins follow the order
req_valid, req_opcode, req_rm, req_operand_a, req_operand_b, req_operand_c,
req_tile, req_tag, req_accept, req_nack, res_valid, res_data, res_flags and
res_tag, each from bit 0. No core's bus crosses another's. Neighbouring
pins lie 0.125 um apart on alternate layers.

The pin groups are given in the following table (measurement L1 on the
hand-off LEF, layout of 15421fb).

================================ ====== ======= ============== ===================== =====================================
Pins                             Edge   Layer   Count          Size (um)             Spacing on one layer, or place
================================ ====== ======= ============== ===================== =====================================
req_*, res_* of cores 0 to 15    north  M5      1,264          0.024 x 0.240         0.240 or 0.288 um (5 or 6 tracks)
                                        M7      1,248          0.032 x 0.240         0.256 or 0.192 um (4 or 3 tracks)
req_*, res_* of cores 16 to 31   south  M5, M7  as north       as north              as north
core_clk, scan_en                west   M4      2              0.240 x 0.024         y = 83.724 and 83.196 um
core_rst_n                       west   M6      1              0.240 x 0.032         y = 84.240 um
scan_in[31:0]                    west   M6      32             0.240 x 0.032         about 1.08 um
scan_out[31:0]                   west   M4      32             0.240 x 0.024         about 1.08 um
================================ ====== ======= ============== ===================== =====================================

The scan pins of chains 0 to 15 lie north of the spine (y = 84.80 to
101.54 um), those of chains 16 to 31 south of it (y = 65.90 to 82.66 um), and
each chain's scan_in and scan_out are neighbours. All signal pins are 0.24 um
long and reach the outline.

3.2 Supply Pins
---------------

VDD and VSS are the macro's M9 straps, given in the following table (flow
report 4_pdn and measurement L1, layout of 15421fb).

======= ====== ====== ========== ========= ======================== ====================
Net     Layer  Count  Width      Pitch     x of centres in R0 (um)  y (um)
======= ====== ====== ========== ========= ======================== ====================
VDD     M9     31     1.600 um   10.80 um  8.64 + 10.8k             0.531 to 166.869
VSS     M9     31     1.600 um   10.80 um  3.24 + 10.8k             0.531 to 166.869
======= ====== ====== ========== ========= ======================== ====================

VDD is a LEF pin with USE POWER and VSS one with USE GROUND, each with one
PORT rectangle a strap, and M9 is open over every strap (section 2.2). The
straps end 0.531 um inside the outline, and M9 is open for 1.0 um round each
strap, out to the edge at both ends, and obstructed between the straps. The
cluster's grid can therefore run M9 onto a strap from the outline, as the
parent route test does, or contact it along its length from above through
V9. The
drop figures of section 6 assume ideal supply over the full length of all 31
straps of each net.

4 Clock
=======

4.1 Insertion Delay
-------------------

core_clk enters on the west edge at the spine and drives the top's own tree,
whose leaves include each tile's clock pin. The cluster's tree should treat
the core_clk pin as one sink with the insertion delay of the Liberty model
and balance its cores' registers to the macro's.

The clock arrivals from the core_clk pin are given in the following table, in
ps. Register arrivals are midway between the early and late arrival, the
measure of the budget reference (measurement T1).

=============================================== ========================= ========================= ===========
Figure                                          SS                        FF                        Source
=============================================== ========================= ========================= ===========
Liberty min_clock_tree_path, rise, 20 ps slew   298.9                     179.5                     T1
Liberty max_clock_tree_path, rise, 20 ps slew   345.4                     217.8                     T1
Top registers (7,098), min / mean / max         330.9 / 348.9 / 359.4     197.2 / 211.3 / 221.8     T1
Port registers (5,122), min / mean / max        339.0 / 349.2 / 359.4     202.3 / 211.5 / 221.8     T1
Tile internal registers (16 tiles), min / max   342.9 / 351.4             201.8 / 210.2             T1
Mean port-register arrival, sign-off extraction 354.9                     216.7                     r20 top run
Port registers, largest distance from the mean  16.2                      11.1                      r20 top run
=============================================== ========================= ========================= ===========

The Liberty tables of the Release 1.3 models run over input slews of 0 to
316.7 ps at SS and 0 to 316.3 ps at FF, and are the figures to use in the
cluster's tree. The sign-off command extracts its own parasitics and finds
the mean 5.7 ps later at SS and 5.2 ps later at FF than the flow's
extraction of the same layout (r20 top run against T1).

4.2 Reference of the Port Budgets
---------------------------------

Every input and output delay of the macro's constraints is taken against the
clock arrival at one register, the one nearest the mean arrival of the top's
registers (macros and clock gates excluded). Of those 7,098 registers 5,122
are port registers, and the two means differ by 0.3 ps at SS and 0.2 ps at
FF. The hand-off SDC names the register that its SS session picked. For the
Release 1.3 layout that is ``g_core[20].u_port.payload[28]``, clocked
352.8 ps after the core_clk pin at SS, 3.9 ps after the mean, and 214.6 ps
at FF, 3.3 ps after it (measurement T1). Section 5 calls this arrival the
reference.

5 Port Timing
=============

5.1 Budgets
-----------

The port budgets are those of the Smelt-FPU Specification, section 11.1, at
SS with 952 ps, 30 ps of setup uncertainty and 5% derates, with every input
driven by a BUFx2_ASAP7_75t_R and every output loaded with 5 fF. They are given
in the following table with the slack that the macro keeps inside
(measurement T1).

==================== ================ =================== ==================== =============== ===============
Ports                Delay, max       Cluster's share     Kept in the macro    Slack, SS setup Slack, FF hold
==================== ================ =================== ==================== =============== ===============
req_*                input 430 ps     430 ps to the pin   522 ps to register   +19.8 ps        +15.5 ps
req_accept, req_nack output 520 ps    520 ps from the pin 432 ps from register +136.2 ps       +39.3 ps
res_*                output 380 ps    380 ps from the pin 572 ps from register +216.8 ps       +33.0 ps
core_rst_n           input 430 ps     430 ps to the pin   522 ps to register   +260.8 ps       +30.6 ps
scan_in              input 430 ps     430 ps to the pin   522 ps to register   +21.3 ps        +21.0 ps
scan_out             output 380 ps    none, held low      572 ps               no path         no path
==================== ================ =================== ==================== =============== ===============

The sign-off command, on its own extraction, gives +173.2 ps of output setup
at SS (``req_nack[10]``) and +55.1 ps of output hold at FF
(``res_tag[6]``) for the whole macro (r20 top run).

For the cluster the budgets mean the following, with its cores' registers
clocked at the reference:

- A request must leave the core's register and reach the macro's pin within
  430 ps, clock-to-Q, logic and wire included.
- The core has 520 ps from a decision pin to its capturing register, setup
  included, and 380 ps from a result pin.
- The macro's setup uncertainty and derates are taken inside its own share.

Any skew between a core's register and the reference comes off the core's
share.

In shift mode (10 ns) every port has 4.0 ns of input or output delay against
the same reference. The Liberty models give the macro's own setup, hold and
output arcs at the core_clk pin, and the cluster's timing should use them
rather than the budgets.

5.2 Hold
--------

Every port also has a minimum input or output delay of 0 against the
reference, and hold is closed at FF with 8 ps of hold uncertainty. An input
may therefore change as early as the reference arrival and no earlier. The
request inputs keep only 15.5 ps of hold slack at FF (measurement T1). A
core register clocked ahead of the reference by more than that slack plus its
own clock-to-Q and wire delay breaks hold inside the macro, and the core must
then add delay on its request wires. An output changes no earlier than the
reference plus 8 ps and the output hold slack, at least 33.0 ps at FF. A core
can clock its capturing register that much after the reference, plus its wire
delay and less its hold time.

6 Power
=======

6.1 Static Drop
---------------

The specification's static limit of 2% per rail is shared between the levels
as 0.8% in each tile and 1.2% in the top. Each level's drop is measured with
ideal supplies on the level's own pins (the tile's M5 straps and the top's M9
straps), with the workload's power at TT, and expressed against 0.7 V.

The shares and the measured drops are given in the following table.

================== ======== ===================== ===================== ==============================
Level              Share    VDD, measured         VSS, measured         Source
================== ======== ===================== ===================== ==============================
fpu_tile           0.8%     0.171% (1.20 mV)      0.169% (1.18 mV)      tile run
smelt_fpu          1.2%     1.051% (7.36 mV)      1.021% (7.15 mV)      r20 top run
Both levels        2.0%     1.222% (8.56 mV)      1.190% (8.33 mV)      sum of the two rows
Left unused        none     0.778%                0.810%                2.0% less the sum
================== ======== ===================== ===================== ==============================

The specification also gives the shares in mV at 0.63 V. Because the drop
is computed at 0.7 V with TT power, the percentages are the figures to
compare. The worst points lie in different places (VDD at tile 1, VSS at
tile 9), and the sum is an upper bound.

The specification gives the whole 2% to the two levels and leaves the
cluster's grid no share of it. The drop of the cluster's grid up to the M9
pins comes on top. The unused 0.78% on VDD is not reserved for the cluster,
because a later layout may take it up to the shares. The top has 0.15% of its
own share left, and its grid has no straps to spare.

6.2 Workload Power
------------------

The power of one macro under the testbench's workload run (test=workload,
2,632.28 ns at 952 ps) is given in the following table (r20 top run, at
TT). The activity comes from a simulation without cell delays and leaves out
glitch power. Each tile counts with the 4.704 mW of its own workload run
(tile run), not with its activity in the top's run.

=================================== ============ =====================
Figure                              Value        Source
=================================== ============ =====================
Total                               112.0 mW     r20 top run
Sixteen tiles                       75.3 mW      r20 top run, tile run
Top's own cells                     36.8 mW      r20 top run
Top's cells, internal               19.6 mW      r20 top run
Top's cells, switching              16.9 mW      r20 top run
Top's cells, leakage                0.23 mW      r20 top run
Top's cells, clock tree             4.6 mW       r20 top run
Top's cells, registers              11.0 mW      r20 top run
Top's cells, combinational          21.2 mW      r20 top run
Energy over the workload run        294.9 nJ     r20 top run
32 macros on the die                3.58 W       32 x 112.0 mW
=================================== ============ =====================

Power at SS and FF has not been computed.

7 Reset
=======

core_rst_n is synchronous and active low, with no asynchronous path. It is
registered at the west edge and pipelined with one depth everywhere, and the
internal reset starts and ends in the same cycle across the macro. If
core_rst_n is low at edges e to e+n-1, the internal reset is high in cycles
e+3 to e+n+2.

The reset figures are given in the following table. They are those of the
Smelt-FPU Interface, section 10, and the testbench's reset run checks them
(r20 top run, in RTL and on the final netlist).

=============================== =========================================================
Figure                          Value
=============================== =========================================================
Polarity and timing             active low, synchronous to core_clk
Minimum low time                2 cycles, shorter pulses are outside the specification
Reset pipeline depth R          4 (registers cleared at edges e+4 to e+n+3)
Requests during reset           presented in cycles e+2 to e+n+1, NACKed, never accepted,
                                not counted
Ops in flight                   dropped, if the result has not been shown by cycle e+3
res_valid                       low from cycle e+3 until the first new result
First full operation            a request presented in cycle e+n+2
=============================== =========================================================

The decision registers have no reset, and the decision offset of two cycles
holds through a reset. Each core must be reset with the macro or must discard
its requests in flight when the macro is reset.

8 Scan
======

The macro has 32 scan chains of inverting mux-D scan flops, shifted with
scan_en high at up to 100 MHz (10 ns, shift mode). Chain 2t+k runs from
scan_in[2t+k] through 108 to 113 top flops, a lockup latch, chain k of
tile t (514 flops), a second lockup latch and 109 to 113 more top flops, and
then through an AND gate with scan_en to scan_out[2t+k]. The latches are open while
the clock is low and hold the data across the skew between the levels. A
chain's output is inverted when its length is odd. The split of the top
flops on the two sides of the tile comes from the flow's scan chain report,
whose totals agree with the scan trace for every chain.

The chains are given in the following table (the scan trace and scan shift
simulation of f26e62c).

================================== ================ ========= ========== ===========
Chains                             Flops a chain    Latches   Inverted   Source
================================== ================ ========= ========== ===========
0, 4, 8, 12                        739              2         yes        scan
1 to 3, 5 to 7, 9 to 11, 13 to 15  740              2         no         scan
16 and 24                          731              2         yes        scan
17 to 23, 25 to 31                 732              2         no         scan
All 32                             23,546 flops     64        6 chains   scan
================================== ================ ========= ========== ===========

A full load takes 740 shift cycles, 7.40 us at 100 MHz. In functional mode
(scan_en low) the AND gates hold every scan_out low, which the testbench
checks in every run (r20 top run, RTL and final netlist). scan_en also forces
every clock gate open. The function is not defined while scan_en is high, and
a reset must follow a scan load before functional use.

The top's sign-off run gives +4,586.7 ps of setup slack at SS and +7.4 ps
of hold slack at FF in shift mode (r20 top run). The project's flat timing
of the same layout, with every tile's netlist and parasitics, passed shift
mode with +4,576.6 ps of setup slack at SS and +6.5 ps of hold slack at FF
(flat).

9 Configuration and Fence
=========================

Only core 0 can configure the macro. A request from core 0 with opcode 28 or
29 is handled by the configuration unit in the top and never reaches a tile.
The same opcodes from cores 1 to 31 are undefined operations.

The packets are given in the following table (Smelt-FPU Interface, section 8).

=========== ====== ============================================== =====================================
Packet      Code   Operand a                                      Response on core 0's result port
=========== ====== ============================================== =====================================
CFG_FENCE   28     [15:0] new fence mask, bit n for tile n         status word {fenced, fence_mask}
CFG_READ    29     [5:4] select, [3:0] tile n                      accept count (0), NACK count (1),
                                                                   status word (2) or zero (3)
=========== ====== ============================================== =====================================

The unit holds one packet at a time. A packet that finds it busy, or that
arrives during reset, is NACKed and replayed like any request. The response
comes in cycle 9 when uncontended and in cycle 13 at the latest, with the
packet's tag and zero flags.

Setting bit n of the fence mask stops tile n. Requests to tile n presented
up to cycle 2 of the packet are arbitrated normally, and those presented from
cycle 3 on are NACKed. The tile drains its pipeline, divider and queue, and
every op already accepted completes and returns its result. The tile then
closes its root clock gate and raises fenced, which the status word shows. A
fence never drops an op. Clearing the bit releases the tile, and a request
presented in cycle 6 of that packet can be accepted. While any fence bit is
set, core 0 must keep one tag and one retry slot free for a configuration
packet. Otherwise it can fill them with replays to the fenced tile and have no
way to clear the fence. The sequence is
given cycle by cycle in the Smelt-FPU Interface, section 9, and the
testbench's config and fence runs check it (r20 top run).

10 Core Obligations
===================

Each core attached to the macro must replay every NACKed request with the same
fields until it is accepted, keep its tags unique while in flight, resolve the
DYN rounding mode before issue, take every result in the cycle in which it is
shown and discard its requests in flight at a reset. The rules are those of
the Smelt-FPU Interface, section 14.

Once a core is at its tile's arbitration pointer, and if it presents each
refused request again within 23 cycles of its NACK, one request is refused at
most 73 times there, and the core at most 145 times if it presents a
different request in every cycle. A core that replays later than that has no
such bound. A core reaches the pointer after at most seven other cores have
been granted there, and until then it waits on how soon those cores replay,
so a core that delays its replays delays the cores behind it. A core that
needs a bound on the refusals of every request must replay its oldest refused
request to a tile before any newer request to that tile (Interface, section
6.2).

11 Hand-off Views
=================

``make handoff`` builds every view that is missing or out of date from the
committed sources, copies the views into ``build/handoff`` under the names
below and fails, listing the view, when one could not be made. Each timing
model is written in a session of its own with one corner loaded. The views
are given in the following table.

============================ ============================================================
File                         Content
============================ ============================================================
smelt_fpu.gds                full layout, the sixteen tiles merged, header dates zero
smelt_fpu.lef                abstract with pins, the M9 supply pins and obstructions cut
                             back around both
smelt_fpu.v                  netlist of the top, scan inserted, without fill and taps
fpu_tile.v                   netlist of the tile
fpu_tile.lef                 abstract of the tile with its pins cut free as in
                             smelt_fpu.lef and its M5 supply straps bared, the LEF that
                             the top's own flow reads
smelt_fpu_ss.lib             timing model at SS, 0.63 V, 100 C
smelt_fpu_ff.lib             timing model at FF, 0.77 V, 0 C
smelt_fpu_ss.spef            parasitics of the top for the SS model
smelt_fpu_ff.spef            parasitics of the top for the FF model
fpu_tile_ss.lib and so on    the tile's timing models at SS, TT and FF, which the top's
                             own timing reads, with the tile's parasitics at each corner
smelt_fpu.func.sdc           the macro's functional constraints
smelt_fpu.shift.sdc          the macro's shift constraints
MANIFEST                     size and sha256 of each file, the commit, the sign-off run
                             of each level whose recorded inputs match it, the GDS header
                             dates, and the LEF's pin access and supply pins
============================ ============================================================

The timing models come from the functional constraints with the driving
cells left out and scan_en left free, and they hold arcs into scan_in and out
of scan_out. The setup and hold constraints of a model already hold the
block's 5% derates, and its delays do not. The integrator's late and early
derates on cell delays complete them, as the block's sign-off applies them,
and must not be put on the constraints. The parasitics are extracted with the
kit's one set of RC rules, which serves every corner, so the SS and FF files
differ only in the corner they were written for. There is no TT model of the
top. The project's SDC files find the reference of section 4.2 with the
sign-off command's SDC procedures, which pick it afresh each time they are
read. The hand-off SDC files name instead the register that the SS views'
session picked, so they read in any timer without those procedures.

The LEF is the router's abstract with its obstructions cut back around the
pins and the M9 straps by the kit's wide-metal spacing (section 2.2), so a
tool that honours obstructions reaches every signal pin on its own layer and
connects to the straps with no setting for it. ``make check-parent-route``
shows it with a route (run r19). The tile's LEF is cut in the same way, and
the top's own flow and its sign-off read that same file. The GDS files of both levels are written
with zero dates in their header, so a rebuild of the same layout gives the
same bytes and the manifest can match a rebuilt GDS to a sign-off run.

``make check-views`` holds the views against their sources before release
(run records r10, r18 and r19). Each LEF is compared with the GDS (outline, every
pin shape and the obstructed layers) and checked for the pin access of
section 2.2, each Liberty model with the flat timing of its level's netlists
and parasitics at every port, and the netlists with the DEF that sign-off
passed and with every corner's SPEF. A model may be optimistic
by at most 2.0 ps at any port.

12 Sources of the Figures
=========================

The runs behind the figures are given in the following table. The r20 top
run, the tile run, T1, scan and flat are on commit f26e62c, the Release 1.3
build. The tile run is that of the tile layout that the top holds, and it
gives the same figures as the tile's run of Release 1.2. Run r07, the flow
reports and L1 are on the layout of commit 15421fb with the bench of commit
fc89886, and r18 and r19 are on the builds named in their run records. The
sign-off runs of Release 1.0 (run record r14), on the layout of 15421fb
with the bench of commit 02fe19b, gave the same figures as r07.

=========== ======================================================================
Run         What it is
=========== ======================================================================
r20 top run the top's whole sign-off run on commit f26e62c, SIGNOFF PASS (run
            record r20)
r07         the top's fourth whole sign-off run, SIGNOFF PASS (run record r07)
r18         the hand-off LEFs with pin access and the LEF-GDS check on them
            (run record r18)
r19         the LEF margins from the wide-metal spacing rule and the parent
            route test (run record r19)
tile run    the tile's whole sign-off run, SIGNOFF PASS
flow        the top flow's own stage reports (floorplan, pins, power grid)
views       the hand-off views of ``make handoff``
scan        the project's scan trace of the final top, the flow's scan chain
            report and the scan shift simulation of all 32 chains
flat        the project's flat timing of the top with every tile's netlist and
            parasitics
T1          ``make integration-timing`` on the Release 1.3 build, described below
L1          measurement of the hand-off LEF for this document, described below
=========== ======================================================================

T1 is measured by ``scripts/integration_timing.tcl``, which ``make
integration-timing`` runs once per corner, with that corner's libraries and
tile view alone loaded, because pin arrivals taken with SS and FF loaded
together mix the corners. It reads the final database ``10_final.odb``, the
SPEF of the final stage, the hand-off functional SDC with the clock tree
taken as built, and the hand-off timing model for the Liberty rows. The arrival of each register is the midpoint of its early and late
clock arrival, port registers are those of the flow's clock report, and a
tile's internal arrival adds the rising max_clock_tree_path of the tile's view
at the slew of its clock pin. The reference register is the one that the
hand-off SDC names. Port slacks are the worst of ``report_checks``
from or to each port group. L1 was measured with throwaway commands, not
with a committed script. For L1 the LEF was parsed in Python for the layer,
size and centre of every pin, and for each orientation the number of M4 to M7
pins off the kit's tracks was counted at every origin offset from 0 to 191 nm
in x and y, keeping the best.
