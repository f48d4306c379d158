r21 Arbitration Keeps
=====================

Release 1.3 bounded the refusals of a core only while every core replayed
into cycles in which its tile could take the op. This run records the cases
that broke that claim, the keeps that mend it, the two reviews of the keeps,
and the top layout runs that the new arbiter took.

1 Cases
-------

Three timed replay cases were built into ``+test=arbiter_fairness`` from
the failing cases against Interface section 6.2 of Release 1.3:

- replays against issue_ready: core 1 keeps tile 0's queue near full, so
  that issue_ready is high in every second cycle, and core 3's one FMA is
  arbitrated only in the other cycles (4 tiles a group only),
- replays against the divider: core A presents its divide two cycles after
  each divider grant, every 19 cycles, against a core that presents a
  divide in every cycle,
- the same with a third core, whose FMAs lose every cycle to the port after
  A while the pointer holds on A.

The arbiter of Release 1.3 holds its pointer on a flagged port, and the
first grantable port after the pointer wins every cycle in which the tile
can take an op. In each case the flagged port presents only in the other
cycles.

2 Fix and Reviews
-----------------

The first fix (commit 5a82f4e) let a flagged port refused at the pointer
keep the tile (issue_ready low) or the divider (a divide) until it was
granted. Two reviews of the changed rule, from the requirements and the
interface alone, each worked failing cases through it; their findings are
K1 to K8 of the design review. The rule that stands (commits de1bd0e and
the one that carries this record):

- the tile is kept for port p when issue_ready was low and its op met the
  divider's conditions, whether or not the tile was fenced, until p is
  granted,
- the divider is kept for an owner until a divide is granted, and the
  owner's divide wins over every port but port p,
- the pointer's hold and the tile keep lapse when port p presents nothing
  in 25 to 32 cycles in a row, and the divider keep when its owner presents
  no divide as long, counted in steps of eight, so that cores that replay
  only their oldest request cannot hold each other's tiles or pointers.

Three more cases came from the reviews: oldest first across tiles (K1),
newer ops between divides (K2) and oldest first pointers (K5). The runs of
``+test=arbiter_fairness`` with each RTL, in refusals of the watched
request or core, are given in the following table. Both earlier RTLs were
run with the final testbench, whose arbitration model then also reports
mismatches (2,635 and 1,037 errors in all).

===================================  ============  =========  =========
Case                                 Release 1.3   5a82f4e    Final
===================================  ============  =========  =========
replays against issue_ready          973           3          3
replays against the divider          165           1          1
the same, third core                 2,991         29         29
oldest first across tiles            passes        stuck      passes
newer ops between divides            597           597        27
oldest first pointers                stuck         stuck      passes
===================================  ============  =========  =========

"Stuck" means that the cores' requests were still refused when the case's
400 cycles ended. The bounds that the final run asserts are 73 refusals at
the pointer for one request, 145 for a core between two grants, seven
ports granted at the pointer ahead of a flagged port, and a kept tile or
divider that takes its port's op 72 cycles after the keep began (checked in
every run, latest refusal seen 19 cycles after). The cases pass at 2, 3 and
4 tiles a group, the first reported as not reached below 4.

The pipeline model of the protocol follows the rule with keeps that lapse
after two idle cycles, and asserts at most five refusals at the pointer of
its divide tile. With the keeps taken out it fails that assertion.

3 Layout
--------

Each change of the arbiter moved the top's placement. The runs, at global
route of the top unless the row says otherwise, are given in the following
table.

=====  ================================================  ========  =======  =========================
Run    Arbiter                                           Setup SS  Hold FF  Overflow
=====  ================================================  ========  =======  =========================
f1     keeps as masks on the round robin's inputs        -50.0     +2.3     16,970; detailed route
                                                                            left 23 violations in
                                                                            three calls
f2     two keep bits chosen after the round robin        -10.3     -0.6     13,197 (stopped for the
                                                                            first review)
f4     divider owner as 8 bits, 5-bit idle counts        stopped            1,911 nets against 1,817
                                                                            tracks into group 1's
                                                                            centre channel
