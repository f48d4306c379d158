==========================
Smelt-FPU Release Notes
==========================

1 Release 1.4
=============

1.1 Release
-----------

Release 1.4 of Smelt-FPU is the commit of the project's repository whose
message names it. Its sign-off inputs are those of commit 2497cb5, on which
the top's whole sign-off run was made with ``--record``, after the tile's
on d1e023a, whose tile inputs are the same (run record r21). The commits
after 2497cb5 add the records, the run record, pictures and documents. The
RTL is that of Release 1.3 with the arbiter of section 1.2, and the
testbench gains the arbitration cases of r21. The routed ECO of the top
keeps 8 ps of hold.

1.2 Changes since Release 1.3
-----------------------------

The changes are given in the following table with the reason for each.

==========================================  ==========================================================  ======
Change                                      Reason                                                      Record
==========================================  ==========================================================  ======
A flagged port refused at the pointer       a core whose replays met only the cycles in which its tile  r21
keeps the tile, or the divider for an       or divider could not take the op was refused at every
owner (``tile_arbiter.v``, Interface 6.2)   presentation (973, 165 and 2,991 times in the bench)
The pointer's hold and the keeps lapse      two cores that replay only their oldest request held each   r21
after 25 to 32 idle cycles                  other's tiles or pointers for ever
Interface: two statements corrected and     a reader could not tell the outcome in seven places; the    none
five gaps closed (sections 6.1, 6.3, 7,     design was already right
8.1, 13.2)
``arbiter_fairness`` gains six timed        each fails with the RTL of Release 1.3 or of the first      r21
replay cases, and the arbitration model     fix, and passes at 2, 3 and 4 tiles a group
follows the keeps
The top's routed ECO keeps 8 ps of hold     sign-off read the request inputs' hold at FF at +3.96 ps    r21
                                            on the first layout, under the 5 ps target
==========================================  ==========================================================  ======

The tile is unchanged. Its sign-off run on d1e023a recorded the same
figures as Release 1.3.

1.3 Runs
--------

The runs of this release are given in the following table.

=========================== ================================================================
Run                         Result
=========================== ================================================================
fpu_tile, whole run         SIGNOFF PASS, 27 checks, figures equal to those of Release 1.3
                            (r21, commit d1e023a)
