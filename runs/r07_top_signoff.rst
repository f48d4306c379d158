r07 Whole sign-off runs of the top
==================================

The first whole run of the sign-off command on smelt_fpu took the routed
top of r06 (run D with its ECO, commit 1dc2242). It was stopped after 39
minutes, once three failures were read and their fixes were clear. By then
placement, structure, design, crossings, grid, bench, coverage, parasitics,
slack, corners, macros, routing, power, gatesim and ir had passed. The drc, rtl and mutants checks, the timing audit
(clocks, sdc, constrained, exceptions), levels, goals and record had not
finished and were not judged.

The three failures and their fixes (commit 15421fb) are given in the
following table.

============  =============================================  ===============================================
Check         Report                                         Cause and fix
============  =============================================  ===============================================
electrical    slew/func/SS: 37 pins over; worst              The scan ports' buffers were placed beside the
              rebuffer16207/A 0.6011 ns (at most 0.32)       tiles before stitching, so scan_out ran from its
                                                             gate at the west edge to a buffer near the tile
                                                             and back, about 600 um. Stitching now moves them
                                                             to their ports, and the ECO repairs slew and
                                                             load with 20% margins.
lvs           wells: 2631 n-wells reach no tap               The keep-outs under the M7 straps also kept
              (fill every row)                               fill out and split each row's well. They are
                                                             removed before fill.
equiv         macros: 32 of 1920 macro inputs differ         Lockup latches drive the tiles' scan_in pins
              from the synthesised netlist:                  in place of the top's scan_in ports. A tile
              g_tile[9].u_tile/scan_in[0] and 31 more        reads scan_in only with scan_en high, so the
                                                             comparison holds the pins at 0, as scan_en.
============  =============================================  ===============================================

The flow of 15421fb changes the placement, and its route came out clean
with more margin than D. The following table gives that flow (four
threads), which a clean-clone CI run reproduced exactly.

=====================  ===================  ==============  ==============
Stage                  SS setup (WNS/TNS)   SS hold         FF hold
=====================  ===================  ==============  ==============
7_cts                  +24.6 / 0            +19.2           +5.9
8_groute               +9.5 / 0             +22.8           -0.6 / -0.6
9_route                +37.2 / 0            +23.2           +7.9
9_eco, 10_final        +37.2 / 0            +23.2           +7.9
=====================  ===================  ==============  ==============

The second whole run, on that layout, passed 28 checks and failed one:
levels, because the tile's own whole run had been started again for its
new bench at the same time and had no report yet. Without that report the
run also counted no power for the tiles (macro power 0 mW), so its power
(48.8 mW) and drop (0.63%) left the tiles out, and it recorded that power
in runs/signoff.csv.

The third whole run, with the tile's report in place (SIGNOFF PASS on the
same GDS and RTL), passed 29 checks, levels included, and failed record:
its power of 127.9 mW, now with 79.1 mW for the sixteen tiles, is not
within 2% of the 48.8 mW that the second run had recorded. Every other
figure agreed. A fourth whole run, with --record, wrote the corrected
figures and ended in SIGNOFF PASS, with 29 checks passed and record not
compared. Its figures equal the third run's, which are given in the
following table.

=============================  ===================  ==================
Figure                         Value                Limit
=============================  ===================  ==================
Setup slack, SS                +42.0 ps             >= 0
Hold slack, FF (SS)            +7.8 ps (+23.2 ps)   >= 0
Port-register skew             22.0 ps              30 ps
Clock skew, top registers      41.3 ps              n/a
Static drop                    1.11% (7.75 mV)      1.2%
Power, workload at 952 ps      127.9 mW             n/a
Power of the tiles             79.1 mW              n/a
Router and DRC violations      0, 0                 0
Coverage, lines and branches   98.98%, 99.38%       90%
Mutants, all and control       28 of 30, 20 of 20   26 of 30, 14 of 20
Die area                       56,045.5 um2         goal 56,045.6 um2
Cells, both levels             186,352              n/a
=============================  ===================  ==================

The drop of 1.11% leaves 0.09% of the top's share. The three-pair grid of
r06, which left the bands' rails farther from their straps, read 1.36% on
VDD in the first run without the tiles' power, so the grid has no room to
lose straps. The DRC deck left markers in the rules that stock blocks break
too, which it does not judge. The mutant survivors are those of r04. The
sign-off command times the top with the tile's Liberty views, so its slack
leaves out paths inside the tiles. The project's flat timing of the same
layout, with every tile's netlist and parasitics, gave +7.1 ps setup at SS
and +7.9 ps hold at FF in functional mode, and passed shift mode at SS and
FF.
