r08 Bench cases, divider count and mutant survivors
===================================================

The bench of commit 12ce5e5 states the divider's count instead of measuring
it. The count was read from the RTL. The divider's control (``divsqrt.v``)
runs steps 0 to 14 for every op, and special operands only choose the packed
result at step 14. The input register (``fpu_tile.v``) holds the op for one
cycle before ``div_start``, the result queue adds its head register and the
port slice its result register. A divide or square root therefore holds the
divider for 15 cycles and returns 20 cycles after it is presented, for every
operand class and rounding mode 0 to 4. The Smelt-FPU Interface, section 5,
now gives this path and a table by operation and operand class.

Every divide and square root is now checked against that count. None may
return before cycle 20, and a lone one must return in exactly cycle 20: one
on each tile in every run that uses the divider, the 32 operand classes of
the table in ``divmix`` and the divides presented in the first cycle after a
reset. The bench also models the order of each tile's queue, with the main
pipe writing before the divider at a shared edge. A quotient that finished
one cycle early or late would leave its tile out of order against the FMA
results around it, so the count is checked under contention as well.

The cases in which requests meet on one resource were read against the
interface. The outcomes that were missing are now in its section 12, and
each case is checked by a run, as the following table shows.

==================================== ============ ==========================================
Case                                 Run          Check
==================================== ============ ==========================================
Two to eight cores on one tile       collide      exact winner; every count from 2 to 8 met
                                                  (21, 27, 14, 30, 75, 358 and 2114 cycles)
Several tiles' heads for one core    writeback    a quotient and an FMA head first valid in
in one cycle                                      one cycle are shown in the next two cycles
Configuration response against a     writeback    response and two heads of one cycle are
result on core 0                                  shown in the next three cycles
One tag in flight twice              writeback    both ops return with the tag, from one
                                                  tile in queue order, from two in any order
Fence while requests are in flight   fence        grants checked against the mask each cycle;
or replayed                                       12,048 replays NACKed by a fence
Reset during a divide                reset        the divide never returns; a divide in the
                                                  first cycle after reset takes 20 cycles
First cycle after reset              reset        accepted, at the stated count for divides
==================================== ============ ==========================================

Each new check was seen to fail once, on a copy of the bench with one
deliberate error, as the following table shows.

======================================= ========== ===============================================
Error put into the bench                Run        First error reported
======================================= ========== ===============================================
divider count of 21                     collide    divide or square root returned after 20
                                                   cycles, earlier than 21
queue model writes the quotient first   divmix     core 0 tag 0 left tile 0 out of the queue's
                                                   order
heads expected a cycle later            writeback  result of the request of cycle 838 shown in
                                                   cycle 858, outside cycles 859 to 860
twin result matched by slot, not queue  writeback  core 5 tag 17 left tile 0 out of the queue's
                                                   order (head core 5 tag 18, 1 queued)
fence replays never counted             fence      no replay met a fence
divide after reset one cycle early      reset      presented in cycle 591 must be accepted,
                                                   got NACK
======================================= ========== ===============================================

All twelve runs pass in the simulator (``make bench``) and in sign-off's
bench at commit 753751c, the last change to the bench. The runs' simulation
time in sign-off rose from 2.9 s to 3.7 s at the top:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 220 s

Mutant survivors
----------------

None of the three survivors can be reached from the ports, so each was
taken to a proof. The sign-off mutant runs on the bench of 12ce5e5 (-j 4),
which later commits changed only in comments, gave the same draw and
verdicts as before:

.. code-block:: text

   smelt_fpu  PASS  mutants  2 of 2 items passed, 1102 s
              all: 28 of 30 caught (0 others proved equivalent)
              control: 20 of 20 caught (1 others proved equivalent)
              note: survivor 5 (all): rtl/divsqrt_round.v:60: '~sign' stuck at 1
              note: survivor 13 (all): rtl/fma_adder.v:48: ... subtract stuck at 1
   fpu_tile   PASS  mutants  2 of 2 items passed, 591 s
              all: 29 of 30 caught (1 others proved equivalent)
              control: 20 of 20 caught (1 others proved equivalent)
              note: survivor 8 (all): rtl/clock_gate.v:12: u_control.u_root_gate.gated_clk
              inverted at pin CLK of u_divsqrt.u_clock_gate.u_icg