smelt_fpu, whole run        SIGNOFF PASS, 29 checks, setup +34.1 ps, hold +5.69 ps (SS
                            +20.8 ps), 111.5 mW (36.21 mW in the top's own cells), static
                            drop 1.05%, 33.6 GFLOP/s (r21, commit 2497cb5)
smelt_fpu, first run        SIGNOFF PASS, 29 checks, on d1e023a, with hold at FF of +3.96 ps
                            on the request inputs, under the 5 ps target. The routed ECO
                            then kept 8 ps of hold (r21)
project checks              flat timing (+25.4 ps, +6.5 ps), scan shift, four-state, layout
                            targets (placed instances pending), power split (r21);
                            floorplan, scan and report gate and equivalence in ``make
                            ci``. ``make check-views`` was not run
``make ci``, clean clone    passed on commit 2497cb5 in 3,725 s
=========================== ================================================================

The figures of both whole runs are in ``runs/signoff.csv``, and the README
gives each target against its result and against Release 1.3.

1.4 Open Items
--------------

The rows of ``signoff/pending`` are those of Release 1.3 (section 2.5),
with the top's figures of this release: 29,081 cells added by the
top's flow against 19,744, 11,549 tracks of global-route overflow against
5,800, and 248,907 placed instances against about 325,000.

The following weaknesses were found by runs, probes, reviews or reasoning
and are not mended in this release.

- A core that replays a refused request later than 23 cycles after its
  NACK can lose the pointer and its keeps to a lapse, and then has no
  bound on its refusals. Keeps that never lapse let two cores that replay
  only their oldest request hold each other's tiles for ever (K1), so the
  bound is given for cores that replay in time.
- A core waits on the cores ahead of it at the pointer. Each of them keeps
  the pointer, and what it was given, while it replays in time, so the
  refusals of a core behind them are bounded in time, not in its own
  presentations.
- While a tile is kept, it takes no op but those of port p and the divider
  owner's one divide, and the other cores' requests to it are refused.
  How much throughput this costs under contention was not measured; the
  workload does not reach a keep.
- A request can be NACKed many times in a row while its core's newer
  requests to the same tile are granted (r09).
- The arbitration case against issue_ready is built for 4 tiles a group and
  is not reached at 2 and 3 (r21).
- The pipeline model ran in 282 s of its 300 s limit, and its keeps lapse
  after two idle cycles, not 25 to 32 (r21).
- The top's placement, and with it the global route and the timing at
  global route, moves with small changes to the arbiter: nine variants that
  reached global route gave 9,503 to 22,381 tracks and -10 to -100 ps (r21).
- The integration notes' figures and the hand-off views' checks are those of
  the Release 1.3 build and were not measured on this layout.
- The comments on the tile keep in ``tile_arbiter.v``, the testbench and
  the pipeline model say that it starts when issue_ready alone refused the
  port; it also starts while the tile is fenced (Interface, section 6.2).
- Interface section 6.2 says that a kept tile can take its port's op from
  72 cycles after the refusal that started the keep; this holds only
  outside the cycles in which a fence blocks grants (section 9).
- The weaknesses of Release 1.3 (section 2.5) that concern the layout, the
  timing models, the divider's round-up, the stall corners at 2 tiles a
  group, the twin-tag case and the proofs stand as listed there.

2 Release 1.3
=============

2.1 Release
-----------

Release 1.3 of Smelt-FPU is the commit of the project's repository whose
message names it. Its sign-off inputs are those of commit f26e62c, on which
the tile's and then the top's whole sign-off runs were made with
``--record`` (run record r20). The commits after f26e62c add the records,
the run record, pictures and documents. The RTL is the frozen RTL of commit
21124ba with the one change of section 2.2, and the testbench and its cases
are those of Release 1.0.

2.2 Changes since Release 1.2
-----------------------------

The changes are given in the following table with the reason for each.

==========================================  ==========================================================  ======
Change                                      Reason                                                      Record
==========================================  ==========================================================  ======
An idle port loads a zero payload into its  the crossbar took 24.8 of the top's 50.55 mW, most of it     r20
request register (``port_slice.v``)         on payload buses that followed idle ports' noise in 56%
                                            of the workload's port cycles
``make power-split``: the top's power and   the release's targets are counted by unit and kind, from    r20
cells by unit and kind, from the sign-off   the sign-off run's own power table
power run
Global placement keeps its own repair out   it put about 21,000 of the top's 25,400 setup buffers into  r20
of the netlist                              the bands and channels
Estimated signal wire 0.018 kohm and 0.165  two thirds of the top's long routed nets lie on M6 and M7,  r20
fF a um (the M6-M7 mix)                     which the platform's M2-M3 value priced 1.8 times too
                                            resistive
Routed repair and routed ECO keep 25 ps of  at 0 ps the routed repair spent the slack of 33 ps          r20
setup slack                                 on the router's own slew and length rules
The scan enable tree is built alone at      case analysis keeps it out of every later repair, and at    r20
placement, on the platform's wire           the long nets' value 60 of its pins ended over the slew
                                            limit at sign-off
==========================================  ==========================================================  ======

2.3 Hand-off Views
------------------

``make handoff`` writes the views of Release 1.2 (section 3.3) from the new
top layout: ``smelt_fpu.gds``, ``smelt_fpu.lef``, ``smelt_fpu.v``, the top's
timing models and parasitics at SS and FF and its two SDC files. The LEF's
pins, straps and cut rule are unchanged, and ``make check-views`` with the
parent route test holds them as before. The tile's views, layout and
netlist are byte-identical to those of Release 1.2. The MANIFEST names the
commit and the sign-off run of each level whose recorded inputs match the
files.
``make check-views`` passed on the release build: both LEFs against their
GDS, every timing model within 2.0 ps of flat timing, the netlists against
the signed-off DEF and every SPEF, and the parent route test with 5,091
pins and 0 violations (r20).

2.4 Runs
--------

The runs of this release are given in the following table.

=========================== ================================================================
Run                         Result
=========================== ================================================================
fpu_tile, whole run         SIGNOFF PASS, 27 checks, setup +25.9 ps, hold +6.56 ps,
                            4.70 mW, static drop 0.17% (r20, commit f26e62c)
smelt_fpu, whole run        SIGNOFF PASS, 29 checks, levels and goals included, setup
                            +26.5 ps, hold +7.36 ps, 112.0 mW (36.76 mW in the top's own
                            cells), static drop 1.05%, 33.6 GFLOP/s (r20, commit f26e62c)
project checks              pass: floorplan, scan, four-state, report gate (three pending
                            rows open), scan shift, flat timing (+23.8 ps, +6.5 ps),
                            equivalence of both final netlists, power split (r20)
``make signoff``, clean     exit 0 in 6,153 s on the release commit 5c67b3c: fpu_tile SIGNOFF
                            PASS (28 checks), smelt_fpu SIGNOFF PASS (30 checks), each with
                            its record check, and every project check passing. Its top DEF
                            and GDS were byte-identical to those of the recorded runs
checkout
``make ci``, clean clone    passed on commit f26e62c in 2,914 s and on the release commit
                            5c67b3c in 3,247 s
=========================== ================================================================

The figures of both whole runs are in ``runs/signoff.csv``, and the README
gives each target against its result and against Release 1.2.

2.5 Open Items
--------------

The rows of ``signoff/pending`` are given in the following table.

======================================== =====================================================
Row                                      Figure and reason
======================================== =====================================================
release-smelt_fpu-added_instances        the top's flow adds 30,309 cells over synthesis
                                         against the target of 19,744, half of Release 1.2's
                                         39,489. Port buffers and hold cells (5,943 of
                                         them on the request inputs) take 11,679 of them.
                                         Hold-cell choice, the price and order of repair
                                         and the crossbar's placement were tried (r20).
flow-smelt_fpu-overflow                  the top's global route ends 15,044 tracks over the
                                         adjusted capacity against the target of 5,800, and
                                         detailed routing clears them in its first call. The
                                         best figure of the release's flow was 12,239. The
                                         crossbar's and the writeback's placement and
                                         placement without timing weights were tried (r20).
targets-smelt_fpu-placed_instances       248,481 placed instances against about 325,000. The
                                         tiles came out smaller than estimated, TILES_PER_GROUP
                                         is at its maximum, and nothing is added.
flow-fpu_tile-overflow                   the tile's global route ends 6 tracks over the
                                         adjusted capacity on M4, and detailed routing clears
                                         them (r17).
======================================== =====================================================

The mutant survivors are those of section 5.4.2. The following weaknesses
were found by runs, probes or reasoning and are not mended in this release.

- The top's placement, and with it the global route, moves with small
  changes to the flow: the scan enable tree alone moved the overflow from
  12,239 to 15,044 tracks (r20), as the tile's LEF moved it in r19.
- The routed repair counts pins at or over its own slew and length rules,
  which are stricter than the library's. 215 such pins were left after the
  top's routed repair and 34 after its ECO (with the ECO's 20% margins),
  none over a library limit in the sign-off run.
