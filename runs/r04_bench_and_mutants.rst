r04 Testbench, reset fault and mutants
======================================

The twelve bench runs were first built in Verilator as the sign-off command
builds them. The first build produced a 1.4 GB C++ file and had not compiled
after 30 minutes, because loops in the runs counted to parameters and were
unrolled with every call inlined. The loops now count to variables, and a
build takes about 4 minutes.

Eleven runs passed on the first RTL. The reset run failed: requests presented
in cycle e+n+2, the last cycle of the internal reset, were NACKed, although
the specification arbitrates them normally. The port slice had gated its
request decode with the reset of the cycle in which the request is presented.
The decode no longer looks at the reset, since the arbiters' own reset
already NACKs the requests presented in cycles e+2 to e+n+1. All twelve runs
then passed in the simulator and in Verilator.

The sign-off mutant check drew 30 mutants over all modules and 20 in control
logic. On the first bench it caught 28 of 30 and 17 of 20 (one proved
equivalent). The three control survivors were a stage register of the FMA
that loads during a hold (tiles 10 and 12) and an issue_ready that ignores
S4's valid bit (tile 12). The bench now checks issue_ready exactly against
the specified look-ahead and holds every tile with its input register, S1
and S2 loaded under mixed NaN, subnormal and normal results. All three are
caught, for 20 of 20 in control logic.

The following table gives the two survivors that remain, with the reason
neither can change an output.

=========================  ==================================================
Survivor                   Reason it cannot be observed
=========================  ==================================================
fma_adder.v:48 (tile 3),   Without subtraction the sum is 8(ab) plus the
subtract stuck at 1 in     aligned addend and never reaches 2^77, so bit 77
'subtract &                is always 0. Proved with three SAT proofs on the
total_base[77]'            multiplier rows, the aligner and the adder.
divsqrt_round.v:60         It changes only UF, for an inexact quotient within
(tile 0), '~sign' stuck    2^-24 (relative) below 2^-126. A quotient of two
at 1 in the RUP round-up   24-bit significands is never that close to a power
                           of two unless it is exact, and a square root never
                           comes near 2^-126.
=========================  ==================================================

The sign-off bench figures are 16 FMAs a cycle, an FMA latency of 8 cycles
and a decision offset of 2 cycles. The bench runs take about 3.6 s together
in Verilator.

Not covered by any run: TILES_PER_GROUP of 2 and 3, since the bench may not
override parameters. The folding was exercised only by unit tests of the top
during its development, which are not part of the repository.
