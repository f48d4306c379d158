r06 Top channels, supply grid and routed ECO
============================================

The top's global route failed on congestion in the bands (r05). The
congestion report of that run puts 17,505 of the 20,283 tracks of overflow
against the reserved capacity on horizontal edges, and 85% of it in the
two bands. In the south band 81% of it lies at x = 0 to 80 um, where the ports of cores 16 to 19, the west half of group 2's
crossbar and the result buses of four tiles run east and west in 15.67 um
of rows. The bands' horizontal capacity is what ran short, and only taller
bands or fewer blocked tracks give more of it.

Two changes were tried in scratch copies of commit 048e69e, each taken
through detailed routing, with the tile's new timing views (scan_en left
free). Channels at the 8 um limit (7.99 um on the site grid) make the die
334.80 x 167.40 um, and since the outline stays 2:1 each band grows by
2.2 um (18.07 and 18.12 um). Fewer M7 pairs a column means fewer stacks of
vias from the rails, which block the bands' M4 tracks. The following table
gives the runs. The drop is the flow's own estimate at placement, with
10 mW a tile.

====  =======  ===================  =========  ======  ========  =======  =========
Run   Channel  M7 pairs a column    GR edges   Router  SS setup  FF hold  Drop
                                    over cap.  DRC     (ps)      (ps)     (worst)
====  =======  ===================  =========  ======  ========  =======  =========
r05   6.97 um  6                    15,383     839     +39.2     +6.3     1.03%
A     7.99 um  3                    4,575      0       +27.0     +7.6     2.29%
B     7.99 um  3, density 0.50      5,321      19      stopped   n/a      2.29%
C     7.99 um  3, 3 more per tile   4,344      0       +26.1     +7.7     1.53%
D     7.99 um  6                    2,510      0       -0.6      +7.9     1.02%
E     7.99 um  4, 4 more per tile   6,483      0       +23.1     +8.7     1.24%
====  =======  ===================  =========  ======  ========  =======  =========

The wider channels alone (D) routed clean and gave the least congestion, so
the strap count was not the cause. Run A's layout was taken through the
sign-off command's layout group, whose static drop came out at 1.36% on VDD
and 1.42% on VSS against the top's 1.2%, with the worst cells in the bands
(a clock buffer at 113.8, 158.5 um). That scratch copy had no report of the
tile's own run, so the drop counted no power for the tiles and the true
figure is higher. C and E gave the tiles their own M7
pairs but left the bands' rails on three or four pairs a column, and their
estimates stayed above D's. D was kept: 6.97 um channels become 7.99 um and
the grid is unchanged. B, with a lower placement density, ended its
detailed route with 19 violations and was stopped.

D's route missed setup at SS by 0.6 ps on one path, from core 15's tile
request register through tile 4's arbiter to its round-robin pointer. The
launching port register is clocked 59 ps after the arbiter's register. A
new stage, 9_eco, runs the router's repair on the extracted routed
database with a 5 ps setup margin, moves the clocks of seven late
registers and routes the touched nets again. The following table gives the
top after each stage of the committed flow (commit 1dc2242, four threads).

=====================  ===================  ==============  ==============
Stage                  SS setup (WNS/TNS)   SS hold         FF hold
=====================  ===================  ==============  ==============
6_place (ideal clock)  0.0 / 0             n/a             n/a
7_cts                  +9.6 / 0            +23.1           +6.0
8_groute               -34.9 / -304.2      +22.7           +7.4
9_route                -0.6 / -0.6         +21.9           +7.9
9_eco                  +4.8 / 0            +21.9           +7.9
=====================  ===================  ==============  ==============

Hold repair after the tree added 5,856 delay cells and global route 4,003
more, since every request input counts from the mean clock arrival. The
final top has 67,700 cells (9,414.3 um2, 23.0% SLVT) and the router reports
zero violations after the ECO. With the clock arrivals timed on extracted
wires, the port registers lie within 11.4 ps of their mean (376.3 ps), and
the tiles' internal clock arrives 6.2 ps from it. The final netlist proves
equal to the RTL.

The ECO ends with 19 pins over their library's slew or load limit, the same
19 as before it, which the router's repair leaves. Not run in
this record: the whole sign-off run of the top, which has its own record.