- Case analysis holds scan_en in the flow, so no step after placement
  times its tree. It is built with margin at placement, and only sign-off's
  electrical check and a timing of the final layout with scan_en released
  show its slews.
- The request inputs keep +19.8 ps of setup at SS inside the macro, down
  from +90.1 ps, because req_valid now gates the 109 payload bits of its
  port, and +15.5 ps of hold at FF against the reference register
  (Integration Notes, section 5).
- The power recovery was judged on the testbench's workload, whose ports
  hold a request in 44% of their cycles. Busier ports would bring less.
- The parent route test reaches each pin by a straight wire on its own
  layer. Jogs, approaches from another layer and an integrator's own tools
  were not tried (r19).
- The threshold ECO orders its swaps by trial on the routed database and
  was not compared with another order or with resizing.
- A request can be NACKed many times in a row while its core's newer
  requests to the same tile are granted (r09).
- The divider's tininess round-up is never taken (r16).
- The timing models hold the 5% derates in their setup and hold
  constraints but not in their delays, and the kit has one set of RC
  rules, so the SS and FF parasitics are the same extraction.
- At 2 tiles a group, sixteen stall corners of queue_stall are not reached,
  and no layout or sign-off ran at 2 or 3 tiles a group (r09).
- The twin-tag case with two tiles sends the same op to both (r08).
- The tile-level step of the tile 8 proof and the harness of the top 13
  proof rest on reading the RTL (r08).


