===========================
Smelt-FPU Design Review
===========================

1 Findings
==========

The specification was reviewed against the requirements before any design
work, by reviewers who had no part in writing it. Every finding was shown with
a failing case, and the specification was fixed for each. The control changes
made after that were reviewed again in the same way, and those cases are S1 to
S3. The keeps of the arbitration (Smelt-FPU Interface, section 6.2) were
reviewed in the same way, twice, and those cases are K1 to K8. Severity is serious where an op can be lost, duplicated or starved, or a
target missed, and minor otherwise. The bench runs are named by their
plusargs, and the two protocol models are the message model and the pipeline
model of the Smelt-FPU Specification, section 13.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile's queue fills while its head loses the result port. issue_ready
       was computed before the stall and is still high, so an op is granted
       into a held input register and its accepted tag never returns.
     - serious
     - issue_ready is a look-ahead register, low when the queue could be full
       after the coming edge with S4 valid, counting both writers and ignoring
       the pop (Smelt-FPU Interface, section 13.2).
     - ``+test=queue_stall``, pipeline model
   * - R2
     - A divide is granted to a tile whose input register is held by a
       stalled FMA, or a second divide is granted one cycle after the first,
       before the tile can show it, and then blocks the input register.
     - serious
     - A divide needs issue_ready and div_ready and no divide grant to the
       tile in the previous cycle. div_ready is also low while a divide waits
       in the input register (Smelt-FPU Interface, sections 6.1 and 13.2).
     - ``+test=divmix``, pipeline model
   * - R3
     - The queue holds three results, S4 and the divider both finish and
       nothing pops, so five results meet four entries. If the divider always
       yields instead, steady FMA traffic keeps it out.
     - serious
     - One free-entry count for both writers, main pipe first, with a waiting
       quotient counted as occupied in the look-ahead.
     - ``+test=divmix``, ``+test=queue_stall``, pipeline model
   * - R4
     - A register in the writeback loop shows a popped head again, so a tag
       returns twice, or masking the tile for a cycle halves the pool to 8 FMA
       a cycle.
     - serious
     - The loop from head valid and core to out_pop stays single-cycle with
       the arbiters at the group's centre. Only result data may be staged.
     - ``+test=workload`` (fma_per_cycle 16, scoreboard), ``+test=writeback``,
       top timing at SS
   * - R5
     - Port slices far from the west edge leave reset later, so a request in
       the first cycle after release gets no decision. A one-cycle pulse lets
       a result from before the reset out after it.
     - serious
     - One reset depth R = 4 to every consumer, no reset on the port
       request-valid and decision registers, NACK during reset and a minimum
       low time of two cycles (Smelt-FPU Interface, section 10).
     - ``+test=reset``, top timing at SS
   * - R6
     - The mask bit reaches an idle tile one cycle before its arbiter. The
       tile closes its clock gate while the arbiter grants, and the op is
       lost.
     - serious
     - The arbiter is the only source of fence_req and raises it one cycle
       after it stops granting.
     - ``+test=fence``, message model, pipeline model
   * - R7
     - With three tiles a group a core names tile 3. No arbiter exists, so
       every replay is NACKed, nothing counts it and the core livelocks.
     - serious
     - req_tile is taken modulo TILES_PER_GROUP, tiles keep their numbers
       4g+t, and a missing tile reads as fenced with zero counts.
     - ``make bench-sizes``: all twelve runs at 2 and 3 tiles a group,
       the fold included (run record r09)
   * - R8
     - A multiply through the FMA with a +0 addend gives +0 for -1.0 x +0 in
       RNE, and with -0 gives -0 for 1.0 x +0 in RDN.
     - serious
     - The addend is -0 in RNE, RTZ, RUP and RMM and +0 in RDN, and operand c
       is ignored.
     - ``+test=directed_ops``, ``+test=random_ops``
   * - R9
     - Channel k carries tile k-1's results, so tiles 7 and 15 have no channel
       for their result pins.
     - serious
     - Nine channels a row and a die of about 390 x 195 um (Smelt-FPU
       Specification, section 9.2).
     - floorplan check in CI, first global route of the top
   * - R10
     - Two counter reads in consecutive cycles are both accepted while the
       response register is empty, and the second overwrites the first.
     - serious
     - A busy bit, set at accept and cleared when the writeback takes the
       response. Packets that find it set are NACKed.
     - ``+test=config``, message model
   * - R11
     - Core 0 has five result sources, so round-robin can serve a head in
       its fifth cycle, not its fourth.
     - minor
     - The bound is five cycles for core 0 and four for the others.
     - ``+test=writeback``
   * - R12
     - Rounding modes 5 to 7 had no outcome, and DYN names a register the
       block does not have.
     - minor
     - Cores resolve DYN before issue. Modes 5 to 7 give an undefined
       operation with the canonical NaN and NV.
     - ``+test=undefined_ops``, ``+test=random_ops``, ``+test=directed_ops``
   * - R13
     - The arbitration path runs 430 to 520 um, not 270, which is near 700
       ps of 952 at SS.
     - minor
     - The arbiter sits above its own tile's channel, and the path is
       budgeted at 500 um (Smelt-FPU Specification, section 11.2).
     - top timing at SS, flat across the hierarchy
   * - S1
     - The mask bit is cleared while the tile still drains. If fence_req
       follows the bit, the tile can raise fenced after the arbiter has
       granted again, which either locks the tile out or closes the gate on
       an op.
     - serious
     - fence_req stays high until fenced rises and then falls, and rises
       again only once fenced is low. The arbiter grants only once fenced is
       low (Smelt-FPU Interface, section 9).
     - ``+test=fence``, message model
   * - S2
     - Plain round-robin passes a core that replays in the cycles its
       pointer skips, so the core can be refused indefinitely. A pointer
       that only holds on a flagged port is not enough: a core whose replays
       meet only the cycles in which issue_ready or div_ready is low is still
       refused at every presentation, and while the pointer holds on it, the
       port after it wins every cycle and a third core is never accepted.
     - serious
     - NACK flags with a pointer that holds on a flagged port. Once that port
       is refused at the pointer, it keeps the tile or the divider, so one
       request is refused at most 73 times there when its core replays
       within 23 cycles of each NACK (Smelt-FPU Interface, section 6.2).
     - ``+test=arbiter_fairness``, whose three timed replay cases fail
       without the keeps. The pipeline model bounds the refusals at the
       pointer of a core that replays in every cycle and finds the case
       without the keeps.
   * - S3
     - A finished divide waits while steady FMA traffic keeps the queue at
       three, so the quotient never enters.
     - serious
     - issue_ready is low while a quotient waits and the queue could hold
       three or more results after the coming edge.
     - ``+test=divmix``, ``+test=queue_stall``. The pipeline model bounds the
       quotient's wait, but at a queue of two it passes without this rule
       as well.
   * - K1
     - Two cores each replay only their oldest refused request. Each holds
       a divider keep at the tile of the other's oldest request, so neither
       presents what its keep waits for, and both dividers stay idle with
       every divide to them refused.
     - serious
     - A keep lapses when its port presents nothing it is kept for in 25 to
       32 cycles in a row. The bound is given for cores that replay within
       23 cycles of each NACK.
     - ``+test=arbiter_fairness`` (oldest first across tiles)
   * - K2
     - A core replays its refused divide at each NACK and sends FMAs to the
       same tile between. The grant of an FMA ended its divider keep and
       moved the pointer, so another core took the divider each time it
       freed and the divide was never granted.
     - serious
     - The divider is kept for an owner until a divide is granted, and the
       owner's divide wins over every port but the one at the pointer. The
       pointer does not hold on a divider keep, so the owner's FMAs get no
       priority.
     - ``+test=arbiter_fairness`` (newer ops between divides)
   * - K3
     - The reset state of sections 10.2 and 12 listed the pointers and
       flags but not the keeps.
     - minor
     - Both sections list the keeps.
     - ``+test=reset``, whose arbitration model clears the keeps at reset
   * - K4
     - The bound of 73 refusals at the pointer is derived for one request.
       For a core that presents a different request in every cycle, the
       specification's own numbers give 145.
     - minor
     - The interface gives both bounds.
     - ``+test=arbiter_fairness`` (145 for a core between grants)
   * - K5
     - Core A replays only its oldest refused request, at tile Y, and is
       flagged at tile X's pointer for a newer one. Core C does the same
       the other way round. A never presents at X nor C at Y, so both
       pointers hold for ever, and the cores that come first after them win
       every cycle. Release 1.3 has the same fault.
     - serious
     - The pointer's hold lapses when its port presents nothing in 25 to 32
       cycles in a row, and the pointer moves on with the flag still set.
     - ``+test=arbiter_fairness`` (oldest first pointers)
   * - K6
     - A divide refused at the pointer while issue_ready is low, with the
       divider busy, kept the whole tile until the divider freed, so every
       other core's FMA was refused for up to 16 cycles.
     - minor
     - The tile is kept only when the port's op met the divider's conditions
       and issue_ready was low, fenced or not.
     - the testbench's arbitration model, in every run (how often the case
       arose was not counted)
   * - K7
     - With the tile kept for port p and the divider for another owner, the
       rule named two winners when both presented grantable requests.
     - minor
     - Port p's request wins over the owner's divide.
     - the testbench's arbitration model, in every run (how often the case
       arose was not counted)
   * - K8
     - The plan and the interface's section 15 still said that a keep lasts
       until its port is granted.
     - minor
     - Both state the keeps as the rule does.
     - none (documents)
