r13 Top congestion at global route
==================================

The top of commit 15421fb, which signed off in r07, ends global route with
8,800 gcell edges over the adjusted capacity, 10,897 tracks in all, and
detailed routing clears them. The router's congestion report gives each
edge's capacity and use summed over the layers, so the overflow is read by
direction, region and net below, not by layer.

1 Where the overflow lies
-------------------------

The congestion picture of 15421fb is ``images/r13_congestion_15421fb.png``
(``scripts/congestion_map.py``, horizontal overflow in red, vertical in blue,
tiles in grey). Of the 10,897 tracks, 8,010 are horizontal and 2,887
vertical. The horizontal overflow lies in the inner part of both bands, in
the middle half of each group, in narrow columns. Every column is an M7
strap pair: 68% of the bands' horizontal overflow lies within 0.6 um of a
strap's centre, where the overflowing edges have 17.2 tracks of capacity on
average against 19.0 at the others. The rails rise to each strap through a stack of vias, whose pads
take horizontal tracks on M2, M4 and M6. The vertical overflow lies in the
channel nearest the middle of each group (channels 2 and 6, both rows),
where it enters the band.

The nets of the overflowing edges were traced through buffers to their
registers or tile pins. Most are the request buses, from the port
registers through the crossbar to the tiles' in_* pins, and the result
buses from the tiles' out_* pins to the result registers. The repair
buffers of the final database split the same way: of 25,043 traced, 67%
lie on the request buses, 18% on the result buses, 10% on the arbitration
and configuration paths and 4% behind the request inputs. Of the 26,037
repair buffers, 11,100 stand in the channels, 13,949 in the bands and 988
in the spine.

Four global routes of the clock-tree database of 15421fb, with the flow's
layers and adjustments and nothing else changed, give the share of each
cause. The following table gives them.

=====================================================  ==========  ========
Database given to global route                         Edges over  Tracks
=====================================================  ==========  ========
7_cts of 15421fb as built                              8,186       10,040
band via stacks taken out (not a legal grid)           6,175       7,095
every buffer taken out (not a legal netlist)           1,910       2,442
both                                                   1,320       1,737
=====================================================  ==========  ========

The buffers that placement and its repair add, and the lower layers that
their wires and pins take in the bands, cause three quarters of the
overflow. The via stacks cause about a quarter, and without both the
overflow left is at the strap columns of the west spine and the bands'
middles.

2 How placement's repair moves it
---------------------------------

Placement runs, in order: timing-driven global placement, whose own repair
adds 50% to the cell area of the top (1,309 um2), scan stitching, slew and
load repair, legalization, setup repair (about 7,000 buffers in, 1,800
out), legalization, and placement improvement. The setup repair puts each
new buffer on its net's route and the legalizer moves it to the nearest
free site. In the crossbar rows, which are full, that is often several
microns away, so a buffer's wires cross the strap columns again. Which
sites are free depends on every cell placed before, so a small change to
the flow moved the overflow by thousands of edges. The committed flow went
from 2,510 edges (r06, commit 1dc2242) to 8,800 (commit 15421fb) when the
scan port buffers were moved to their ports. The change behind the figure
of 11,546 edges quoted in the README before this run was not recorded and
could not be run again.

3 Attempts
----------

Each attempt below was taken from placement through global route in a copy
of the flow, at four threads, on the same floorplan, grid and netlist. The
following table gives them. Edges and tracks are those of the final global
route of stage 8_groute, and the slacks those of its report.

====  ====================================================  ======  ======  =========  ========
Run   Change                                                Edges   Tracks  SS setup   FF hold
====  ====================================================  ======  ======  =========  ========
ref   15421fb                                               8,800   10,897  +9.5       -0.6
1     repair price at the router's default                  9,933   12,184  +23.5      +2.0
2     1, and placement spreads the repair's buffers         7,630   9,308   +2.6       +8.7
3     1, with routability-driven placement                  9,933   12,184  +23.5      +2.0
4     2, and the tiles' request pin drivers in the channel  n/a     n/a     -335.5 at  n/a
                                                                            the tree
5     2, and nets over 30 um kept to M4-M7                  4,400   5,002   -18.5      -4.1
6     2 with another placement seed                         7,144   8,465   -6.4       +5.3
7     5 with nets over 15 um                                4,196   4,828   -12.6      +6.2
8     5 with another placement seed                         3,295   3,732   -31.3      -13.2
9     5 at the committed repair price                       4,492   5,169   -27.9      +5.5
====  ====================================================  ======  ======  =========  ========

The congestion picture of run 8 is ``images/r13_congestion_run8.png``,
drawn by the same script from that run's report. Its overflow is left at
the strap columns of the bands' middles and in channel 6 where it enters
the bands.

