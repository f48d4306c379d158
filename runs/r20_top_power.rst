r20 Top Power and Added Cells
=============================

Release 1.2 (sign-off inputs 157712b) spends 125.8 mW on the workload, of
which 50.55 mW is the top's own cells, and the top's flow adds 39,489 cells
over its synthesis. This run splits both by unit and kind, finds the causes
in the reports, and records the changes that were tried against them.

1 Split of Release 1.2
----------------------

``make power-split`` (``scripts/power_split.py``) reads the sign-off
command's power run of the top (``power/instances.tsv``, the workload at TT)
with the final netlist and DEF. Registers take their unit from their name.
Every other cell takes the unit of the nearest functional endpoint that it
drives, found by walking back from the register inputs, the tile pins and
the output ports, and a cell that drives only scan inputs goes to scan. The
split was seen to fail on a power table cut short (``SPLIT smelt_fpu FAIL
netlist instances with no power row: 69160, first _28146_``), and on a
netlist without one of the table's cells.

The power of the top's own cells in mW on the 1.2 build is given in the
following table, by unit and by the kinds that carry most of it.

==================  ======  =========  ======  =====  =====  =====  ======
Unit                Cells   Registers  Repair  Hold   Port   Other  Total
==================  ======  =========  ======  =====  =====  =====  ======
Request inputs      10,311  0.000      0.000   1.278  1.276  0.050  2.605
Request registers   3,682   7.406      0.000   0.000  0.000  0.000  7.406
Arbiters            9,634   1.811      0.271   0.000  0.000  0.216  2.298
Crossbar            25,431  0.000      22.919  0.000  0.000  1.905  24.823
Decision            551     0.081      0.001   0.000  0.000  0.001  0.084
Writeback           8,463   0.235      3.143   0.000  0.000  0.459  3.837
Result registers    1,376   2.159      0.000   0.000  0.000  0.000  2.159
Result outputs      3,908   0.000      0.091   0.074  0.536  0.117  0.819
Configuration       3,545   0.618      0.418   0.001  0.000  0.133  1.170
Reset               125     0.073      0.000   0.000  0.000  0.000  0.073
Scan                1,571   0.000      0.399   0.012  0.010  0.067  0.488
Clock tree          547     0.000      0.000   0.000  0.000  4.787  4.787
Taps                9,777   0.000      0.000   0.000  0.000  0.000  0.000
Total               78,921  12.384     27.241  1.366  1.822  7.737  50.550
==================  ======  =========  ======  =====  =====  =====  ======

Repair counts every buffer of setup repair, slew and load repair, wire
length and routed wires. The cells that the flow adds over synthesis are
27,017 repair buffers (27.24 mW), 7,416 hold cells (1.37 mW) and 5,056 port
buffers (1.82 mW), 39,489 in all and 30.43 mW, 60% of the top's power.
Synthesis gives 27,952 cells (15.19 mW).

2 Causes
--------

2.1 Crossbar
~~~~~~~~~~~~

The crossbar takes half of the top's power, and 22.9 mW of it is in its
repair buffers. Traced back through buffers to the first cell that is not
one, 12,025 of the repair buffers start at a request register's payload
bit (3.4 a bit), and the rest of the crossbar's buffers carry the
multiplexer outputs to the tiles' in_* pins. Of the crossbar's 16,156
setup-repair buffers, 7,437 stand in the channels, 7,920 in the bands and
798 in the spine.

Two causes add up. The request register loads the payload in every cycle,
and an idle core drives noise on its request port, which the block must
ignore. In the workload run a port holds a request in 44% of its cycles
(39,353 requests in 2,765 cycles on 32 ports), so the payload buses toggle
in the other 56% for nothing. The buffers themselves come mostly from
placement. Timing-driven global placement repairs while it places (its
log: ``Total timing-driven delta area: 1501.54 (+57.54%)``), and about
21,000 of the 25,408 setup-repair buffers of the placed database come from
that step. Its estimate takes the platform's signal wire of 32.3 ohm/um, while the routed nets over 60 um of the 1.2 build lie 67% on
M6 and M7 and average about 18 ohm/um, so the long nets are priced 1.8
times too resistive.

The multiplexers do not stand where the plan puts them. The gates of every
tile's half-multiplexer for a bit cluster at one place (for core 5, bit 40,
those of tiles 2 and 3 stand in channel 0 at x 17 um), and their outputs
then cross the tile row with three buffers each to reach tiles 2 and 3.

