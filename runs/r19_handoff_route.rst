r19 Hand-off Abstracts Read by a Router
======================================

The hand-off LEFs of Release 1.1 cut each block's obstructions back around
its pins by one minimum spacing, and the top's flow could not route against
the tile's cut LEF (r18, section 4). It therefore read the tile's uncut
abstract. In this run the margins follow the spacing rule that applies to
the obstruction as drawn, the top's flow reads the handed-off tile LEF from
floorplan to final, and a parent-level route test reaches every pin of the
top's LEF. The runs were made on commits 95c58de to 157712b at four
threads. The sign-off runs are in section 7.

1 Cause
-------

The run of r18 with the cut tile LEF was made again on the present flow
with the Release 1.1 tile LEF, through one detailed-route call. It stopped
at 7,131 violations. The router's report, read by rule and layer, gives the
following counts.

=============================  =====  ==========================================
Rule and layer                 Count  Where
=============================  =====  ==========================================
M4 metal spacing, net to tile  4,996  0.240 x 0.024 um, the whole margin beside
                                      an M4 pin along its depth
M5 short, net to tile          1,590  0.024 x 0.084 um at the tile's west edge,
                                      a V4 landing on an M4 pin inside the M5
                                      obstruction
Others, net to net             545    mostly in the bands and channels
=============================  =====  ==========================================

This confirms the stated cause. The kit's technology LEF says
``USEMINSPACING OBS OFF``, so the router takes the obstruction beside a pin
as metal of its drawn width. That width is far over 0.025 um, and the M4
and M5 spacing tables ask 0.072 um between such metal and a wire, not the
0.024 um that the cut left. With the pin's own layer closed beside it, the
router also tried to reach the pins from M5 and landed vias in the M5
obstruction.

2 Cut Rule
----------

``flow/lef_pin_access.py`` now reads each routing layer's spacing table and
takes the margin from its widest row, at the parallel run length of the cut
(the pin's depth from the edge, or a strap's length). A layer without a
table keeps its SPACING statement. Block metal inside a cut, read from the
block's GDS, is put back into the obstruction as drawn, so a router sees
the true width of a neighbour wire and the abstract bares nothing but the
pin shapes. A supply strap with a free routing layer above it, up to M9,
is reached from there by vias inside the strap, and its cut is the strap
itself. The margins of the release build are given in the following table.

=========  =====================  =============  ===========================
Level      Signal pins            Supply straps  Block shapes kept in a cut
=========  =====================  =============  ===========================
fpu_tile   M3 0.018, M4 0.072 um  M5 0 um        0
smelt_fpu  M4 to M7 0.072 um      M9 1.000 um    876
=========  =====================  =============  ===========================

The first version cleared the tile's M5 straps by 0.072 um as well. Its
top route is attempt A of section 5. The tile's abstract is now written as
``fpu_tile_abstract.lef`` and cut into ``fpu_tile.lef``, which the top's
flow, the top's sign-off and the hand-off read. The top's
``smelt_fpu_abstract.lef`` is cut into ``smelt_fpu.lef`` in the same way.

3 LEF-GDS Check
---------------

``scripts/check_lef_gds.py`` keeps its checks of r18 and now also fails
where a part of an obstruction that is wide, by the layer's spacing table,
lies within the wide-metal spacing of a pin's path to the edge, or of a
supply strap on the highest layer. It ran on both Release 1.1 LEFs and on
the new ones. The results are given in the following table.

==================  ===========================================  ==========
LEF                 Access check                                 Result
==================  ===========================================  ==========
fpu_tile, 1.1       162 problems, first ``pin div_ready on M4``  FAIL
smelt_fpu, 1.1      5,153 problems, every pin and strap          FAIL
fpu_tile, new       171 signal pin shapes, 36 straps             PASS
smelt_fpu, new      5,091 signal pin shapes, 62 straps           PASS
==================  ===========================================  ==========

.. code-block:: text

   VIEW access         FAIL  5091 signal pin shapes, 62 supply shapes on M9 (GROUND VSS, POWER VDD)
   VIEW access           pin core_clk on M4 at (0.000 83.712 0.240 83.736): wide obstruction
                         within 0.072 um of the path to the west edge at (0.000 83.640 0.240 83.808)

