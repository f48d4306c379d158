=========================
Smelt-FPU Interface
=========================

1 Design
========

Smelt-FPU is the shared FP32 pool of one 32-core cluster. The 32 cores form
four groups of eight consecutive cores, and group g (cores 8g to 8g+7) shares
tiles 4g to 4g+3. A core issues a request without waiting for a grant. Two
cycles later its port shows either req_accept or req_nack. An accepted request
returns one result on the core's own result port, matched by its tag. A NACKed
request is not kept anywhere in the block, and the core must present it again.

There is one clock, core_clk, and every port is synchronous to its rising
edge. Cycle k is the clock period that follows edge k. A request presented in
cycle 0 is sampled at edge 1.

The number of tiles in a group is the parameter ``TILES_PER_GROUP`` (default 4,
accepted 2 to 4). Tiles keep the numbers 4g+t at every size. Section 16 gives
what changes at 2 and 3.

2 Top Ports
===========

Every per-core port is a packed vector with core c at bits ``[c*W +: W]``. The
ports of ``smelt_fpu`` are listed in the following table.

==================== ===== ======== ==================================================
Port                 Dir   Width    Function
==================== ===== ======== ==================================================
core_clk             in    1        clock
core_rst_n           in    1        synchronous reset, active low (section 10)
scan_en              in    1        scan shift enable
scan_in              in    32       scan chain inputs
scan_out             out   32       scan chain outputs
req_valid            in    32 x 1   request present
req_opcode           in    32 x 5   operation (section 3)
req_rm               in    32 x 3   rounding mode (section 3)
req_operand_a        in    32 x 32  operand a
req_operand_b        in    32 x 32  operand b
req_operand_c        in    32 x 32  operand c
req_tile             in    32 x 2   target tile in the group, taken modulo
                                    TILES_PER_GROUP
req_tag              in    32 x 5   destination register tag
req_accept           out   32 x 1   request taken, registered
req_nack             out   32 x 1   request refused, registered
res_valid            out   32 x 1   result present, registered
res_data             out   32 x 32  result
res_flags            out   32 x 5   exception flags {NV, DZ, OF, UF, NX}
res_tag              out   32 x 5   tag of the request
==================== ===== ======== ==================================================

req_accept and req_nack are never high together, and both are low in a cycle
whose request slot two cycles earlier held no valid request. res_data,
res_flags and res_tag are zero whenever res_valid is low. The request inputs
are ignored while req_valid is low. A result port has no backpressure, so a
core must take every result in the cycle it is shown.

3 Encodings
===========

3.1 Opcodes
-----------

The opcodes are given in the following table. The result rules are in
section 4.

====== ============= ==================================================
Code   Name          Operation
====== ============= ==================================================
0      FMADD         a*b + c
1      FMSUB         a*b - c
2      FNMSUB        -(a*b) + c
3      FNMADD        -(a*b) - c
4      FADD          a + b, executed as a*1.0 + b
5      FSUB          a - b, executed as a*1.0 - b
6      FMUL          a*b, c ignored
7      FDIV          a / b, divider
8      FSQRT         sqrt(a), divider, b and c ignored
9      FMIN          RISC-V fmin.s
10     FMAX          RISC-V fmax.s
11     FEQ           a = b, quiet
12     FLT           a < b, signaling
13     FLE           a <= b, signaling
14     FCVT_W_S      float a to signed int32
15     FCVT_WU_S     float a to unsigned int32
16     FCVT_S_W      signed int32 a to float
17     FCVT_S_WU     unsigned int32 a to float
28     CFG_FENCE     configuration packet on core 0 (section 8)
29     CFG_READ      configuration packet on core 0 (section 8)
====== ============= ==================================================

Every other code (18 to 27, 30, 31), and 28 or 29 from cores 1 to 31, is an
undefined operation. A request to a tile with a rounding mode of 5, 6 or 7 is
also an undefined operation, whatever its opcode, so FDIV and FSQRT with such
a mode use the main pipe and not the divider. Configuration packets ignore
req_rm and req_tile.

3.2 Rounding Modes and Flags
----------------------------

The rounding modes use the RISC-V encoding, given in the following table.

