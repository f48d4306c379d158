r17 Setup Margin of 2% and a Threshold ECO by Timing
=====================================================

The sign-off record lets a rebuilt layout's slack move by 2% of the period
(19 ps). Release 1.0 closed the tile at +1.75 ps and r15 at +7.21 ps, and the
top's flow of r15's tile at +15.8 ps, so a faithful rebuild could fail. This
run sets both levels and flat timing to at least +19 ps of setup at SS and
+5 ps of hold at FF. It started from the path classes of the run record
"Worst paths at the tile, the top and flat timing" (r11) and from the
tile's own worst paths after each change. Every flow figure below comes from
the flow's final reports of the named commit, and every sign-off figure from
the whole sign-off runs of commit 908f483.

1 Causes and Changes
--------------------

The tile's setup was held by its issue inputs, which carried a hold buffer
or two on each of 113 pins (about 320 in all), because its constraints gave
them a minimum input delay of 0 ps. In flat timing at FF the top's shortest
paths to these pins left 99.3 ps of hold (r11, section 5.1). The issue
inputs now have a minimum input delay of 50 ps in func and in shift, in the
tile's SDC and its sign-off port budget, so the tile keeps 98 hold buffers in
all. The tile's flow then closed at +9.2 ps, held by out_pop to the head
registers of the result queue (eight cells, every one already SLVT) and by
the head outputs out_valid and out_core (three cells from an SLVT register).

Both sit on the writeback loop. The top's routed timing through the tile's
views had 59.8 ps of setup on the paths into out_pop and 57.1 ps on the
paths out of out_valid, so 20 ps of the loop moves to the tile at each end
(out_pop 700 to 680 ps, out_valid and out_core 800 to 780 ps). The plan's
budget table, the tile's SDC and sign-off port budgets and the top's pin
budgets moved together. The tile's repair now aims for 30 ps after the tree
and for 25 ps in the routed repair, since sign-off asks for 19 ps.

The changes are given in the following table.

========  ================================================================
Commit    Change
========  ================================================================
d1200e9   Minimum input delay of 50 ps on the issue inputs, writeback loop
          budgets 680 and 780 ps, repair margins 30 and 25 ps, the
          threshold ECO stage, one congestion report for each global route
d7a4e0b   The routed repair's own options take the level's margin
903d7dc   Pending row for the tile's global-route overflow
908f483   Pending rows with the present build's figures
========  ================================================================

2 Threshold ECO
---------------

The swap of r15 found six cells of the exponent chain by synthesized names,
which moved with every change of synthesis. It is replaced by a stage on
the routed database (``flow/threshold_eco.tcl``, stage 9_3_eco of the tile,
and after the routed repair of the top). Each round takes the worst path of
every setup endpoint under the target (25 ps at both levels). Every cell on
those paths that has a twin one threshold lower (R to L, L to SL) with the
same outline and pin shapes is swapped on trial, the slack of the failing
endpoints behind it and the worst hold are read again, and the swap is
undone. Cells are then swapped in order of the slack gained over those
endpoints (each counted up to the target) per nanowatt of leakage added at
SS, 20 a round, while SLVT stays within 35% of the cells. A cell whose trial
takes hold under the floor (6 ps, or the hold before the stage if that is
lower) is not swapped. Timing is read again after each round. The twins
keep the routes, so no net is routed again.

The stage was seen to fail once on each of its three stops, with the
following lines.

.. code-block:: text

   threshold ECO: fpu_tile has no routed signal net
   threshold ECO: SDFHx1_ASAP7_75t_L has no twin SDFHx1_ASAP7_75t_XL
   threshold ECO: 29 endpoints left below 0 ps (see probe_swaps.rpt)

The first read the global-route database, the second a ladder with a third
threshold that the kit does not have, and the third the routed tile with
60 ps of setup uncertainty in place of 30 ps. Each ended with exit status 1.

On the tile of 908f483 the stage made 51 swaps in three rounds and took the
tile from +11.7 ps to +25.1 ps at SS, with hold at FF from +9.1 ps to
+6.5 ps. The top's stage found no endpoint under 25 ps and made none. The
swaps by cell kind are given in the following table.

============  =======  =========
Cell          From     Swaps
============  =======  =========
SDFHx1        L        26
SDFHx1        R        1
FAx1          R        7
FAx1          L        4
INVx1         R, L     3, 1
AO32x1        R        2
AO332x1       L        2
AO21x1        L        1
OA21x2        L        1
OA331x1       L        1
OA33x2        R        1
XNOR2x2       R        1
============  =======  =========

Synthesis leaves the combinational cells without a unit in their names, so
each swap is given the unit of the endpoint of the worst path through it on
the final database. The swaps by unit are the following: result queue
(u_queue) 24, FMA (u_fma) 14, divider (u_divsqrt) 11 and control
(u_control) 2. The queue's swaps are the head registers behind out_pop and
the result outputs, the FMA's the carry-save adders into s1_product_sum
and the divider's the remainder's carry chain.

3 Tile Global-Route Overflow
----------------------------

Each global-route stage called the router twice with one congestion report,
which the Makefile recipe emptied only once. The router writes the report
only where it finds overflow, so the first call's report survived a clean
second call, and a clean first call hid a second call's overflow. The stage
scripts now empty the report before each call. With that, the tile of
d1200e9 ends 6 tracks over the adjusted capacity at 6 gcell edges, between
the operand and product columns (x 8.5 to 12 um, y 21 to 29 um), each with
free tracks. Detailed routing clears them with 0 violations. The tile of
0cdc008 rebuilt on this machine had no overflow in either call.