Top mutant 13 makes the adder's sign ignore ``subtract``. Without
subtraction the sum of 8ab and the aligned addend stays below 2^77, so bit
77 is 0 in both designs. The S1 registers of the FMA load only from the
multiplier and the aligner, under one enable, so a harness
(``tb/proofs/fma_sum_harness.v``) joins them to the adder without those
registers. ``make prove-top-13`` proves the mutant's netlist equal to the
original RTL and to the mutant's own RTL. With bit 76 in place of bit 77 the
same target fails.

.. code-block:: text

   PROOF top_13 original-rtl PASS EQUIVALENT exit=0 157s
   PROOF top_13 mutant-rtl PASS EQUIVALENT exit=0 10s
   PROOF top_13 original-rtl FAIL NOT-EQUIVALENT exit=1 10s   (total_base[76])

Tile mutant 8 clocks the divider's gate by the inverted root clock, so the
divider's datapath loads on the falling edge, half a cycle ahead of its
control. The result register then changes half a cycle before done rises,
and the queue's head register, which follows the divider's result while the
queue is empty, shows the new quotient one cycle early with out_valid low.
No output that the interface defines changes, and the testbench cannot see
it through the top's writeback, which masks data by valid. Equivalence gave
no answer on the tile with its head fields masked by out_valid, because it
found no relation between registers on opposite edges (``make prove-tile-8``:
INCONCLUSIVE, exit 2, after 1,205 s, and the same in settled mode). The open
model checker stands in for that step. ``make prove-tile-8-edge`` proves by
k-induction (depth 8, 44 s) that the divider and its mutant, powered up
alike and with a free reset, agree in ready and done always, in result and
flags whenever done is high after a reset, and in every datapath register
at the end of each high phase. The tile takes the divider's result only
into a valid queue entry while done is high, which was read from
``result_queue.v`` and not proved. The miter fails at step 5 when the
mutant's result register takes one inverted bit, and ends UNKNOWN when the
inverted bit is on its result port.

Top mutant 5 changes UF only for a negative quotient in RUP just below the
smallest normal, whose 24 significant bits are all ones and whose remainder
is nonzero. That needs a quotient of two 24-bit significands closer than
2^-23 to 2 and not exact, which no pair gives, and a square root never
comes near 2^-126.
Equivalence on the masked tile found the one differing point (UF of the
result register) with the registers paired but no run from reset that
reaches it (``make prove-top-5``: INCONCLUSIVE, exit 2, after 1,218 s). The
argument needs the divider's recurrence to be correct, which neither tool
was given, so mutant 5 remains a survivor with an argument only. Run record
r16 later proved it on the divider by induction.

The following table gives the survivors before and after this run.

==========  =====================================  ============================================
Survivor    Before                                 After
==========  =====================================  ============================================
top 5       survived, argued                       survived, argued; equivalence without answer
top 13      survived, argued                       proved equivalent (``make prove-top-13``)
tile 8      survived, seen in a lockstep run       proved on the divider by induction
                                                   (``make prove-tile-8-edge``); equivalence
                                                   without answer
==========  =====================================  ============================================

Not covered
-----------

The sign-off mutant check still lists all three as survivors, since it does
not read the project's proofs. The tile-level step of the mutant 8 proof and
the harness of the mutant 13 proof rest on reading the RTL. Coverage, the
lock comparison (no lock beside the clone) and gate-level simulation were
not run on this bench. The twin-tag case with two tiles sends the same op
to both, so the check cannot tell which result came from which tile. The
runs at TILES_PER_GROUP of 2 and 3 are recorded in r09.