====== ====== =====================================
Code   Name   Rounding
====== ====== =====================================
0      RNE    to nearest, ties to even
1      RTZ    toward zero
2      RDN    toward negative infinity
3      RUP    toward positive infinity
4      RMM    to nearest, ties away from zero
5, 6   none   reserved, undefined operation
7      DYN    not supported, undefined operation
====== ====== =====================================

The block has no frm register, so a core must resolve DYN to one of codes 0
to 4 before it issues. res_flags carries the RISC-V fflags bits of the one
result, with NV at bit 4, DZ at bit 3, OF at bit 2, UF at bit 1 and NX at
bit 0. Flags are not accumulated in the block.

4 Results
=========

Arithmetic is IEEE 754 binary32 with the RISC-V F rules, bit-exact against the
reference model. Subnormal inputs and results are supported and never flushed.
Every NaN result is the canonical NaN 0x7FC00000. Tininess is detected after
rounding, and UF is raised when the result is tiny and inexact. The rules that
a verifier most often needs are given per operation in the following table.

================== ===============================================================
Operation          Result rules
================== ===============================================================
FMADD to FNMADD    One rounding of the exact a*b +/- c. inf*0 raises NV, also
                   when c is a quiet NaN. inf - inf raises NV. An exact zero sum
                   of opposite signs is +0, or -0 in RDN.
FADD, FSUB         As FMADD with b (or -b) as addend and a*1.0 as product, which
                   gives the IEEE sum, including its zero signs.
FMUL               The FMA with an addend of -0 in RNE, RTZ, RUP and RMM and +0
                   in RDN, so an exact zero product keeps the sign of a*b in
                   every mode. req_operand_c is ignored.
FDIV               DZ for a finite nonzero a over zero. NV for 0/0 and inf/inf.
FSQRT              sqrt(-0) = -0. NV and the canonical NaN for any a below zero.
FMIN, FMAX         -0 is less than +0. One NaN operand gives the other operand,
                   two give the canonical NaN. NV when either is a signaling NaN.
FEQ                res_data 1 or 0. NV only for a signaling NaN operand.
FLT, FLE           res_data 1 or 0. NV for any NaN operand, result 0.
FCVT_W_S           Rounded by req_rm. NaN and values above the range give
                   0x7FFFFFFF, values below it 0x80000000, each with NV and
                   without NX. NX for an inexact in-range result.
FCVT_WU_S          NaN and values above the range give 0xFFFFFFFF with NV. A
                   negative value that does not round to zero gives 0 with NV.
                   A negative value that rounds to zero gives 0 with NX.
FCVT_S_W, _S_WU    Rounded by req_rm, NX when inexact.
undefined          The canonical NaN with flags 5'b10000, at the FMA's latency.
================== ===============================================================

5 Request Timing
================

