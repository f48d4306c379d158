r02 Tile placement, issue budget and routing
============================================

The first placements of the tile were made while the queue and the divider
were still changing. The worst endpoints were the queue head (out_pop steering
every head flop, -38.7 ps) and the divider's remainder (-24 ps). The queue was
rebuilt with a registered head and a three-entry buffer behind it, so out_pop
only selects the next head and steps a two-bit pointer and count. Placed with
an ideal clock, the tile then met SS with +2.9 ps and TNS 0.

The top then showed that the issue bus reaches the tiles later than planned
(r03), and the issue-input budget of the tile moved from 650 ps to 780 ps. That
left 117 hold misses at the tile's inputs (-17.8 ps at SS, -14.6 ps at FF),
because the input delay counts from a register's clock and the 5% derate acts
on the shared clock path. Three changes closed it: SLVT scan flops for every
input register and bit-slice column (setup 35 ps to 20 ps), setup repair ahead
of hold repair with SLVT hold buffers, and one series buffer fewer ahead of the
root clock gate (about 20 ps less latency).

The following table gives the tile after each stage, as the flow reported it.

=============  ========  ========  ========  =======  ======  ======
Stage          SS setup  SS hold   FF hold   Cells    Util    SLVT
=============  ========  ========  ========  =======  ======  ======
7_place        +4.1      n/a       n/a       10,403   74.6%   14.5%
8_cts          +1.1      +4.2      +1.4      10,818   76.7%   20.9%
9_1_groute     +3.1      +4.2      +1.2      10,911   77.3%   23.5%
9_2_route      +1.1      +12.5     +3.3      10,937   77.4%   23.4%
=============  ========  ========  ========  =======  ======  ======

Slacks are in ps and TNS was 0 at every stage. Global routing had no overflow
and detailed routing left no violation.

Sign-off was then run on the routed tile with the timing and layout groups
only. It passed 13 checks and failed none; antenna and macros had nothing to
judge. Its figures: setup +1.75 ps at SS and +65.4 ps at FF, hold +11.2 ps at
SS and +4.78 ps at FF, clock latency 177 ps with 12.1 ps skew and 8.8 ps of
port-register skew, 4.94 mW, static drop 0.22% against 0.8%.

Earlier sign-off runs of the same groups failed on supply pins left off their
nets after the scan swap (2,056 pins), on ports without a buffer (86, then 4
after repair removed some), on a hold miss of -1.06 ps at FF, and on the power
workload, which saw scan_out at all ones in functional mode. The fixes were a
global_connect after the swap and after fill, port buffers kept from repair, the
clock and repair changes above, and an AND gate with scan_en at each chain's
end, so the netlist drives scan_out low in functional mode as the RTL does.

Not run on the tile: the function group (bench, gate simulation, coverage,
mutants), the logic group and the decks (DRC, LVS).