f5     owner mask on the round robin's inputs            -77.9     +4.1     13,513
f6     owner's divide chosen after the round robin       -17.2     +1.0     11,514 (stopped for the
                                                                            second review)
f7     f6 and the pointer lapse                          stopped            1,859 nets against 1,817
f8     f7, owner's divide after port p                   -30.4     -8.0     11,549
f9     f8 and a one-hot pointer register                 -99.7     -0.4     22,381
e1     f8 with routability-driven placement              -30.4     -8.0     11,549 (no change)
e2     f8 at placement density 0.55                      -35.5     -0.9     9,503
e3     f9 at placement density 0.55                      -46.7     -2.5     15,502
=====  ================================================  ========  =======  =========================

The top's global route of Release 1.3 read -5.1 ps and 15,044 tracks. The
committed RTL is that of f8. Its routed repair took setup at SS from -30.4
to +25.6 ps and hold at FF to +5.1 ps, and detailed routing closed in its
first call with 0 violations. The congestion map of its final global route
is ``images/r21_congestion_d1e023a.png``.

4 Result
--------

The tile's whole sign-off run on d1e023a ended in SIGNOFF PASS (27 checks)
with every recorded figure equal to Release 1.3's. The top's first whole
run on d1e023a ended in SIGNOFF PASS (29 checks) with setup +34.0 ps, but
hold at FF of +3.96 ps on the request inputs, under the project's 5 ps
target, where the flow's extraction had read +5.1 ps:

.. code-block:: text

   Startpoint: req_operand_b[212] (input port clocked by core_clk)
   Endpoint: g_core[6].u_port.payload[57]$_DFF_P_
                                           0.0040   slack (MET)

The routed ECO now repairs hold to 8 ps (commits 2437c46 and 2497cb5). It kept setup at
+25.8 ps and took hold at FF to +8.1 ps in the flow, and added 9 cells.
The whole run of the top on 2497cb5, which also holds the ECO hook's margin:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1201 s
   PASS  ir           2 of 2 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 3818 s
   figures: ... power_mw=111.48 period_ns=0.952 setup_slack_ns=0.034073 hold_slack_ns=0.005687 ...
   SIGNOFF PASS smelt_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures before and after are given in the following table.

=====================================  ===============  ===============  ===============
Figure                                 Release 1.3      d1e023a          2497cb5
=====================================  ===============  ===============  ===============
Setup at SS, sign-off                  +26.5 ps         +34.0 ps         +34.1 ps
Hold at FF, sign-off                   +7.36 ps         +3.96 ps         +5.69 ps
Flat timing, setup and hold            +23.8, +6.5 ps   not run          +25.4, +6.5 ps
Global-route overflow                  15,044           11,549           11,549
Detailed route                         0, one call      0, one call      0, one call
Whole macro power (TT)                 112.0 mW         111.5 mW         111.5 mW
Top's own power (split)                36.76 mW         not run          36.21 mW
Cells added by the top's flow          30,309           not run          29,081
Static drop                            1.05%            1.05%            1.05%
Placed instances                       248,481          248,898          248,907
Mutants caught                         28/30, 20/20     28/30, 20/20     28/30, 20/20
=====================================  ===============  ===============  ===============

``make ci`` passed on a clean clone of 2497cb5 in 3,725 s.

5 Not Done
----------

- The integration notes' figures, the hand-off views, their checks and the
  parent route test were not run again on this layout.
- The throughput lost to a kept tile under contention was not measured;
  the workload does not reach a keep.
- The pipeline model's keeps lapse after two idle cycles, not 25 to 32,
  and the model ran in 282 s of its 300 s limit.
- The bounds of 72 cycles and 73 refusals are derived from the
  specification's numbers and checked by the testbench's runs (latest
  refusal of a kept port 19 cycles after its keep began); they are not
  proved.
- Variants f1 to f9 and e1 to e3 were judged at global route only, except
  f1 (detailed route) and f8 (the committed layout).