3 Release 1.2
=============

3.1 Release
-----------

Release 1.2 of Smelt-FPU is the commit of the project's repository whose
message names it. Its sign-off inputs are those of commit 157712b, on which
the tile's and then the top's whole sign-off runs were made with
``--record`` (run record r19). The commits after 157712b add the tool
table, the run records, the recorded figures, pictures and documents. The
RTL is the frozen RTL of commit 21124ba, and the testbench and its cases
are those of Release 1.0.

3.2 Changes since Release 1.1
-----------------------------

The changes are given in the following table with the reason for each.

==========================================  ==========================================================  ======
Change                                      Reason                                                      Record
==========================================  ==========================================================  ======
LEF margins from the spacing that the kit   the kit takes an obstruction as metal of its drawn width,   r19
asks between wide metal and a wire (0.072   and the 1.1 margins of one minimum spacing left 4,996 M4
um on M4 to M7, 1.0 um beside M9 straps),   spacing and 1,590 M5 short violations at the tiles' pins
block metal inside a cut kept obstructed
The tile's M5 straps cut to their own       they are reached from M6 through vias, and a margin opened  r19
shape                                       a slot too narrow for any wire
The top's flow and sign-off read the        a view that the block's own flow cannot use is no hand-off  r19
handed-off tile LEF                         view
The top's detailed route is called again    the first call stopped at 86 violations where nets           r19
while violations remain (up to three)       outnumber tracks in the bands, and the second reached 0
``make check-parent-route``                 the top's pin access was shown by a geometry check only     r19
``make integration-timing``                 the integration notes' clock and port figures were           r19
                                            measured by hand on an older layout
One routed-net test, one extraction in the  findings of the code review of Release 1.1                  r19
top's ECO, ECO settings in one place, each
twin looked up once, swaps filed by the
unit of their worst endpoint
==========================================  ==========================================================  ======

3.3 Hand-off Views
------------------

``make handoff`` writes the views of Release 1.1 (section 4.3) with new
LEFs. ``smelt_fpu.lef`` leaves each signal pin open to the outline on its
layer with 0.072 um on either side, and each M9 strap open for 1.0 um all
round, out to the edge. ``fpu_tile.lef`` is cut in the same way, with its
M5 straps bared to their own shape, and it is the LEF that the top's flow
and sign-off read. The MANIFEST names each LEF as cut for pin access.
``make check-views`` holds both LEFs to the new margins, and ``make
check-parent-route`` routes a net to each of the top's 5,091 signal pins
and carries out its 62 straps with no violation (Integration Notes,
sections 2.2 and 11). The other views are rebuilt from the new top layout.
The tile's layout, netlist and timing models are byte-identical to those
of Release 1.1.

3.4 Runs
--------

The runs of this release are given in the following table.

=========================== ================================================================
Run                         Result
=========================== ================================================================
fpu_tile, whole run         SIGNOFF PASS, 27 checks, setup +25.9 ps, hold +6.56 ps,
                            4.70 mW, static drop 0.17% (r19)
smelt_fpu, whole run        SIGNOFF PASS, 29 checks, levels and goals included, setup
                            +33.2 ps, hold +6.81 ps, 125.8 mW, static drop 1.05%,
                            33.6 GFLOP/s (r19)
project checks              pass: floorplan, scan, four-state, report gate (three pending rows
                            open), scan shift, flat timing (+25.2 ps, +6.5 ps), hand-off views
                            and their checks with the parent route test, manifest (r19)
``make signoff``, clean     exit 0 in 5,584 s on the release commit 157f3ef: fpu_tile SIGNOFF
checkout                    PASS (28 checks), smelt_fpu SIGNOFF PASS (30 checks), each with its
                            record check, and every project check passing, the parent route
                            test included. Its routed DEF and GDS of the top were byte-identical
                            to those of the recorded runs
