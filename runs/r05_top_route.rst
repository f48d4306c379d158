r05 Top scan, clock tree and routing
====================================

The top's flops were swapped for scan flops after the floorplan and stitched
by location after global placement into 32 chains. Chain 2t+j runs from
scan_in through 110 to 113 top flops, a lockup latch, chain j of tile t (514
flops), a second lockup latch and 110 to 113 more top flops to an AND gate
with scan_en at scan_out. The gate keeps scan_out low in functional mode,
as the RTL does. Without it the last top flop of a chain, a functional
register far from the west edge, gave a -150 ps path to the scan_out port.
The scan shift simulation passed a pattern through all 32 chains.

Every request input missed hold by about 55 ps at SS after the tree, because
the input delays count from the mean clock arrival and the 5% derate acts on
a tree of about 350 ps. The kit's delay cells were allowed during hold
repair only, which took about 5,500 cells.

The following table gives the top after each stage.

=====================  ===================  ==============  ==============
Stage                  SS setup (WNS/TNS)   SS hold         FF hold
=====================  ===================  ==============  ==============
6_place (ideal clock)  +25.3 / 0            n/a             n/a
7_cts                  +11.8 / 0            +26.1           +6.4
8_groute               -27.0 / -252.9       +26.9           -3.9 / -9.7
9_route, sign-off RC   +39.2                +26.7           +6.3
=====================  ===================  ==============  ==============

The first two rows come from the CI run on a clean clone; the last two come
from a run of the same scripts in a scratch copy, with congestion allowed in
the last global route and the sign-off command's extraction (timing and
layout groups, which did not finish).

Global routing without that allowance stops on congestion. The router
reports that 2,039 nets must cross the edge from (26.2, 0.0) to (88.3, 16.0)
um in the south band under tiles 8 and 9, with 1,999 tracks across it. That
is where the ports of cores 16 to 19, the west half of group 2's crossbar and
its arbiters share a band of 15.67 um. The north band's west end is nearly as
full. The detailed route made with congestion allowed ended with 839
violations after five rounds, mostly M4 end-of-line keep-out (576), M4
corner spacing (90) and V3/V4 cut spacing, at x = 30 to 50 um in both bands
beside the stacked supply vias under the M7 straps. Extraction then refuses
the shorts, so no extracted top and no top GDS exist yet.

Keeping cells from under the M7 straps, deeper port strips (5.4 to 8.1 um),
padding around scan flops and more reserved capacity on M2 to M4 took the
violations from about 1,360 to 839. The next fixes are channels widened to
the 8 um limit, which makes each band about 2.3 um taller, fewer rail-to-M7
via stacks in the bands, and a lower cell density in the west halves of the
crossbars of groups 0 and 2.
