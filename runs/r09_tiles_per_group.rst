r09 Two and three tiles a group
===============================

The specification accepts TILES_PER_GROUP from 2 to 4, and says that at 2
the pool loses about 45% of its instances and half its peak throughput.
Until this run the bench could only build the block at 4. It now takes the
size from the define ``SMELT_TILES_PER_GROUP`` (commit 1339acf), and without
the define its DUT instance has no parameter override, as sign-off requires.
``make bench-sizes`` runs all twelve runs at 2 and at 3 in the simulator,
with the reference model's vectors, and CI's function step runs it after
sign-off's bench at 4. ``make synth-sizes`` synthesizes the top at 2 and 4
in ``build/sizes`` for the counts below. The RTL is the frozen RTL of
21124ba.

1 Bench
-------

The first build at 2 and 3 overrode the parameter and changed nothing
else. Every run failed at both sizes, for the causes in the following
table, with a line from each log.

===========================  ==================================================  ==============================================
Check                        Log line (size 2)                                   Cause and fix
===========================  ==================================================  ==============================================
status word                  ``CFG_FENCE (a e2ee0f0f) presented in cycle 556     The model showed a tile that is not built as
                             returned cccc0f0f, expected one of cycles           unfenced. It now reads as fenced in every
                             558..563: 00000f0f ...``                            cycle, reset included, and its fence_req is
                                                                                 never raised. Every run reads the status word
                                                                                 at its end, so every run failed here.
lone divides                 ``core 2 tag 2 presented in cycle 16 must be        The divider's count is measured with one
                             accepted, got NACK``                                divide a tile number, so two of them folded
                                                                                 onto one tile. Only tiles that are built get
                                                                                 one now.
workload                     ``core 0 tag 0 first presented in cycle 29 is       Four streamers a group folded two onto a
                             still refused after 753 NACKs``                     tile. One core now streams to each built tile,
                                                                                 and the figure must reach 4 x TILES_PER_GROUP.
stall corners                ``tile 9 never stalled``,                           Traffic tuned for four tiles. The victim's
                             ``tile 0 never held with S2, S1 and its input       divides and FMAs, the burst's divides and its
                             register loaded``                                   fillers now follow the size, and below four
                                                                                 the victim follows its burst with eight FMAs
                                                                                 to the other tiles. At 2 the corners are
                                                                                 still not reached (section 4).
===========================  ==================================================  ==============================================

Tile numbers in the fence and fairness runs now come from the fold, so that
their fence masks and strict tiles name the tile that the traffic reaches
(tile 8 for core 20's req_tile 2 at two tiles a group, where it was tile
10). The writeback bounds follow the number of sources, four and five at
the planned size, and are given in the Smelt-FPU Interface, section 16,
together with the other rules at 2 and 3 that it did not state.

The runs before and after the changes are given in the following table.

===========  ==========================  =====================================
Size         Override alone              Commit 1339acf
===========  ==========================  =====================================
2            0 of 12 runs pass           12 of 12 pass, 18 corners not reached
3            0 of 12 runs pass           12 of 12 pass
4            12 of 12 pass               12 of 12 pass, logs unchanged
===========  ==========================  =====================================

At 4 every run's log, in the simulator with and without the define, is
the same as before the change, line for line apart from the tool's
warnings. Sign-off's bench at 4 passed on 1339acf (``--only
lock,design,bench``): design 14 of 14, bench 15 of 15 in 208 s, with
bench_fma_per_cycle=16. Its lock check was not applicable in the clone
where it ran, which has no lock beside it. All 24 runs of ``make
bench-sizes`` take about 30 s. The twelve runs at 2 were also built once by
hand in Verilator, as sign-off builds the bench, and gave the same counts
and verdicts as the simulator. That build is not part of CI.

CI's first two steps (``CI_STEPS="tools function" make ci``) passed at
commit f304be5 in 1,383 s. That takes in sign-off's design, bench, coverage
and mutant checks at 4, which left the same two mutant survivors as before
(5 and 13), and then ``make bench-sizes`` with 24 runs passed and the 18
corners listed.