4 Parent Route Test
-------------------

``make check-parent-route`` runs ``scripts/parent_route.tcl`` on the
hand-off LEF of the top. It places smelt_fpu in a parent outline 9.6 um
larger on every side (ten times 0.96 um, on the tracks of M4 to M9), finds
the signal pins from the LEF's terminals, and runs a net from a parent pin
on the facing edge to each. Each M9 strap is carried out on M9 to two M8
straps per side, with via arrays at 0.114 um cut pitch. The router then
routes M4 to M7 with the kit's rules, and the test passes only with every
net routed, no wiring fault and no violation. The results are given in the
following table.

==================  ======  ======  ======================================  ==========
LEF                 Pins    Routed  Violations                              Wall time
==================  ======  ======  ======================================  ==========
Release 1.1         5,091   5,091   10,430 (M5 5,056, M7 4,992, M4 68, M6   13 s
                                    66 spacing, M9 124 spacing, 124 shorts)
Release 1.2 build   5,091   5,091   0                                       2 s
==================  ======  ======  ======================================  ==========

On the 1.1 LEF every signal pin got a spacing violation on each side, and
the M9 obstruction along the top and bottom edges shorted every strap's
extension. The test also failed, as it should, on a missing LEF, a file that
is not a LEF, a LEF without signal pins, and the new LEF with one M5
obstruction moved to 0.024 um from a pin. The approaches are straight wires
on each pin's layer, and M1 to M3 and M8 carry no signal.

5 Top Route With the Cut Tile LEF
---------------------------------

The cut tile LEF changed the top's placement. Every stage up to scan gave
the same DEF, but global placement differed from its 20th iteration on,
with the timing-driven mode off as well, and a hard placement blockage over
each tile's outline did not change that. The following table gives the
first and last global route of the top with each tile LEF, same flow, same
tile layout and timing views.

==========================================  ===========  ===========  ====================
Tile LEF                                    First call   After        Detailed route,
                                            (tracks)     repair       first call
==========================================  ===========  ===========  ====================
uncut abstract (Release 1.1 top flow)       7,153        7,330        0 after the repair
Release 1.1 cut (0.024 um)                  8,148        13,812       7,131, stopped
A: 0.072 um, M5 straps cleared by 0.072 um  13,089       13,832       216, extraction
                                                                      found 114 faults
signal pins cut, M5 straps left covered     7,799        7,965        not run
B: 0.072 um, M5 straps cut to themselves    16,011       11,605       86, then 0
==========================================  ===========  ===========  ====================

A global route of B's placement with every M5 strap covered by an
obstruction gave the same 11,405 tracks at its first call as without, so
the tile's LEF moves the overflow through the placement, not through the
router's capacity over the tiles. The top's overflow is a draw of the
placement between about 7,000 and 16,000 tracks.

The 86 violations of B's first detailed-route call lay at five places, all
between top nets: at the mouths of channels 6 and 2 into the south band
(255.2 to 256.0, 17.8 um and 68.5 to 75.2, 13 to 17 um), and at 248, 18 um
and 88, 156 um. None was against a tile's obstruction or pin. The router
reported "more nets than tracks" there and ended the call because the count
no longer fell. The hot spots hold 55 to 57% cell area, two thirds of it
buffers and inverters, against 31 to 53% elsewhere in the band. The router
goes on from its own wires in a further call, and the second call reached 0.
``flow/top/route.tcl`` now calls it again while violations remain, up to
three calls (``route_calls``), and reads the count from its report.

The congestion picture of the release build is
``images/r19_congestion_157712b.png`` (``scripts/congestion_map.py``). Its
overflow lies where that of r17 lay, at the M7 strap columns of the bands
and in channels 2 and 6 where they enter the bands, more of it in the west
group's south band.

The final global-route overflow, 11,605 tracks, is over the 10,897 tracks
of Release 1.0. Two cut rules were tried (A and B), and no change to the
top's placement was made for it, because section 5 of r13 found the bands'
horizontal capacity at the groups' middles to be the limit, and the
placement draw moves the count by more than any cut rule did. It stays on
the pending list.

The flow's own figures of the final top are given in the following table.