2.2 Hold cells
~~~~~~~~~~~~~~

Of the 7,416 hold cells, 6,270 stand on the request inputs (5,999 before a
payload register's D pin, 1.5 cells deep) and 855 before the result
outputs. None is on a shift path of more than a few cells, and none at a
tile pin. The request inputs have a minimum input delay of 0 at the port
registers' mean clock arrival, and each capture clock is derated late by 5%
(16 ps at SS on 326 ps of insertion), may stand up to 11 ps behind the mean
in the port window, and carries 8 ps of hold uncertainty. The clock-tree
stage's report, before its hold repair, reads ``-49.119`` ps at
``g_core[22].u_port.payload[73]$_DFF_P_/D`` with 3,691 endpoints short. The
budget is the specification's and stays.

2.3 Port buffers, registers and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port buffers are one a port (3,584 on request inputs, 1,376 on result
outputs, 64 on the decision outputs and 32 elsewhere). The request
registers' 7.41 mW is almost all internal power at their clock pins, and
the clock tree takes 4.79 mW.

3 Attempts
----------

Each attempt ran from the scan stage of the top through global route at
four threads, and the figures are those of the global-route report. Power
is the layout tool's own estimate at global route on the workload's port
activity at TT (its power report on a trace of the ports in the
testbench's workload run), which read 47.0 mW on the final 1.2 layout
where the sign-off run reads 50.55 mW. The estimate and the port trace were
made with throwaway commands outside the repository, not with a committed
script, and only the sign-off figures of sections 1 and 4 are reproducible
from the repository. Added cells are the flow's cells over
synthesis (repair, hold and port buffers). The 1.2 flow gave 39,003 added
cells, 46.8 mW, -26.5 ps of setup at SS, +6.3 ps of hold at FF and 11,605
tracks of overflow at global route.

=====  ================================  =======  =====  ======  =====  ========  ===================================
Run    Change                            Added    Power  Setup   Hold   Overflow  Outcome
=====  ================================  =======  =====  ======  =====  ========  ===================================
e1     price of speed 3 (was 20)         38,050   45.6   +1.9    +6.4   10,548    dropped: 2% fewer cells
e2     price of speed 1.2                38,288   44.5   -10.5   +5.9   14,204    dropped
e3     e1 and placement priced by the    37,886   39.8   -67.2   +1.6   24,828    dropped: setup and overflow
       workload's activity
e4     crossbar cells (the fan-in of     n/a      n/a    n/a     n/a    stopped   dropped: +30.2 ps after the tree,
       each tile's in_* pins, about                                               but 13,906 nets crossed the box
       540 a tile) held in 32 um                                                  edges and global route stopped
       boxes over their channel                                                   at 135,000 tracks over
e5     hold repair with HB3 and HB4      hold     n/a    -35.8   n/a    n/a       dropped: 487 fewer hold cells,
       alone                             6,929                                    setup lost
e6     no port buffers                   hold     n/a    n/a     n/a    n/a       dropped: 5,000 more hold cells, and
                                         12,438                                   the electrical check wants a buffer
                                                                                  on every port
e7     crossbar cells in regions over    n/a      n/a    -706    n/a    n/a       stopped at placement
       the channels
e8     HB4 as the input port cell, no    hold     n/a    -37.7   +0.2   n/a       dropped: repair rose to 29,718
       output port buffers               5,969
e9-11  placement without timing          n/a      n/a    +37.8   n/a    stopped   dropped: global route stopped on
       weights (with and without the                     (tree)                   local crossings in the channels
       routability mode, density 0.5)
e12    placement's own repair kept out   n/a      n/a    n/a     n/a    stopped   dropped: global route stopped
e13    e12 and signal wire 0.018 kohm    31,884   42.4   -48.3   n/a    n/a       taken into f1
       and 0.165 fF a um
wt1    RTL: payload register loads only  n/a      35.3   n/a     n/a    n/a       dropped: 7,000 more synthesized
       with a request (enable)                                                    cells than wt2
wt2    RTL: idle port loads a zero       n/a      32.5   n/a     n/a    n/a       kept (1.2 flow, 3,600 more
       payload                                                                    synthesized cells)
f1     wt2 and e13                       27,424   32.0   +10.3   +4.3   12,239    kept
f2     f1 with 0.024 kohm a um           n/a      n/a    n/a     n/a    stopped   dropped: global route stopped at
                                                                                  the group-centre channel mouths
f3     wt2, placement's repair kept      n/a      n/a    n/a     n/a    stopped   dropped: as f2
       out, stock wire
f4     f1 and the writeback data         n/a      n/a    -25.5   n/a    26,699    dropped: overflow
       multiplexers in the port strips
r1     power recovery at global route    n/a      n/a    n/a     n/a    n/a       dropped: no change
       on the 1.2 layout
f5     f1, slew and load repair priced   n/a      n/a    -32.3   -10.7  n/a       dropped: 13,209 buffers at
       on the platform's wire                                                     placement and a worse draw
=====  ================================  =======  =====  ======  =====  ========  ===================================

The RTL change stands on the power split's crossbar row (24.8 mW, section
2.1): with idle ports loading zeros, the payload buses change only with a
request. The load enable of wt1 serves as well, but its multiplexers cost
twice the cells of the AND gates. f1 keeps placement's own repair out of
the netlist and prices the estimated wire at the layer mix of the routed
long nets, so that setup repair buys buffers for the wire that the long
nets get.

Routed, f1 closed detailed routing in its first call with 0 violations and
+33.3 ps of setup at SS on extracted wires. Its repair on routed wires then
found 1,146 pins at or over the router's own slew and length rules, of
which 2 were over the library's limits, and spent the setup slack on them
down to +0.7 ps in 45 rounds, since its setup margin was 0. f5 priced the
slew and load repair on the platform's wire, and placement then put 13,209
buffers on 6,023 nets and global route ended at -32.3 ps. The later runs
are given in the following table, with the flow's figures on extracted
wires after the ECO.

=====  =======================================  =======  =====  =========  =============================
Run    Change                                   Setup    Hold   Pins over  Outcome
                                                                the rules
=====  =======================================  =======  =====  =========  =============================
f1     routed repair at 0 ps, ECO at 5 ps       +25.4    +6.6   28         dropped: slack spent on the
                                                                           router's rules
f6     routed repair and ECO keep 25 ps         +26.0    +6.4   8          dropped: sign-off found 60
                                                                           scan-enable pins over the
                                                                           slew limit
f7     no limit repair on routed wires, ECO     +26.3    +6.5   129        dropped: more pins left
       at 25 ps
f8     f6, scan_en released in the ECO, its     -217     n/a    7,338      stopped: the scan-out paths
       paths false                                                         opened
f8c    f6, a repair of the scan enable tree     +26.2    +6.7   5,794      stopped after 7 rounds: not
       after the ECO, scan-out paths false                                 converging
f9     f6, scan enable tree built alone at      +26.5    +7.4   n/a        kept
       placement on the platform's wire
=====  =======================================  =======  =====  =========  =============================

The whole sign-off run of f6 (commit 01aa97d) passed every check but the
electrical one, which found 60 pins up to 375 ps against the 320 ps limit,
all on the scan enable tree:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1297 s
         fail slew/func/SS: 60 pins over; worst max_length146157/A 0.3747 ns (at most 0.32)
   SIGNOFF FAIL smelt_fpu (not signed off): 28 passed; failed: electrical

Case analysis holds scan_en in every timing step of the flow, so its tree
carries no slew after placement, and at the long nets' wire value placement
built it too thin. Released in the ECO (f8 and f8c), the scan enable opened
the scan paths in functional timing and gave the routed repair thousands of
pins near the limits to work on. f9 builds the tree in a repair of its own
at placement, with every other net held, on the platform's wire, as the
1.2 flow did. The flow's extraction of f9's final layout, timed with
scan_en released, has no pin over its slew limit. f9 is a new placement
draw: at global route its setup read -5.1 ps, its hold at FF +5.1 ps and
its overflow 15,044 tracks (f1: +10.3 ps, +4.3 ps and 12,239), and its
detailed route closed in its first call.

The committed flow is f9 (commit f26e62c).

4 Result
--------

4.1 Split of Release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

``make power-split`` on the whole sign-off run of the top at commit
f26e62c gives the following table, in mW, in the layout of section 1.

==================  ======  =========  ======  =====  =====  =====  ======
Unit                 Cells  Registers  Repair   Hold   Port  Other   Total
==================  ======  =========  ======  =====  =====  =====  ======
Request inputs      13,728      0.000   0.006  0.594  1.604  0.854   3.058
Request registers    3,682      5.934   0.000  0.000  0.000  0.000   5.934
Arbiters             9,039      1.807   0.214  0.001  0.000  0.282   2.304
Crossbar            20,100      0.000   9.845  0.000  0.000  2.518  12.363
Decision               409      0.081   0.000  0.000  0.000  0.002   0.083
Writeback            7,002      0.236   2.950  0.004  0.000  0.558   3.748
Result registers     1,376      2.172   0.000  0.000  0.000  0.000   2.172
Result outputs       3,228      0.000   0.106  0.020  0.529  0.140   0.795
Configuration        3,157      0.616   0.427  0.002  0.000  0.184   1.229
Reset                  110      0.073   0.000  0.000  0.000  0.000   0.073
Scan                 1,452      0.000   0.301  0.011  0.029  0.064   0.405
Clock tree             685      0.000   0.000  0.000  0.000  4.593   4.593
Taps                 9,777      0.000   0.000  0.000  0.000  0.000   0.000
Total               73,745     10.918  13.850  0.634  2.162  9.194  36.758
==================  ======  =========  ======  =====  =====  =====  ======

The flow adds 30,309 cells over synthesis (18,630 repair buffers,
6,590 hold cells and 5,089 port buffers), against 39,489 in Release
1.2. Synthesis gives 31,469 cells, 3,517 more than in Release 1.2 for
the AND gates of the idle-port payload. The
top's own power fell by 13.8 mW (27%), 12.5 mW of it in the crossbar and 1.5 mW in
the request registers, whose payload bits now stay still between
requests.

4.2 Against Release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The figures of both releases are given in the following table. Release 1.2
is the build of 157712b (r19) and this build that of f26e62c. The sign-off
figures come from each commit's whole run of the top.

==================================  ============  ============
Figure                              Release 1.2   This build
==================================  ============  ============
Top's own power (TT workload)       50.55 mW      36.76 mW
Crossbar                            24.82 mW      12.36 mW
Request registers                   7.41 mW       5.93 mW
Clock tree                          4.79 mW       4.59 mW
Writeback                           3.84 mW       3.75 mW
Cells added by the flow             39,489        30,309
Repair buffers                      27,017        18,630
Hold cells                          7,416         6,590
Port buffers                        5,056         5,089
Synthesized cells                   27,952        31,469
Top's placed instances              78,921        73,745
Cell area, routed                   8,735.0 um2   8,546.7 um2
Setup at SS, whole run              +33.2 ps      +26.5 ps
Hold at FF, whole run               +6.81 ps      +7.36 ps
Global route, tracks over           11,605        15,044
Detailed-route calls to 0           2             1
Whole macro power (TT workload)     125.8 mW      112.0 mW
==================================  ============  ============

The routed picture is ``doc/images/smelt_fpu_routed.png`` and the
congestion map of the final global route is
``images/r20_congestion_f26e62c.png`` (``scripts/congestion_map.py``,
horizontal overflow in red, vertical in blue). Of the 15,044 tracks, 8,377
are horizontal and 6,667 vertical. The vertical overflow fills the
group-centre channels 2 and 6 over most of their height, where each group's
arbiters, its crossbar halves and the writeback of its four tiles meet,
and the horizontal overflow stands at the M7 strap columns of the bands,
as in Release 1.2. Without the placement's own repair the crossbar's gates
pack closer to the channel mouths. The count rose by 634 tracks with f1
and by 3,439 with f9, whose placement differs from f1's only by the scan
enable tree, so a good part of the rise is the draw of the placement.

5 Targets
---------

=============================================  ============  ============  =========
Target                                         Release 1.2   This build    State
=============================================  ============  ============  =========
Top's own workload power, at most 40.4 mW      50.55 mW      36.76 mW      met
Cells added by the flow, at most 19,744        39,489        30,309        missed
Global route, at most 5,800 tracks over        11,605        15,044        missed
Detailed route, 0 violations after one call    two calls     one call      met
Setup at SS, at least +19 ps (run, flat)       +33.2, +25.2  +26.5, +23.8  met
Hold at FF, at least +5 ps (run, flat)         +6.81, +6.5   +7.36, +6.5   met
SLVT share, at most 35%                        16.8%         19.5%         met
Static drop within 1.2% (top)                  1.05%         1.05%         met
=============================================  ============  ============  =========

The added cells miss by 10,565. The port buffers (one a port, which
the electrical check asks for) and the hold cells, 5,943 of them on the
request inputs, which come from the specification's minimum input delay of
0 against the reference and the 5% derates on the capture clock, make up
11,679 of
them, so the target leaves about 8,065 repair buffers, against
18,630. Three founded kinds of attempt were made against the count:
the hold cells (e5, e6, e8), the price and order of repair (e1, e2, e3,
e12, e13, f1) and the placement of the crossbar (e4, e7, f4). The overflow
misses as well, after the crossbar's placement (e4, e7), the writeback's
(f4) and placement without timing weights (e9 to e12). Both are on the
pending list with these figures.

6 Not Tried
-----------

- Clock gates on the port request registers. Their 7.4 mW in Release 1.2
  is almost all clock-pin power, and a gate a port on its valid bit would
  add 32 gated branches to the top's tree, which the plan does not have.
- Repeaters placed by a script along each port bit's path to its four
  tiles. The boxes and regions of e4 and e7, which would carry such a
  plan, failed at global route first.
- Changes to the tile. Its layout, views and sign-off are those of Release
  1.2.
- An earlier clock at the port registers against their launch points, to
  save hold cells. The budgets count from the registers' mean arrival, so
  the clock would have to move for the port registers alone, and that
  costs the same margin on the crossbar paths into the tiles.

7 Sign-off
----------

The whole sign-off runs were made on commit f26e62c with ``--record``,
the tile's first and then the top's, at four threads. A first top run was
started beside the tile's and read the tile's report folder while that run
had emptied it, so it failed its levels check and counted the tiles at
0 mW. It was made again once the tile's run had ended, and its figures
are the recorded ones.

==============================  ==================  ==================
Figure                          Release 1.2         Release 1.3
==============================  ==================  ==================
fpu_tile checks                 27 passed           27 passed
fpu_tile setup at SS            +25.9 ps            +25.9 ps
fpu_tile hold at FF             +6.56 ps            +6.56 ps
fpu_tile power (TT workload)    4.70 mW             4.70 mW
smelt_fpu checks                29 passed           29 passed
smelt_fpu setup at SS           +33.2 ps            +26.5 ps
smelt_fpu hold at FF            +6.81 ps            +7.36 ps
smelt_fpu hold at SS            +20.5 ps            +22.7 ps
smelt_fpu port skew at SS       14.2 ps             16.2 ps
smelt_fpu power (TT workload)   125.8 mW            112.0 mW
smelt_fpu, own cells            50.55 mW            36.76 mW
smelt_fpu static drop (VDD)     1.05%               1.05%
smelt_fpu throughput            33.6 GFLOP/s        33.6 GFLOP/s
smelt_fpu mutants               28 of 30, 20 of 20  28 of 30, 20 of 20
Flat timing, setup at SS        +25.2 ps            +23.8 ps
Flat timing, hold at FF         +6.5 ps             +6.5 ps
==============================  ==================  ==================

The tile's layout is that of Release 1.2, so its figures repeat. The top's
worst setup path now runs from core 3's req_valid input to its payload
register (bit 21), since req_valid gates all 109 payload bits of its port.
In Release 1.2 it ran from a port register to a tile arbiter's pointer.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 802 s
   PASS  ir           2 of 2 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 2591 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=112.03 period_ns=0.952 setup_slack_ns=0.026531 hold_slack_ns=0.007356 ... gflops=33.613
   SIGNOFF PASS smelt_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on the same build passed: floorplan and scan checks,
four-state reset, scan shift of all 32 chains, flat timing, the report
gate with three pending rows open, the equivalence of both final netlists
with their RTL, the hand-off views and their checks, and the parent route
test with 5,091 pins and 0 violations. ``make ci`` passed on a clean clone
of f26e62c in 2,914 s and on one of the release commit 5c67b3c in 3,247 s.
``make signoff`` from a clean checkout of 5c67b3c ended with exit status 0
in 6,153 s, both levels in SIGNOFF PASS with their record checks, and its
top DEF and GDS were byte-identical to those of the recorded runs.

8 Not Checked
-------------

- The power split and the targets were judged on the testbench's workload
  alone, whose ports hold a request in 44% of their cycles.
- The estimate of power at global route, by which the attempts of section
  3 were judged, was calibrated on one layout only (47.0 mW against the
  sign-off run's 50.55 mW on the 1.2 layout).
- The attempts of section 3 were run from one placement draw each. The
  rise of the overflow from f1 to f9 shows that a draw moves it by some
  thousands of tracks.