The router's layer table showed M2 at 27% of its capacity and M4 at 41%
with the overflow. The attempts are given in the following table.

=============================================================  ==========  ===========
Tile settings                                                  Overflow    Setup (ps)
=============================================================  ==========  ===========
Reserve 0.25 on every layer, incremental route (908f483)       6           +25.1
Repair margin 20 ps in place of 30 ps                          8           +17.0
Reserve 0.20                                                   2           +25.1
Placement density 0.75 in place of 0.80                        10          +21.1
Reserve 0.15 on M4                                             2           +24.1
Reserve 0.15 on M4, whole route after the repair               2           +24.4
Reserve 0.10 on M4, whole route                                1           +24.5
Reserve 0.20, 0.10 on M4, whole route                          1           +25.6
One free site beside each full adder (FAx1)                    3           +24.5
Adder padding, reserve 0.15 on M4                              2           +20.7
Adder padding, reserve 0.15 on M2 and M4                       1           +21.4
Reserve 0.15 on M2 and M4, whole route, adder padding          1           +21.9
Reserve 0.15 on M2 and M4, whole route                         0           +25.2
=============================================================  ==========  ===========

The last tile had no overflow, but with its timing views the top's placement
changed, its global route ended 17,075 tracks over (10,299 before the
repair) and its detailed route stopped at 973 violations (509 end-of-line
keep-outs on M4), at places that the router marked "more nets than tracks"
in the port strips near x = 75 um. Three neighbours of that tile (repair
margin 25 ps, reserve 0.20 on M2, reserve 0.20 on M4) had overflow again
at 1, 4 and 7 gcell edges. The tile of 908f483 keeps its reserves, its 6
tracks stay on the pending list, and the top built with it routes clean.

4 Results
---------

The figures of each level are given in the following table. Release 1.0 is
run r14, and the flow figures of "before" are those of 0cdc008 rebuilt.

=====================================  ==================  ==================
Figure                                 Before              908f483
=====================================  ==================  ==================
Tile flow setup at SS                  +5.8 ps             +25.1 ps
Tile flow hold at FF                   +7.1 ps             +6.5 ps
Tile sign-off setup, hold              +7.21, +6.71 ps     +25.9, +6.56 ps
Tile standard cells, SLVT share        10,602, 17.6%       10,350, 17.2%
Tile hold buffers                      about 320           98
Top flow setup at SS                   +15.8 ps            +30.1 ps
Top flow hold at FF                    +6.5 ps             +6.5 ps
Top sign-off setup, hold               +42.0, +7.8 ps      +38.2, +6.59 ps
Top global-route overflow              10,897 tracks       7,330 tracks
Top placed instances                   264,190             253,319
Flat timing setup at SS                +7.1 ps (r11)       +25.4 ps
Flat timing hold at FF                 +7.9 ps (r11)       +6.5 ps
=====================================  ==================  ==================

The top's final global route is drawn over the floorplan in
``runs/images/r17_congestion_908f483.png``. Its horizontal overflow (red)
lies in the north and south bands over the middle of each group, and its
vertical overflow (blue) in the channels at the middle of each group, as
in r13.

The worst paths of the three listings of ``make path-classes`` on 908f483
are the following. At the tile, out_pop to the queue's head registers at
+25.1 ps, with the divider's dividend to remainder next at +25.4 ps. At the
top, core 8's divide class register to tile 7's arbiter pointer at
+30.1 ps. In flat timing, the divider's dividend[20] to remainder[22] in
tiles 6 and 13 at +25.4 ps, the same path as in the tile alone, so the
35 ps between the top's own run and flat timing of r11 is now 4.7 ps. The
issue crossing keeps 62.1 ps of hold at FF in flat timing, against the
50 ps that the tile's constraints now assume.

The whole sign-off runs of commit 908f483 were made with ``--record``, the
tile's in about 19 minutes and then the top's in about 56, at four threads and beside
other runs. Their last lines and some of their checks are the following.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fpu_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS smelt_fpu: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The tile's worst setup path is the same class as in its flow (out_pop to the
queue's head registers), and the top's is core 8's divide class register to
tile 7's arbiter pointer_upper[3]. Workload power fell from 4.94 to 4.70 mW
at the tile (fewer hold buffers) and from 127.9 to 124.6 mW at the top, of
which 75.3 mW in the tiles. Static drop is 0.17% at the tile and 1.05% at
the top, within their 0.8% and 1.2% shares. SLVT is 17.2% of the tile's
cells and 19.7% of the top's.

``make signoff`` was run from a clean checkout of the release commit
7e9a84c, which adds the recorded figures to 908f483. It ended with exit
status 0 in 4,809 s, with every figure of both levels equal to the recorded
one.

.. code-block:: text

   SIGNOFF PASS fpu_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smelt_fpu: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

A first run from a clean checkout of 908f483 gave the same figures, but
that commit still held the figures of Release 1.0 and r15 in
``runs/signoff.csv``. Its record checks failed on them (for example
``fail power_mw: 4.7042, recorded as 4.8225``), the top's levels check
failed on the tile's verdict, and the run ended with exit status 2 in
4,999 s. ``make ci`` on a clean clone of 908f483 passed in 1,585 s.

5 Not Checked
-------------

- The order of the ECO's swaps is by trial on the routed database. It was
  not compared with any other order or with a repair that resizes.
- The top's sensitivity to the tile's views was seen on one tile only. No
  setting of the top was tried against it.
- The minimum of 50 ps rests on the top's routed layout. A top placed
  differently must keep it, which flat timing and the top's own run
  through the tile's views check at FF.