``make ci``, clean clone    passed on commit 157712b in 2,131 s and on the release commit
                            157f3ef in 2,347 s
=========================== ================================================================

The figures of both whole runs are in ``runs/signoff.csv``, and the README
gives each target against its result. The top's workload power rose by
1.0% against Release 1.1.

3.5 Open Items
--------------

The rows of ``signoff/pending`` are given in the following table.

======================================== =====================================================
Row                                      Figure and reason
======================================== =====================================================
targets-smelt_fpu-placed_instances       253,657 placed instances against about 325,000. The
                                         tiles came out smaller than estimated, TILES_PER_GROUP
                                         is at its maximum, and nothing is added.
flow-smelt_fpu-overflow                  the top's global route ends 11,605 tracks over the
                                         adjusted capacity, over the 10,897 of Release 1.0
                                         and the 7,330 of Release 1.1, and detailed routing
                                         clears them in two calls. The count follows the
                                         top's placement, which the tile's LEF moves (r13,
                                         r19).
flow-fpu_tile-overflow                   the tile's global route ends 6 tracks over the
                                         adjusted capacity on M4, and detailed routing clears
                                         them (r17).
======================================== =====================================================

The overflow is held to 10,897 tracks for this release and misses it.
Two cut rules were tried with the top's route (r19, section 5), and the
top's placement was not changed for it. The overflow is limited by the
bands' horizontal capacity at the middle of each group (r13), and the
placement draw that the tile's LEF sets moved it between 7,330 and 13,832
tracks after repair.

The mutant survivors are those of section 5.4.2. The following weaknesses
were found by runs, probes or reasoning and are not mended in this release.

- The top's placement, and with it the global route and the first
  detailed-route call, moves with any change to the tile's LEF or timing
  views. Global placement reads the tile's obstructions, which a placement
  blockage over the tile does not hide, and why was not found (r19).
- The top's detailed route needs a second call to close (r19).
- The parent route test reaches each pin by a straight wire on its own
  layer. Jogs, approaches from another layer and an integrator's own tools
  were not tried (r19).
- The tile's M5 straps are bared to their own shape and are reached from
  M6. A parent that landed on them from the side on M5 would need a margin.
- The minimum input delay of 50 ps on the tile's issue inputs holds for the
  present top (r17).
- The threshold ECO orders its swaps by trial on the routed database and
  was not compared with another order or with resizing.
- A request can be NACKed many times in a row while its core's newer
  requests to the same tile are granted (r09).
- The divider's tininess round-up is never taken (r16).
- The timing models hold the 5% derates in their setup and hold
  constraints but not in their delays, and the kit has one set of RC
  rules, so the SS and FF parasitics are the same extraction.
- The integration notes' figures other than the clock and port timing and
  the LEF come from the layout of 15421fb (r07).
- At 2 tiles a group, sixteen stall corners of queue_stall are not reached,
  and no layout or sign-off ran at 2 or 3 tiles a group (r09).
- The twin-tag case with two tiles sends the same op to both (r08).
- The tile-level step of the tile 8 proof and the harness of the top 13
  proof rest on reading the RTL (r08).


4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 of Smelt-FPU is the commit of the project's repository whose
message names it. Its sign-off inputs are those of commit 908f483, on which
the tile's and then the top's whole sign-off runs were made with
``--record`` (run record r17). The commits after 908f483 add the run
records, the recorded figures, pictures and documents. The RTL is the frozen
RTL of commit 21124ba, and the testbench and its cases are those of Release
1.0.

4.2 Changes since Release 1.0
-----------------------------

The changes are given in the following table with the reason for each.