A request is one cycle of req_valid high with its fields. The decision for a
request presented in cycle 0 is shown in cycle 2, always, whatever the load
(the decision offset is 2, against the specification's limit of 4). A core can
present a new request in every cycle, whatever the decisions still pending.

The path of an uncontended FMA is given in the following table.

====== ====================================================================
Edge   Register loaded
====== ====================================================================
1      port request register
2      req_accept or req_nack, and the tile's input register on accept
3      S1 (partial products, aligned addend)
4      S2 (sum)
5      S3 (normalized)
6      S4 (rounded result and flags)
7      result queue head
8      result port register, so res_valid is high in cycle 8
====== ====================================================================

The uncontended latency of every main-pipe operation (FMA, add, multiply,
compare, min/max, conversion and undefined) is therefore 8 cycles, against the
specification's limit of 14. A result can come later when the tile's queue
holds other results or when the core's result port is shared (section 7).

The path of an uncontended divide or square root is given in the following
table. The divider takes one op at a time and runs the same fifteen steps for
every op.

====== ====================================================================
Edge   Register loaded
====== ====================================================================
1      port request register
2      req_accept or req_nack, and the tile's input register on accept
3      divider operands, the divider is busy from here
4      normalized significands
5      first partial remainder
6-17   one radix-4 digit an edge, twelve in all
18     rounded result and flags, the quotient is finished
19     result queue head
20     result port register, so res_valid is high in cycle 20
====== ====================================================================

The count does not depend on the operands, the rounding mode or the result.
Special operands only choose the packed result at the round step, so they
take all fifteen steps as well. The counts by operation and operand class are
given in the following table.

=============== ================================================= ========= ===========
Operation       Operand classes                                   Divider   Uncontended
                                                                  busy      latency
=============== ================================================= ========= ===========
FDIV, rm 0-4    every pair of normal, subnormal, zero, infinity   15 cycles 20 cycles
                and NaN, of either sign, for a and for b
FSQRT, rm 0-4   positive normal or subnormal, +0 and -0, a        15 cycles 20 cycles
                negative finite value, +inf, -inf, NaN
FDIV, FSQRT,    any (undefined operation, main pipe)              not used  8 cycles
rm 5-7
=============== ================================================= ========= ===========

A quotient is never shown before cycle 20. It is shown later only when the
tile's queue has no room for it at edge 19, where the main pipe writes first
(section 13.2), or when the core's result port is shared (section 7).
div_ready is high again in the second cycle after the edge at which the
quotient enters the queue, which is cycle 20 for a lone divide. One tile
therefore grants a divide or square root at most once in 19 cycles.

Results may return in any order. A core matches them by tag. A result never
comes before the decision of its own request, because the decision is shown
in cycle 2 and the earliest result in cycle 8 (cycle 9 for a configuration
response).

6 Arbitration
=============

6.1 Grant Rule
--------------

Each tile has one arbiter over its group's eight ports. In cycle 1 it looks
at the registered requests that name its tile (req_tile modulo
TILES_PER_GROUP) and are not configuration packets. The tile can grant when
all of the following hold in cycle 1:

- the block is out of reset,
- the tile's fence mask bit, as seen by the arbiter, is clear, fence_req is
  low, and fenced was low in this cycle and the one before (section 9),
- the tile's issue_ready is high.

A divide or square root (opcode 7 or 8 with req_rm of 4 or less) can be
granted only if, in addition, the tile's div_ready is high and this tile did
not grant a divide or square root in the previous cycle. At most one request
is granted a cycle per tile. Every other request that names the tile is
NACKed.

6.2 Round-Robin with NACK Flags
-------------------------------

The arbiter keeps a pointer p (0 to 7, a port of the group) and eight NACK
flags F, and it can keep the tile for port p and the divider for one port,
its owner. In each cycle:

1. The winner w is the first port in the cyclic order p, p+1, ... whose
   request is grantable. While the divider is kept, no other port's divide is
   grantable, and the owner's divide, when it is grantable, wins over every
   request but port p's. While the tile is kept, only port p's request and the
   owner's divide are grantable. There is no winner when no request is
   grantable.
2. Every other port that presents a request to this tile is NACKed. The flags
   become F'[i] = (F[i] or NACKed[i]) and not granted[i].
3. If F[p] is set and port p was not granted, the pointer holds (p' = p),
   unless its hold lapses (step 5). Otherwise p' is the first port i with
   F'[i] set in the cyclic order starting at w+1 (at p+1 after a lapse, at p
   when there was no winner). When no flag is set, p' is w+1, or p when there
   was no winner.
4. If F[p] is set and port p presented a request and was not granted, the
   tile is kept for it from the next cycle when issue_ready was low and its
   op was an FMA, or a divide with div_ready high, no divide granted in the
   previous cycle and the divider not kept for another port, whether or not
   the tile was fenced. The divider is kept with port p as its owner when
   the request was a divide or square root and the divider was not kept. The
   tile keep ends when port p is granted, and the divider keep when a divide
   is granted.
5. The pointer's hold on a flagged port p, with the tile keep, lapses when
   port p has presented nothing in 25 to 32 cycles in a row, and the divider
   keep lapses when its owner has presented no divide in 25 to 32 cycles in a
   row. The arbiter counts those cycles in steps of eight. F[p] stays set.

Reset clears p, F and both keeps. A kept tile grants only port p and once the
owner's divide, so it empties, and a kept divider takes only its owner's
divide, so it frees. Each can take its port's op from 72 cycles after the
refusal that started the keep, since the tile holds at most ten results, the
divider finishes within 17 cycles and each head is taken within five (section
7). A request is in flight until its decision is shown (section 14), so a
core presents it again two cycles after a refusal at the earliest.

A port at the pointer that presents each refused request again within 23
cycles of its NACK keeps the pointer and what it was given, so it is refused
at most 73 times there for one request, whatever its replay timing within
those 23 cycles, and at most 145 times if it presents a different request in
every cycle. Not counted are refusals while its tile is fenced (section 9) or
in reset, and those of a divide while the divider is kept for another port,
which lasts until that port's divide is granted or its keep lapses. A core
that replays later than that can lose the pointer and its keeps to a lapse,
and is then refused without bound when its replays meet only the cycles in
which its tile or divider is busy. The lapses keep two cores that each replay
only their oldest request from holding each other's tiles or pointers for
ever.

A flagged port reaches the pointer after at most seven other ports have been
granted there or have lost the pointer to a lapse. Each of them keeps the
pointer while it replays within the 23 cycles, so a core that replays late
delays the cores behind it by up to 32 cycles a lapse. A divide that waits
for div_ready keeps only the divider, so other cores' FMAs are still granted.

The rule bounds the refusals of a core, not of one request. A core that
presents newer requests to the same tile between its replays can be granted
those while one request is refused again and again. A core that needs a bound
for every request must present its oldest refused request to a tile before any
newer request to that tile.

6.3 Counters
------------

Each arbiter counts its tile's accepted and NACKed requests in two 32-bit
wrapping counters. A request is counted at edge 2, with its decision. A
request counts on the tile it was folded onto by the modulo. The NACK counter
can rise by up to eight in one cycle. Configuration packets are never counted,
and nothing is counted while the internal reset is high.

7 Writeback
===========

Each tile keeps its results in a queue of four, and the head names its core.
Each core has one writeback arbiter over the heads of its group's tiles that
name it, and core 0's arbiter also serves the configuration response. Its
choice among the heads is free within the bounds below. The chosen result is
registered into the core's result port, and the tile's head is popped at the
same edge.

A head that names a core is taken within four cycles of its first appearance,
and within five for core 0. With fewer tiles a group the bounds are shorter
(section 16). Results of one core from different tiles can
therefore come in any order, and so can results from one tile to different
cores. Results of one tile to one core come in the order they left the tile's
queue, which is not the order of issue once the divider is used.

8 Configuration
===============

8.1 Packets
-----------

A request from core 0 with opcode 28 or 29 is a configuration packet. It is
handled by the configuration unit in the top and is never seen by a tile. The
packets are listed in the following table.

=========== ====== ================================================= ==========================
Packet      Code   Operand a                                         Response data
=========== ====== ================================================= ==========================
CFG_FENCE   28     [15:0] new fence mask, bit n for tile n            status word after the write
CFG_READ    29     [5:4] select, [3:0] tile number n                  selected value
=========== ====== ================================================= ==========================

Other bits of operand a, and operands b and c, are ignored.

The CFG_READ selects are given in the following table.

========== ===============================================
Select     Value
========== ===============================================
0          accept counter of tile n
1          NACK counter of tile n
2          status word {fenced[15:0], fence_mask[15:0]}
3          zero
========== ===============================================

A tile that does not exist at the built TILES_PER_GROUP reads as fenced with
zero counts. A counter or status value is sampled in one fixed cycle of the
packet between cycle 2 and cycle 7. The cycle is set by the implementation and
is the same for every packet, so a verifier may accept any value that the
counter held in that window.

8.2 Busy Bit and Response
-------------------------

The configuration unit has one response register with a busy bit. A packet
that finds busy clear in its cycle 1 is accepted and sets busy at edge 2. A
packet that finds busy set, or arrives while the internal reset is high, is
NACKed, and core 0 replays it like any request. The response register is
loaded at edge 8 of the packet and competes with core 0's tile heads in core
0's writeback (section 7). It is shown on core 0's result port with the
packet's tag, res_flags zero and res_valid high, in cycle 9 when uncontended
and in cycle 13 at the latest (section 16 with fewer tiles a group). Busy clears at the edge at which the writeback
takes the response, so the next packet can be accepted if it is presented in
the cycle in which the response is taken or later (cycle 8 at the earliest).

9 Fence
=======

A fence stops a tile, lets it drain and closes its root clock gate. The
sequence for a CFG_FENCE presented in cycle 0 that sets bit n is given in the
following table.

======== ========================================================================
Cycle    Event
======== ========================================================================
1        configuration unit accepts the packet
2        req_accept, the fence mask holds the new value, busy is set
3        last cycle in which tile n's arbiter can grant
4        the arbiters see the new mask, tile n's requests are NACKed from here on
5        fence_req is high at tile n
6        earliest fenced, for a tile that was already empty
9        response on core 0's result port, uncontended (status word)
11       fenced, when the last op granted in cycle 3 is an uncontended FMA
======== ========================================================================

Requests presented in cycle 2 or earlier are arbitrated normally, and those
accepted complete and return their results before fenced rises. Requests
presented in cycle 3 or later that name tile n are NACKed. A tile raises
fenced only when its input register, S1 to S4, divider and queue are all
empty, so fenced rises after the last result of the tile has been taken by
the writeback. A core sees the fence complete by reading the status word until
fenced[n] is set.

A CFG_FENCE presented in cycle 0 that clears bit n of a fenced tile gives
fence_req low in cycle 5 and fenced low in cycle 6. The arbiter takes fenced
through a register of its own, so it grants again from cycle 7 and a request
presented in cycle 6 can be accepted. If the bit is cleared before fenced has
risen, fence_req stays high until fenced rises in some cycle f, falls in cycle
f+1, and fenced falls in cycle f+2. The arbiter grants only when the mask bit
is clear, fence_req is low, and fenced was low in this cycle and the one
before, so no op reaches a tile between fence_req rising and fenced falling.
A fence never drops an op.

fence_req and fenced form a four-phase handshake. fence_req rises only while
fenced is low and falls only while fenced is high, so a fence that is set
again just after a release waits until fenced has fallen from the release
before fence_req rises. Because the mask reaches every arbiter in cycle 4 and
the response is loaded at edge 8, a later packet can never change the mask
before every arbiter has seen the earlier one.

10 Reset
========

10.1 Timing
-----------

core_rst_n is sampled at the west edge and pipelined with one depth, R = 4, to
every port slice, group, tile and the configuration unit. There is one clock
domain, so a reset always acts on the whole block. If core_rst_n is low at
edges e to e+n-1, the internal reset is high in cycles e+3 to e+n+2, and every
register with reset is cleared at edges e+4 to e+n+3. The minimum low time is
n = 2 cycles, which the testbench asserts. A shorter pulse is outside the
specification.

What a core sees at its port is given in the following table, by the cycle in
which a request is presented.

==================== =========================================================
Presented in cycle   Outcome
==================== =========================================================
up to e+1            arbitrated normally, but an accepted op whose result has
                     not been shown by cycle e+3 is dropped and never returns
e+2 to e+n+1         req_nack in cycle k+2, never accepted, not counted
e+n+2 and later      arbitrated normally by a block that is fully reset
==================== =========================================================

res_valid is low from cycle e+3 until the first result of a request presented
in cycle e+n+2 or later, which comes in cycle e+n+10 at the earliest. The
result port registers are cleared from the third reset stage, one cycle ahead
of the rest, so a result that the writeback took in cycle e+2 is dropped.

10.2 State After Reset
----------------------

A reset drops every op in flight and clears every queue, the divider, the
fence mask, every fence_req and fenced, the busy bit, the counters, and the
arbitration pointers, flags and keeps. issue_ready and div_ready reset to 1.
The port request-valid and decision registers have no reset, so the decision
offset holds through a reset. Every clock gate is open while the internal
reset is high.

11 Scan
=======

The block has 32 scan chains on scan_in and scan_out, shifted with scan_en
high at up to 100 MHz. Chain 2t+k holds chain k of tile t and a segment of
top flops. The scan flops invert, so a chain's output is the inverted or true
copy of its input by the parity of its inversions, which the test program
takes from the chain report of the layout. Each clock gate is forced open
while scan_en is high. The function is not defined while scan_en is high, and
a reset must follow a scan load before functional use.

12 Contention
=============

The outcome wherever requests can meet on one resource is given in the
following table.

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
Two to eight cores name one tile in a cycle  One is accepted by the rule of section 6.2, the
                                             rest are NACKed, whatever the count.
A divide finds div_ready low or a divide     NACKed, even if the tile takes other ops that
granted in the previous cycle                cycle. At the pointer the core then keeps the
                                             divider if it is not kept (section 6.2).
A core's replays meet only the cycles in     At the pointer the core keeps the tile or the
which the tile or its divider cannot take    divider, and is refused at most 73 times there
the op                                       for one request if it replays within 23 cycles
                                             of each NACK (section 6.2).
Two cores each replay only their oldest      A pointer's hold or a keep whose port presents
request, and each is flagged at the pointer  nothing it is kept for lapses within 32 cycles,
or holds a keep at the tile of the other's   and the tiles are granted again (section 6.2).
oldest request
Several tiles' heads name one core           The core's arbiter takes one a cycle, each head
                                             within four cycles. From cycle m+1 the port
                                             shows a result in every cycle until all heads
                                             that named the core in cycle m are taken. The
                                             order is free.
Configuration response and core 0's tile     One of five sources a cycle, each within five
results                                      cycles. A response loaded at edge m meets the
                                             heads of cycle m under the same rule. The order
                                             is free.
One tag in flight twice on one core          The block never compares tags, although a core
(against section 14)                         must not do this. Both ops run and both results
                                             return with that tag, from one tile in the order
                                             of its queue and from two tiles in either order,
                                             so the core cannot tell them apart.
Two configuration packets back to back       The second is NACKed while busy is set and is
                                             accepted on a replay after the first response has
                                             been taken.
A finished divide and a full queue           The quotient waits in the divider. The main pipe
                                             writes first, and issue_ready is held low until
                                             the quotient is written (section 13.2), so the
                                             quotient is written within a bounded time under
                                             any traffic. Its order against FMA results is
                                             free.
A fence and a grant in flight                Ops granted up to cycle 3 of the fence packet
                                             complete before fenced rises. None is granted
                                             after.
A fence and requests being replayed          A replay is a new presentation. One presented
                                             up to cycle 2 of the packet is arbitrated
                                             normally. From cycle 3 every request or replay
                                             that names the tile is NACKed until grants
                                             resume (section 9), and its NACK flag stays set
                                             until it is granted (section 6.2).
A fence cleared while the tile drains        fence_req stays high until fenced rises, and
                                             grants resume once fenced has fallen.
A fence and a counter or status read         Serialized by the busy bit. A read's value is
                                             sampled in its own window (section 8.1).
A reset and traffic                          Section 10.1.
A reset during a divide                      The divide is dropped like any op in flight and
                                             never returns. The divider is cleared, so a
                                             divide presented in cycle e+n+2 is accepted and
                                             returns at the count of section 5.
The first cycle after reset ends             Requests presented in cycle e+n+2 are arbitrated
                                             by a block in its reset state (section 10.2):
                                             arbitration pointers at port 0, no NACK flag, no
                                             tile or divider kept, the busy bit clear,
                                             issue_ready and div_ready high.
============================================ ===================================================

13 Tile Ports
=============

13.1 Ports
----------

``fpu_tile`` is hardened once and placed sixteen times. Its ports are listed
in the following table.

========================== ===== ======= =================================================
Port                       Dir   Width   Function
========================== ===== ======= =================================================
core_clk                   in    1       clock
rst_n                      in    1       reset, the top's third stage, active low
scan_en                    in    1       scan shift enable
scan_in                    in    2       scan chain inputs
scan_out                   out   2       scan chain outputs
in_valid                   in    1       op captured into the input register at the coming
                                         edge
in_opcode                  in    5       opcode
in_rm                      in    3       rounding mode
in_operand_a, _b, _c       in    32      operands
in_tag                     in    5       tag
in_core                    in    3       core within the group
issue_ready                out   1       registered, the tile can take an op next cycle
div_ready                  out   1       registered, the divider can take an op next cycle
out_valid                  out   1       queue head valid
out_data                   out   32      head result
out_flags                  out   5       head flags
out_tag                    out   5       head tag
out_core                   out   3       head core within the group
out_pop                    in    1       head taken at the coming edge
fence_req                  in    1       registered in the top, drain and stop
fenced                     out   1       registered, the tile is empty and its gate closed
========================== ===== ======= =================================================

in_valid is high only in a cycle in which the tile can take the op, and
out_pop is high only while out_valid is high. out_data, out_flags, out_tag
and out_core are defined only while out_valid is high. While it is low they
can hold any value, and the top's writeback never forwards them. The tile registers rst_n once,
which makes the fourth reset stage.

13.2 Ready Rules
----------------

issue_ready and div_ready are registers. Each is computed one cycle ahead from
registered state, so a value seen by the arbiter already accounts for the
edge that follows.

issue_ready is low for the coming cycle whenever, after the coming edge, the
queue could hold four results while S4 holds a valid result. Both writers'
writes of this cycle are counted and this cycle's pop is ignored. While a
finished quotient is not written at the coming edge, issue_ready is also low
whenever the queue could hold three or more results after the coming edge,
whether or not S4 is valid. An op granted while issue_ready is high is always
taken at the next edge.

The main pipe, input register included, holds when the queue cannot take S4's
result. A divide or square root in the input register is not held and enters
the divider at the next edge. That hold is computed from registered state and
ignores the pop of its own cycle, so out_pop drives no pipeline enable. The
queue has one free-entry count for both writers, and the main pipe writes
first. Both writers ignore the pop of their own cycle. The divider holds a
finished result until the queue has room for it.

div_ready is low for the coming cycle while the divider is busy, while it
holds a finished result, and while the input register holds a divide or
square root that has not yet entered the divider.

14 Core Obligations
===================

A core connected to Smelt-FPU must:

- present again every NACKed request, with the same fields, until it is
  accepted,
- keep each tag unique among its own requests in flight, from the first
  presentation until the result is shown,
- resolve DYN to a rounding mode of 0 to 4 before it issues,
- take every result in the cycle in which it is shown,
- discard every request in flight at a reset, as section 10.1 says.

Core 0 must also keep one tag and one retry-buffer slot free for a
configuration packet while any fence bit is set. Otherwise it can fill them
with replays to a fenced tile, which are NACKed until the fence is cleared,
and then has no way to send the packet that clears it.

15 Decisions from the Protocol Models
=====================================

The protocol models of the Smelt-FPU Specification, section 13, found a
failing case for each of the following rules, which are part of this
specification:

- div_ready is low while the input register holds a divide or square root
  (section 13.2). Without it a second divide sent two cycles after the first
  is granted into a busy divider.
- fence_req and fenced form a four-phase handshake (section 9). Without it a
  fence set again soon after a release can drop fence_req while the tile still
  drains.
- A result never comes before its own decision (section 5).
- Core 0 keeps a tag free for configuration packets while a fence is set
  (section 14).
- A port refused at the pointer while it presents keeps the tile or the
  divider (section 6.2). Without it, a core whose replays meet only the
  cycles in which the tile cannot take its op is refused again and again at
  the pointer.

16 Builds with Fewer Tiles
==========================

At a TILES_PER_GROUP of 2 or 3, group g has only tiles 4g to
4g+TILES_PER_GROUP-1. Every core still uses all four req_tile codes, and each
code names the tile given by the modulo. Each core's writeback arbiter then
has TILES_PER_GROUP tile heads to serve, which shortens the bounds of sections
7 and 8.2. The figures by size are given in the following table.

============================== ================ ================ ================
Item                           2 tiles a group  3 tiles a group  4 tiles a group
============================== ================ ================ ================
Tiles built in group g         4g, 4g+1         4g to 4g+2       4g to 4g+3
Tile named by req_tile 0 to 3  4g + 0, 1, 0, 1  4g + 0, 1, 2, 0  4g + 0, 1, 2, 3
Peak FMAs a cycle              8                12               16
Head taken within              2 cycles         3 cycles         4 cycles
Head of core 0 taken within    3 cycles         4 cycles         5 cycles
Latest configuration response  cycle 11         cycle 12         cycle 13
============================== ================ ================ ================

A tile that is not built reads as fenced in the status word in every cycle,
reset included, and its accept and NACK counters read zero (section 8.1). No
request is ever folded onto it. Its fence mask bit is written by CFG_FENCE and
read back in the status word like any other bit, and has no other effect.
Every other rule of this specification holds unchanged.
