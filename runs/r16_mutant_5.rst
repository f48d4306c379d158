r16 Top mutant 5 proved on the divider
======================================

Top mutant 5 sets the sign term to 1 in the RUP arm of the divider's
tininess round-up (``divsqrt_round.v``, line 60). The term feeds only
``reaches_normal``, which clears UF for a quotient that rounds up to the
smallest normal. Equivalence on the masked tile gave no answer (run record
r08), because the argument that no divide reaches the term needs the
divider's recurrence. ``make prove-top-5-divider`` now proves the mutant
on the divider with the open model checker, at commit a843b02.

1 Method
--------

The miter (``tb/proofs/divsqrt_underflow_miter.sv``) holds the divider and
a copy whose round unit carries the mutant. The copy is made from the
frozen RTL by the target, which fails unless exactly line 60 and the module
name change. Both copies power up alike and see the same inputs, each
registered on the rising edge. Reset, scan_en, the operands, the mode and
take are free. Two steps of the model make one clock cycle, and the proof
is by k-induction at depth 8.

The division relation is carried only where the mutant needs it. With X the
aligned dividend, D the divisor, R the remainder and k the digits retired,
a quotient of 2k+1 ones holds R = D - (2D - X) * 4^k, and one ending in 10
holds R = 2D - (2D - X) * 4^k. X lies in [D, 2D) and is odd only when it is
the unshifted dividend, so 2D - X is 1 only for D = 2^23. The following
table gives the properties that the induction proves, each after a reset
unless the table says otherwise.

================================== ===================================================
Property                           Scope
================================== ===================================================
ready, done, result equal          every cycle, before a reset as well
every register but flags_reg equal every cycle, before a reset as well
flags equal                        while done is high
one of busy, done, ready set       every cycle; step at most 14 while busy
divide operands                    nonzero at step 0, bit 23 set at step 1
divide recurrence                  R below D; quotient between 4^k and 2^(2k+1) - 1;
                                   the two relations above
24 ones at the rounding step       guard bit and remainder are zero (divide)
square root                        positive; exponent 1 to 254 at step 0, -22 to 254
                                   at step 1, 52 to 190 from step 2
reaches_normal                     0 at the rounding step of every op without a
                                   special operand, and equal in both copies
================================== ===================================================

The tininess round-up is therefore never taken, in any mode, and the
mutant's term is never read with a value that differs.

Two cover runs check that the miter does not exclude the cases that matter.
The first reaches, from reset, a negative divide in RUP that raises UF and a
square root at its rounding step. The second reaches the changed term's
corner, a negative divide in RUP at exponent zero whose quotient is 24 ones
and exact, with the fraction fields fixed to those of 2 - 2^-23 and 1. In
two runs of nearly the same model, the free search for that corner took
under 20 s and 694 s, so the fractions are fixed to keep the run short.

2 Results
---------

The target printed the following lines at commit a843b02, in 136 s.

.. code-block:: text

   PROOF top_5 divider-prove PASS 119s
   PROOF top_5 divider-cover PASS 10s
   PROOF top_5 divider-corner PASS 6s

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

The target fails unless each run's status is PASS. The model checker stops
a run at 840 s and the target at 900 s. It was seen to fail on four bad inputs, as the following table
shows.

====================================== ================================================
Bad input                              Result
====================================== ================================================
relation scaled by 4^(k+1)             prove UNKNOWN, induction fails at the all-ones
                                       relation, exit 2
copy with the main RUP round-up of     prove FAIL, base case fails at step 4 on the
line 44 changed instead                datapath and result comparisons, exit 2
corner run with divisor significand    corner FAIL, cover statement unreached, exit 2
1 + 2^-23
UNDERFLOW_TIMEOUT=30                   prove NO-STATUS after 30 s, exit 2
====================================== ================================================

The overrides that carry a quote must be given in the environment. The
model checker parses make's flags and stops on an unbalanced quote, which
the target reports as NO-STATUS.

The survivor changes state as the following table shows.

==========  ==================================  ===============================================
Survivor    Before                              After
==========  ==================================  ===============================================
top 5       survived, argued; equivalence       proved on the divider by induction
            without answer                      (``make prove-top-5-divider``); equivalence
                                                without answer
==========  ==================================  ===============================================

3 Not Covered
-------------

The step from the divider to the tile and top rests on reading the RTL, as
for tile mutant 8, and was not proved. The round unit has one instance, in
the divider, and the divider one in each tile. The tile's reset clears the
divider before the interface defines any output (Smelt-FPU Interface,
section 10.2). The divider's inputs change only after rising edges of the
core clock, of which its own clock's edges are a subset. flags_reg can keep
a value from before the reset until the first quotient after it, while done
is low. The queue's head register can show that value with out_valid low,
and the interface leaves out_flags undefined there (section 13.1).

The behavioural clock gate model stands in for the library cell. Sign-off's
mutant check does not read the project's proofs, so it still lists top 5 as
a survivor. Equivalence (``make prove-top-5``), the bench and sign-off were
not run again.

The proof also shows that ``reaches_normal`` is never set, so no quotient of
this divider rounds up to the smallest normal. Any mutant confined to the
tininess round-up terms or to ``reaches_normal`` will survive the bench.