==========================================  ==========================================================  ======
Change                                      Reason                                                      Record
==========================================  ==========================================================  ======
Issue budget 760 ps top, 192 ps tile        the tile's issue inputs held its setup at +1.75 ps, while   r15
(was 780 and 172 ps)                        the top reached those pins with 73.9 ps to spare
SL twin for the tile's input, head and      the tile's slowest launch registers; the top's arbiter      r15
divider registers, and for the top's        pointers ended the top's worst paths on RVT flops
arbiter pointers
Minimum input delay of 50 ps on the         the tile put about 320 hold buffers on these pins against   r17
tile's issue inputs                         0 ps, where the top's shortest paths leave 99.3 ps at FF
Writeback loop 172 / 508 / 272 ps           the tile's pop path and head outputs were short of 19 ps,   r17
(was 152 / 548 / 252 ps)                    with 57 ps to spare in the top's part of the loop
Repair margins 30 ps after the tree and     sign-off asks for 19 ps of setup margin                     r17
25 ps in the tile's routed repair
Threshold ECO by timing (tile stage         the named swap of r15 broke with every change of            r17
9_3_eco, and after the top's routed         synthesis; the new stage names no instance
repair), replacing the named swap
One congestion report for each global       the second call's overflow was hidden behind the first      r17
route call                                  call's report
Hand-off LEF with pin access and open M9    the 1.0 LEF obstructed every layer over the whole           r18
supply pins                                 outline, pins and straps included
GDS header dates written as zero            a rebuilt tree's manifest found no sign-off run             r18
One SDC writer for the views and the        the hand-off writer was a second copy of the views' one     r18
hand-off
``make early-tile`` and ``early-top``       the early run emptied the whole run's report folder         r17
with their own output folder
==========================================  ==========================================================  ======

4.3 Hand-off Views
------------------

``make handoff`` writes the views of Release 1.0 (section 5.2), with the
following differences. ``smelt_fpu.lef`` and ``fpu_tile.lef`` leave every
signal pin open to the outline on its layer and give the supply straps
(M9 at the top, M5 at the tile) as POWER and GROUND pins that no
obstruction covers. The top's own flow still reads the tile's uncut
abstract (r18). Both GDS files carry zero dates. The MANIFEST states the
GDS dates and each LEF's pin access, and names the sign-off run of each
level whose recorded inputs match the files. ``make check-views`` checks
the pin access as well (Integration Notes, section 11).

4.4 Runs
--------

The runs of this release are given in the following table.

=========================== ================================================================
Run                         Result
=========================== ================================================================
fpu_tile, whole run         SIGNOFF PASS, 27 checks, setup +25.9 ps, hold +6.56 ps,
                            4.70 mW (r17)
smelt_fpu, whole run        SIGNOFF PASS, 29 checks, levels and goals included, setup
                            +38.2 ps, hold +6.59 ps, 124.6 mW, 33.6 GFLOP/s (r17)
project checks              pass: floorplan, scan, four-state, report gate (three pending rows
                            open), scan shift, flat timing (+25.4 ps, +6.5 ps), hand-off views
                            and their checks, manifest (r17, r18)
``make signoff``, clean     exit 0 in 4,809 s on the release commit 7e9a84c: fpu_tile SIGNOFF
checkout                    PASS (28 checks), smelt_fpu SIGNOFF PASS (30 checks), each with its
                            record check, and every project check passing. On 908f483,
                            whose ``runs/signoff.csv`` still held the earlier figures, the
                            same figures came out and the record checks failed (exit 2,
                            4,999 s)
``make ci``, clean clone    passed on commit 908f483 in 1,585 s
=========================== ================================================================

The figures of both whole runs are in ``runs/signoff.csv``, and the README
gives each target against its result.

4.5 Open Items
--------------

The rows of ``signoff/pending`` are given in the following table.

======================================== =====================================================
Row                                      Figure and reason
======================================== =====================================================
targets-smelt_fpu-placed_instances       253,319 placed instances against about 325,000. The
                                         tiles came out smaller than estimated, TILES_PER_GROUP
                                         is at its maximum, and nothing is added.
flow-smelt_fpu-overflow                  the top's global route ends 7,330 tracks over the
                                         adjusted capacity (10,897 at 1.0), and detailed
                                         routing clears them (r13, r17).
flow-fpu_tile-overflow                   the tile's global route ends 6 tracks over the
                                         adjusted capacity on M4, and detailed routing clears
                                         them. A tile without overflow moved the top to
                                         17,075 tracks and a detailed route that did not
                                         close (r17).
======================================== =====================================================

