r03 Top floorplan and placement
===============================

The top was floorplanned from the routed tile's LEF (31.05 x 62.10 um). The
die came out at 323.46 x 161.73 um, exactly 2:1, with nine channels of
6.966 um a row, bands of 15.92 and 15.68 um and a spine of 5.93 um. Each core's
157 pins span 19.44 um of its edge.

Placement put 54,581 cells (7,400 um2) in the bands, channels, spine and west
margin, 40% of the rows. Port registers were held in a strip under their core's
pins, and each tile's arbiter and 2:1 crossbar stage in a 16 um box over its
channel. With an ideal clock, 5% derates and 30 ps uncertainty the top met SS
with +46.4 ps and TNS 0. The worst paths were:

=====================================================  ========
Path                                                   Slack
=====================================================  ========
port 31 tile request to tile 13 request counter        +46.4 ps
port 8 divide class, arbiter, crossbar, tile 6 in_*    +50.1 ps
tile 13 out_valid, writeback, tile 12 out_pop          +56.4 ps
=====================================================  ========

The arrival at the tiles' issue pins was up to 725.6 ps after the port
register's clock, against the 650 ps share the tile budget had given the top.
Bounding it with set_max_delay during placement brought it to 643 ps but
raised SLVT from 10% to 22%. The budget was moved to 780 ps instead (r02),
since the tile's own path from these pins to its input register is short.
out_pop arrived at 689 ps against 700 ps.

A static drop estimate in the placement stage, with 10 mW a tile, gave 0.84%
on VDD and 0.93% on VSS against the top's share of 1.2%. The first grid, with
four M7 pairs a tile column and a 21.6 um M8/M9 pitch, gave 2.24%.

Not run at this point: clock tree, routing and sign-off of the top.