The workload's figures by size are given in the following table, from
``make bench-sizes`` and the bench at 4.

============================  ========  ========  ========
Figure                        2         3         4
============================  ========  ========  ========
fma_per_cycle                 8.000     12.000    16.000
Peak GFLOP/s at 952 ps        16.8      25.2      33.6
fma_latency_cycles            8         8         8
ack_offset_cycles             2         2         2
Longest head wait (core 0)    2 (2)     3 (3)     4 (5)
============================  ========  ========  ========

2 The check seen failing
------------------------

Two bad inputs were given to ``make bench-sizes``. A wrong expected figure,
``make bench-sizes BENCH_SIZES="2:8.000 3:16.000"``, failed with exit 2:

.. code-block:: text

   FAIL 3 fma_per_cycle '12.000', expected 16.000

A bench built at 3 that checks the fold of 4 was made by editing the
working copy so that the DUT took ``SMELT_TILES_PER_GROUP`` directly while
the bench's own TILES_PER_GROUP stayed at 4. All twelve runs failed, and so
did the figure, because the workload stopped at its error limit:

.. code-block:: text

   ERROR [collide] cycle 18: tile 3 refused requests 00001000 while issue_ready must be high (queue 0, stages 00000)
   ERROR [config] cycle 17: tile 0 refused requests 11000000 while issue_ready must be high (queue 0, stages 00000)
   FAIL 3 +test=workload (build/bench/sizes/3_test_workload.log)
   FAIL 3 fma_per_cycle '', expected 12.000

The edit was then reverted and never committed.

3 Instances at 2 and 4
----------------------

Both levels were synthesized with the project's synthesis script at
commit 2c337d2 (``make synth-sizes``), the top against the tile's own
timing views and with the parameter set on the command line. The tile has
no such parameter, and its netlist in ``build/sizes`` is byte for byte the
netlist of the committed flow. The cell reports give:

.. code-block:: text

   build/sizes/fpu_tile/1_synth.v: 9839 cells
   build/sizes/smelt_fpu_2/1_synth.v: 18503 cells
   build/sizes/smelt_fpu_4/1_synth.v: 28976 cells

The top's count includes one cell for each tile instance (8 and 16). The
totals, as the top's own cells plus the tiles times the tile's cells, are
given in the following table.

=======================  ==========  ==========  ==========
Cells after synthesis    At 2        At 4        Change
=======================  ==========  ==========  ==========
fpu_tile, each           9,839       9,839       0
Tiles                    8           16          -50%
smelt_fpu, own cells     18,495      28,960      -36.1%
Tiles' cells             78,712      157,424     -50%
Total                    97,207      186,384     -47.8%
=======================  ==========  ==========  ==========

The pool at 2 has 47.8% fewer cells after synthesis, against the
specification's "about 45%", and half the peak throughput (8 FMAs a cycle
against 16). The top's own logic shrinks by a little over a third, because
each group loses two arbiters with their crossbars while the port slices,
the writeback's result registers and the configuration unit stay. At
synthesis the worst setup slack was -57.7 ps at 2 and -81.8 ps at 4, both
before any layout repair.

4 Not run or not reached
------------------------

- Nothing at 2 or 3 went beyond synthesis: no floorplan, placement, clock
  tree, routing, timing closure, equivalence or sign-off. The placed count
  at 4 (264,190) holds taps, buffers, scan cells and the clock tree that a
  synthesis count does not, so the placed ratio at 2 is not known.
- The top was not synthesized at 3.
- Sign-off's coverage and mutant checks run at 4 only. The protocol models
  stay at two tiles of one group.