The mutant survivors are those of section 5.4.2. The following weaknesses
were found by runs, probes or reasoning and are not mended in this release.

- The top's placement and global route move with the tile's timing views.
  Two tiles that differed only in their global-route reserves gave the top
  7,330 and 17,075 tracks of overflow, and the second did not route (r17).
- The minimum input delay of 50 ps on the tile's issue inputs holds for the
  present top. Flat timing shows 62.1 ps of hold at FF on the issue
  crossing.
- The threshold ECO orders its swaps by trial on the routed database and
  was not compared with another order or with resizing.
- The top's flow reads the tile's LEF without pin access (r18).
- The integration notes' clock and port timing figures come from the runs
  that they name (r07, r14) and were not measured again on this release.
- A request can be NACKed many times in a row while its core's newer
  requests to the same tile are granted (r09).
- The divider's tininess round-up is never taken (r16).
- The timing models hold the 5% derates in their setup and hold
  constraints but not in their delays, and the kit has one set of RC
  rules, so the SS and FF parasitics are the same extraction.
- The project's SDC picks its port reference register afresh in each
  session (r11). The hand-off SDC names one register.
- At 2 tiles a group, sixteen stall corners of queue_stall are not reached,
  and no layout or sign-off ran at 2 or 3 tiles a group (r09).
- The twin-tag case with two tiles sends the same op to both (r08).
- The tile-level step of the tile 8 proof and the harness of the top 13
  proof rest on reading the RTL (r08).

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 of Smelt-FPU is the commit of the project's repository whose
message names it. It holds the frozen RTL of commit 21124ba at TILES_PER_GROUP of 4, the tile
layout that the tile's whole sign-off run passed, and the top layout of the
committed flow, which the top's whole sign-off run passed. Both runs were
made at commit 6fd6cea, whose recorded sign-off inputs the release commit
holds unchanged, and are described in section 5.3 and run record r14. The layout is the one
first built at commit 15421fb, which the committed flow rebuilds exactly at
four threads.

5.2 Hand-off Views
------------------

``make handoff`` writes the views of the following table into
``build/handoff`` from the committed files. A view that can't be built
fails the target. The views are described for the integrator in the
Smelt-FPU Integration Notes, section 11.

============================ ============================================================
File                         Content
============================ ============================================================
smelt_fpu.gds                full layout, the sixteen tiles merged
smelt_fpu.lef                abstract with pins, obstructions and the M9 supply pins
smelt_fpu.v, fpu_tile.v      netlists of both levels, scan inserted
smelt_fpu_ss.lib, _ff.lib    timing models of the top at SS and FF
smelt_fpu_ss.spef, _ff.spef  parasitics of the top at the models' corners
fpu_tile_ss.lib, _tt, _ff    timing models of the tile, with its parasitics at each corner
smelt_fpu.func.sdc, .shift   constraints of the two modes
MANIFEST                     size and sha256 of each file, the commit, and the sign-off
                             run of each level whose recorded inputs match it
============================ ============================================================

``make check-views`` holds the views against the GDS, flat timing and the
signed-off netlists (run record r10).

5.3 Sign-off
------------

The runs that signed this commit off are given in the following table.

=========================== ================================================================
Run                         Result
=========================== ================================================================
fpu_tile, whole run         SIGNOFF PASS, 27 checks (r14)
smelt_fpu, whole run        SIGNOFF PASS, 29 checks, levels and goals included (r14)
project checks              pass: floorplan, scan, four-state, report gate, scan shift,
                            flat timing, hand-off views and their checks (r14)
CI on a clean clone         ``make ci`` passed on commit bf4d640 in 2,784 s
=========================== ================================================================

The figures of both runs are in ``runs/signoff.csv`` (written with
``--record``), and the README gives each target against its result.

5.4 Open Items
--------------

5.4.1 Pending
~~~~~~~~~~~~~

The rows of ``signoff/pending`` are given in the following table.

======================================== =====================================================
Row                                      Figure and reason
======================================== =====================================================
targets-smelt_fpu-placed_instances       264,190 placed instances against about 325,000. The
                                         tiles came out smaller than estimated, TILES_PER_GROUP
                                         is at its maximum, and nothing is added (section 5.4.3).
