==============================
Smelt-FPU Release 1.0 Notes
==============================

1 Release
=========

Release 1.0 of Smelt-FPU is the commit of the project's repository whose
message names it. It holds the frozen RTL of commit 21124ba at TILES_PER_GROUP of 4, the tile
layout that the tile's whole sign-off run passed, and the top layout of the
committed flow, which the top's whole sign-off run passed. Both runs were
made at commit 6fd6cea, whose recorded sign-off inputs the release commit
holds unchanged, and are described in section 3 and run record r14. The layout is the one
first built at commit 15421fb, which the committed flow rebuilds exactly at
four threads.

2 Hand-off Views
================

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

3 Sign-off
==========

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

4 Open Items
============

4.1 Pending
-----------

The rows of ``signoff/pending`` are given in the following table.

======================================== =====================================================
Row                                      Figure and reason
======================================== =====================================================
targets-smelt_fpu-placed_instances       264,190 placed instances against about 325,000. The
                                         tiles came out smaller than estimated, TILES_PER_GROUP
                                         is at its maximum, and nothing is added (section 4.3).
flow-smelt_fpu-overflow                  the top's global route ends 10,897 tracks over the
                                         adjusted capacity in 5,184 gcells, and detailed
                                         routing clears them. Nine attempts, the best at 3,732
                                         tracks, are recorded in r13.
======================================== =====================================================

4.2 Mutant Survivors
--------------------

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

4.3 Size
--------

The design has 264,190 placed instances against the specification's
estimate of about 325,000 (Smelt-FPU Specification, section 9.3). Each tile
has about 11,500 against 18,000 and TILES_PER_GROUP is at its maximum.
Nothing is added to reach the count.

4.4 Weaknesses
--------------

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
  overflow (section 4.1 and r13).