Routability-driven placement (run 3) gave the same cells, slacks and
overflow as run 1, so the option took no effect on this placement. Run 4
put the cells that drive each tile's request pins into the tile's channel
beside those pins, so that the crossbar's halves could reach them over the
tile row. The request path from the port registers then missed by 335 ps
after the clock tree (core 23's port register to tile 11), and the run was
stopped.

Spreading the repair's buffers with the placer before they are legalized
(run 2) cut the overflow by a quarter against run 1. Keeping the long nets
to M4-M7 (run 5) cut it by 42% more. With M2 and M3 left to the ways into the
pins, the bands' buffers, hold cells and registers no longer compete with
the buses for the low tracks. With another seed the same flow gave 3,295
and 7,144 edges against 4,400 and 7,630, so the spread between seeds is now
about a quarter of the overflow, where a single change had moved it by a
factor of three.

Thinning the band's via stacks was also tried: each rail rose to every
second strap pair, the rails of one row to the even pairs and those of the
next to the odd ones. Both versions broke the grid: the power analysis
found every second VDD rail of the bands without a connection and
stopped. The grid was left as it is.

4 Detailed Route of the Best Attempt
------------------------------------

Run 5 was taken on through detailed routing, and run 9, the same flow at
the committed repair price, into it. The following table sets them against
the committed flow.

=========================  ===============  ===============  =================
Figure                     15421fb          run 5            run 9
=========================  ===============  ===============  =================
Violations, first pass     9,465            185,992          199,096
Passes to 0 violations     19               10               stopped after 5,
                                                             at 36,245
Routed repair              3 rounds, all    27 rounds in 45  not reached
                           undone           min, stopped
Pins at or over a slew     4 to 5           440 in round 1,  n/a
or load limit                               232 in round 27
Setup at SS after repair   +37.2 ps         +1.2 ps          n/a
=========================  ===============  ===============  =================

Kept to M4-M7, the long nets need a stack of vias at every pin, and the
first pass of the detailed router met twenty times as many violations. It
still reached zero. The routed repair then found 440 pins over their slew
or load limit, where the committed flow has four or five, and each round
cut the count by about ten. Those limits are checked by sign-off's
electrical check and the ECO margins of 20%, so the flow was not taken.

5 Committed Flow
----------------

The committed flow stays as it was at 15421fb, and the release is built on
its layout, which signed off in r07 and which the flow rebuilds exactly at
four threads. Its global route remains 10,897 tracks over the adjusted
capacity, in 5,184 gcells. The report gate (``make ci-gate``) now reads
each level's congestion report and lists the top's overflow in
``signoff/pending``. Detailed routing clears it with zero violations. The
tile's global route has no overflow. The router writes its congestion
report only where it finds overflow, so each global-route stage now starts
from an empty report, and a tile report left from an older flow (one track
over in one gcell) was found that way.

6 What Is Left
--------------

Three kinds of change were tried against the overflow: the price and
order of placement's repair (runs 1 to 3 and 6), the placement of the
crossbar (run 4) and the layers of the long nets (runs 5 and 7 to 9),
and a thinner supply grid in the bands. The best global route, run 8, left
3,732 tracks over, and no attempt reached zero. What limits it is the
horizontal capacity of the inner bands at the middle of each group, where
the request buses of four tiles, the result buses and the group's
writeback meet, less the tracks that the via stacks of the M7 straps take.
The next steps are a supply grid whose stacks do not stand on every rail in
the bands, with its connection checked before the drop, and layer
assignment of the long nets that keeps their pins' ways free, judged by the
routed repair's count of pins over limits as well as by global route.

7 Attempts After the Release
----------------------------

Ten more attempts were made from the release's floorplan, each from
placement through global route at four threads. Runs 10 to 17 used the
release's tile views, and runs 18 and 19 the tile of r15 with the top's
pointer registers in SL. The following table gives them. Tracks are those
over the adjusted capacity at the end of stage 8_groute, and the slacks
those of its report.

====  ==========================================================  ======  ======  =========  ========
Run   Change                                                      Edges   Tracks  SS setup   FF hold
====  ==========================================================  ======  ======  =========  ========
rel   release flow                                                8,800   10,897  +9.5       -0.6
10    each tile's join gates in its channel beside the issue pins n/a     20,706  -163.1 at  n/a
                                                                                  the tree
11    placement wires at the routed layer mix (below)             n/a     10,803  +4.1       +8.2
12    11 with run 5's long nets on M4-M7 and spread repair        4,913   5,526   -19.9      +7.1
13    12 with every second band and spine via stack left out      2,292   2,487   -13.9      +6.7
14    13 at a placement density of 0.50                           2,127   2,328   -25.3      +5.1
15    14 with long nets from 20 um                                1,830   1,975   -1.7       +7.3
16    13 at 0.45 with long nets from 15 um                        2,866   3,142   +0.7       +8.0
17    14 with long nets from 10 um                                1,800   1,893   -4.5       +8.9
18    17 on the r15 tile, pointer registers in SL                 1,742   1,849   -2.7       +6.7
19    18 with every via stack                                     2,953   3,439   -5.8       +4.0
====  ==========================================================  ======  ======  =========  ========

Run 10 moved the join, the last gate of each tile's request path, into
the tile's channel beside its issue pins, so that the half that crosses
the group could reach it over the tile row on M6. Over the tiles the
router has seven tracks a gcell, on M6 alone, and the crossing halves of
two groups filled them. The half muxes followed the joins out of the band,
so each grant's select tree grew to nine buffers (230 ps), and placement
ended at -122.3 ps. Global route stopped on congestion (GRT-0116).

Run 11 estimated placement's wires with 22.4 ohm and 0.170 fF a micron, the
mean of the release's routed wires weighted by their length on each layer
(M2 124 mm, M3 190, M4 190, M5 149, M6 255, M7 187), in place of the
platform's 32.3 ohm. Repair then added 13,574 fewer cells (62,162 top cells
at global route), and the overflow stayed at 10,803 tracks. The buffers
are therefore not what sets the overflow, contrary to the estimate of
section 1, which took away the port and hold buffers too.