flow-smelt_fpu-overflow                  the top's global route ends 10,897 tracks over the
                                         adjusted capacity in 5,184 gcells, and detailed
                                         routing clears them. Nine attempts, the best at 3,732
                                         tracks, are recorded in r13.
======================================== =====================================================

5.4.2 Mutant Survivors
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check lists three survivors, since it does not read the
project's proofs (run record r08). The following table gives each.

========================== ===================================================================
Mutant                     State
========================== ===================================================================
top 5, divsqrt_round.v:60  proved on the divider by induction with the open model checker
                           (equivalence gave no answer). The divider and its mutant agree in
                           ready, done and result, and in flags while done is high after a
                           reset (r16, commit a843b02). That the tile's reset clears the
                           divider, that its inputs change only after rising edges and that
                           the tile shows its flags only with out_valid rest on reading the
                           RTL.
top 13, fma_adder.v:48     proved equivalent on a harness that joins the FMA's multiplier and
                           aligner to its adder. That the S1 registers load only from that
                           logic rests on reading the RTL.
tile 8, divider gate on    proved on the divider by induction with the open model checker
the falling edge           (equivalence gave no answer). That the tile reads the quotient only
                           while done is high rests on reading the RTL.
========================== ===================================================================

5.4.3 Size
~~~~~~~~~~

The design has 264,190 placed instances against the specification's
estimate of about 325,000 (Smelt-FPU Specification, section 9.3). Each tile
has about 11,500 against 18,000 and TILES_PER_GROUP is at its maximum.
Nothing is added to reach the count.

5.4.4 Weaknesses
~~~~~~~~~~~~~~~~

The following weaknesses were found by runs, probes or reasoning and are
not mended in this release.

- A request can be NACKed many times in a row while its core's newer
  requests to the same tile are granted. In the workload at 2 tiles a
  group one request was refused 753 times (r09). The arbitration bounds
  the NACKs of a core, not of one request. The interface now states the
  replay order that bounds every request, and the bench's cores do not
  keep to it.
- The divider's tininess round-up is never taken. No quotient rounds up to
  the smallest normal, which the proof of top mutant 5 shows (r16), so any
  mutant confined to that logic survives the bench.
- The top's static drop uses 1.11% of its 1.2% share, so the grid has no
  straps to spare.
- The hold slack of the request inputs at FF is 9.4 ps against the
  reference register (Integration Notes, section 5).
- The LEF obstructs M1 to M9 over the whole outline, pins and M9 supply
  straps included (r10).
- The timing models hold the 5% derates in their setup and hold
  constraints but not in their delays (Integration Notes, section 11).
- The kit has one set of RC rules, so the SS and FF parasitics are the same
  extraction.
- The project's SDC picks its port reference register afresh in each
  session, and the choice moved port slacks by up to 7 ps between sessions
  (r11). The hand-off SDC names one register.
- The timer adds 8.1 ps to one full adder of the FMA's exponent path in
  five of the sixteen tiles in flat timing, where the inputs' windows
  overlap. Why in those five was not traced (r11).
- The next 20 ps of the tile's FMA path would come from threshold swaps of
  110 cells a tile (r11). They were not applied, because they change the
  tile's views and with them the whole top layout.
- At 2 tiles a group, sixteen stall corners of queue_stall are not reached
  and are reported as such. At 4, divmix reaches its stall for three
  cycles a tile only (r09).
- The twin-tag case with two tiles sends the same op to both, so the bench
  cannot tell which result came from which tile (r08).
- No layout or sign-off ran at 2 or 3 tiles a group (r09).
- The tile-level step of the tile 8 proof and the harness of the top 13
  proof rest on reading the RTL (r08).
- The GDS files carry the time they were written, so a rebuild changes
  their checksums, and a hand-off manifest of a rebuilt tree finds no
  sign-off run for them.
- ``make signoff`` as a whole was not run from a clean checkout of this
  release. CI's clean clone rebuilt both levels' DEF and netlists byte for
  byte (r14).
- The top's global route still needs detailed routing to clear its
  overflow (section 5.4.1 and r13).