==================================  ==================  ==================
Figure                              Release 1.1         This build
==================================  ==================  ==================
Standard cells                      68,806              69,144
Setup at SS, flow                   +15.8 ps            +25.3 ps
Hold at FF, flow                    +6.5 ps             +6.7 ps
Threshold swaps at the top          0                   94
Router violations at the end        0                   0
Global route, tracks over           7,330               11,605
Placed instances, all levels        253,319             253,657
==================================  ==================  ==================

6 Review Items of Release 1.1
-----------------------------

The routed-net test is one procedure, ``block_is_routed`` in
``flow/stage.tcl``, read by the threshold ECO, the tile's abstract and the
hand-off views. The top's ECO stage extracts its wires once after the
repair, since the swaps keep every wire. The threshold-ECO settings stand
once, in ``flow/threshold_eco.tcl``. Each chosen cell's twin is looked up
once, at its trial. The summary files a cell under the first level of its
name, or, for synthesis's flat names, under that of the endpoint of its
worst path, or under the port for an output. The tile's ECO gave the same
51 swaps, and its routed DEF and GDS are byte-identical to those of
Release 1.1. Its summary by unit now reads u_control 2, u_divsqrt 11,
u_fma 14 and u_queue 24, with no "(top)" row.

7 Sign-off
----------

Both whole sign-off runs were made on commit 157712b with ``--record``,
the tile's first and then the top's, at four threads. Each ended in
SIGNOFF PASS. The main figures are set against Release 1.1 in the
following table.

==============================  ==================  ==================
Figure                          Release 1.1         Release 1.2
==============================  ==================  ==================
fpu_tile checks                 27 passed           27 passed
fpu_tile setup at SS            +25.9 ps            +25.9 ps
fpu_tile hold at FF             +6.56 ps            +6.56 ps
fpu_tile power (TT workload)    4.70 mW             4.70 mW
fpu_tile static drop            0.17%               0.17%
smelt_fpu checks                29 passed           29 passed
smelt_fpu setup at SS           +38.2 ps            +33.2 ps
smelt_fpu hold at FF            +6.59 ps            +6.81 ps
smelt_fpu hold at SS            +21.0 ps            +20.5 ps
smelt_fpu port skew at SS       13.0 ps             14.2 ps
smelt_fpu power (TT workload)   124.6 mW            125.8 mW
smelt_fpu static drop (VDD)     1.05%               1.05%
smelt_fpu throughput            33.6 GFLOP/s        33.6 GFLOP/s
smelt_fpu mutants               28 of 30, 20 of 20  28 of 30, 20 of 20
Flat timing, setup at SS        +25.4 ps            +25.2 ps
Flat timing, hold at FF         +6.5 ps             +6.5 ps
==============================  ==================  ==================

The tile's layout is that of Release 1.1, so its figures repeat. The top's
power rose by 1.0%, within the 5% that would need a reason. Its worst setup
path runs from core 14's port register to tile 4's arbiter pointer.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1432 s
   PASS  routing      6 of 6 items passed, 1532 s
   PASS  drc          3 of 3 items passed, 2897 s
   figures: ... power_mw=125.82 period_ns=0.952 setup_slack_ns=0.033217 hold_slack_ns=0.006808 ... gflops=33.613
   SIGNOFF PASS smelt_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make ci`` on a clean clone of 157712b passed in 2,131 s, and its routed
DEF and GDS of both levels were byte-identical to those of the runs above.
On the release commit 157f3ef, ``make ci`` on a clean clone passed in
2,347 s, and ``make signoff`` from a clean checkout ended with exit status 0
in 5,584 s: fpu_tile SIGNOFF PASS with 28 checks and smelt_fpu SIGNOFF PASS
with 30, each with its record check, and every project check passing. Its
top DEF and GDS were byte-identical to those of the recorded runs.

8 Not Checked
-------------

- The parent route test reaches each pin by a straight wire on its own
  layer. Approaches by a jog or from another layer were not tried.
- The cluster's own tools were not run on the LEFs. Access is shown by the
  check of section 3 and by the router of this flow.
- The tile's M5 straps are reached from M6 by the top's grid. A parent that
  would land on them from the side of M5 would need a margin there.
- Why global placement reads the tile's obstructions was not found.