``make band-cut`` counts the nets whose pins lie on both sides of a
vertical cut with at least one pin in a band, every 10 um, and sets them
against the band's horizontal tracks less the router's reserve (762.6 in
the south band, 760.4 in the north). On the release layout the count
reaches 90 to 106% of that capacity at x = 50 to 100 um and 230 to 280 um,
in both bands, before any track is lost to a via stack or a pin. The
following lines are from its report.

.. code-block:: text

   band   layer    tracks  reserve  adjusted
   south  all        1064              762.6
   south      50.0      461      302      763      100%
   south      90.0      506      240      746       98%
   south     260.0      487      288      775      102%
   north     100.0      462      325      787      103%
   north     260.0      482      323      805      106%

Of the 746 nets at x = 90 um in the south band, 560 have every pin in the
band, and nearly all of these are two-pin segments between repair
buffers, 10 to 80 um long. About 620 crossings are needed there by the
architecture (four 109-bit halves and four 42-bit result buses), and
about 100 to 150 across the die come from consecutive buffers of one path
that cross the same cut.

Leaving out every second band and spine via stack (run 13, in
``flow/top/pdn.tcl`` of that run, with the M3 to M6 pads of each removed
stack taken away too, so that the grid check passed) halved the overflow
again. The detailed route of run 13 began at 54,503 violations and reached
zero, the flow's final timing was +8.1 ps at SS and +7.1 ps at FF, and
sign-off's drop check on its layout failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1308 s
           fail drop/VDD: 1.29 % (at most 1.2), 9.03 mV at clkbuf_leaf_347_core_clk (278.964, 158.49)
           fail drop/VSS: 1.291 % (at most 1.2), 9.04 mV at clkbuf_leaf_92_core_clk (34.236, 8.64)

The release's top cells drop 4.4 mV at most in sign-off, so each band rail
needs a stack at every strap for the drop limit. Runs 13 to 18 are
therefore not usable as they stand. Run 19 keeps every stack and ends at
3,439 tracks. Its detailed route began at 247,406 violations, and that of
run 18 at 193,121, which took 30 minutes to reach zero, against 4.5
minutes for the release flow. Kept to M4-M7, every long net needs a stack
of vias at each pin, and the router's first passes meet them at every
repeater. Run 19 was stopped in its detailed route, and its timing after
the route was not seen. The congestion picture of run 18 is
``images/r13_congestion_run18.png``.

8 What Limits It
----------------

The bands carry, at the middle of each group, as many nets as they have
horizontal tracks after the router's reserve, and the supply's via stacks
take about a tenth of those tracks at every strap. Layer assignment and
placement density take the overflow from 10,897 to about 3,400 tracks, at
six times the detailed route's time and with the setup slack at global
route near zero. Zero overflow needs the via stacks thinned, which the
drop limit forbids, or fewer nets across the groups' middles, which is a
change of the floorplan or the crossbar's architecture (taller bands, or
a crossbar split by bit into the tile rows). Neither was made. The flow of
the release is kept, and the pending row stays with its best figures: 3,439
tracks within the drop limit (run 19) and 1,849 without it (run 18).
