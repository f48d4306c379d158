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