- At 2, eighteen corners are not reached and the bench reports each as
  ``NOT REACHED`` instead of failing: in divmix, tiles 4 and 12 never refused
  a request during the stall, and in queue_stall no tile held with S2, S1
  and its input register loaded or refused a request for a waiting quotient
  alone. With two tiles a group each core's writeback serves two heads, so
  a head waits at most one cycle, and none of several burst timings tried
  filled a queue behind one. Whether traffic exists that reaches them at 2
  is not known. At 3 every corner is reached and checked as at 4. Section 5
  brings the two of divmix within reach at 2, which leaves sixteen.
- In the first workload at 2, each of the sixteen streaming cores had one
  request NACKed 753 times in a row while its other requests were
  accepted. The bench's strict arbiter model agreed with every grant, so
  the arbiter followed the round-robin rule. The decision comes two cycles
  after a request, so a streaming core replays every other cycle and sends
  a new op in between. The two cores on each tile fell into step, each
  winning with its new ops and losing with its replay. The rule bounds the
  NACKs of a core, not of one request. This can happen at any size when two
  cores stream to one tile, and is left open.

5 Divider and contention checks at 2 and 3
------------------------------------------

The checks of the divider's count and of requests meeting on one resource
(run record "Bench cases, divider count and mutant survivors") were written
for four tiles a group, and ``make bench-sizes`` then failed writeback at 2
and 3 and divmix at 3:

.. code-block:: text

   ERROR [writeback] cycle 921: core 5: result of the request of cycle 894 shown in cycle 917, outside cycles 914 to 915
   ERROR [writeback] cycle 968: core 0 tag 29 presented in cycle 966 must be accepted, got NACK
   ERROR [divmix] cycle 1994: tile 6 never refused a request, so the stall was not reached

Both failures were bench traffic that assumed four tiles, and the RTL followed the
interface in each case. In writeback, core 0 and core 5 share group 0, and
their four tile codes fold onto two or three tiles. At 3 core 0's FMA
(code 3, tile 0) sat at the head of tile 0 ahead of core 5's quotient,
and core 0 showed its three sources in cycles 914 to 916, so the quotient
first named core 5 in cycle 916 and was shown in 917. At 2 the two cores'
divides met on one tile and one was NACKed. The tile codes now fold by
TILES_PER_GROUP, and below four core 0 meets in rounds of its own (commit
e92e59f). In divmix the victim on port 6 came last in the target's round
robin while the divide from port 7 waited for div_ready, and it replayed
its own divide into the target ahead of everything else, so its port ran
dry and none of its heads there waited. Below four the victim moves to
port 7, the divides into the target come from port 6, and the victim's
divides go only to the other tiles (commit 1f44bb4). The bounds of the
Smelt-FPU Interface, section 16, agree with the writeback arbiter, which
has TILES_PER_GROUP sources and one more on core 0, and were not changed.

The runs before and after are given in the following table, from ``make
bench-sizes`` in the simulator.

=====  =========================  =========================================
Size   Before (ca220de)           After (1f44bb4)
=====  =========================  =========================================
2      11 of 12, writeback        12 of 12, 16 corners not reached, stall
       fails, 18 corners not      of tiles 4 and 12 in 14 cycles each
       reached
3      10 of 12, writeback and    12 of 12, stall of tiles 6 and 14 in 130
       divmix fail                cycles each
4      12 of 12                   12 of 12, every log byte for byte the same
=====  =========================  =========================================

The logs at 4 were compared with and without the define. Each fix was seen
to fail once on an uncommitted copy of the bench at 3. Core 0 meeting with
core 5 gave the first writeback error above again, a window checked one
cycle late gave ``core 5: 2 heads met in cycle 913 but were shown in cycles
...10 after it``, and the old divmix ports gave the divmix error above (and
``NOT REACHED`` at 2). Sign-off's bench at 4 passed on 1f44bb4 (``--only
lock,design,bench``): design 14 of 14, bench 15 of 15 in 226 s with
bench_fma_per_cycle=16, and lock not applicable in the clone. Another copy,
which also printed the divmix count at 4, gave 3 cycles on each tile, so
the stall at the planned size is reached by a small margin. That traffic
was left as it is.
