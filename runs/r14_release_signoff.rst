r14 Sign-off runs of Release 1.0
================================

Both levels' whole sign-off runs were made with ``--record``, the tile's
first (started at commit dc757a2) and then the top's (at commit 6fd6cea), in the build that the
committed flow made from that commit at four threads. The tile's layout is
the one its flow has built since commit fc89886, and the top's the one
first built at 15421fb. A rebuild of the top from the committed files gave
the same DEF, netlist and stage databases byte for byte before the run, and
so did CI's clean clone (section 3). The bench is the one of commit 02fe19b,
with the stated divider count, the cases where requests meet and the
define for TILES_PER_GROUP.

1 Tile
------

The tile's run ended in SIGNOFF PASS with 27 checks passed. Its figures
equal those of r07's tile run, so ``runs/signoff.csv`` did not change. The
summary lines of the run are the following.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS fpu_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its main items read: setup 0.00175 ns at SS (in_operand_c[23] to
ir_operand_c[23]), hold 0.004783 ns, drop 0.22% on VDD (1.54 mV) and 0.184%
on VSS, 4.942 mW on the workload at TT, line coverage 98.641% (508 of 515)
and branch coverage 99.262% (269 of 271), mutants 29 of 30 and control
mutants 20 of 20, and the die area goal 1,961.9 um2.

2 Top
-----

The top's run ended in SIGNOFF PASS with 29 checks passed, levels and the
five goals among them. Its figures equal those of r07, so
``runs/signoff.csv`` did not change. The summary lines of the run are the
following.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS smelt_fpu: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Its main items read: setup 0.042029 ns at SS (core 24's tile_request[3] to
tile 15's arbiter pointer_upper[7]), hold 0.007835 ns at FF and 0.023189 ns
at SS, port-register skew 22.0 ps at SS (0 of 5,133 port registers over),
drop 1.1069% on VDD (7.75 mV at tile 1) and 1.0743% on VSS, 127.9 mW on the
workload at TT with the tiles at their own run's power, line coverage
98.984% (682 of 689) and branch coverage 99.385% (323 of 325), mutants 28
of 30 and control mutants 20 of 20, and the die area goal 56,046 um2. The
run took 6,527 s, most of it in the timing audit of the ports while CI ran
beside it.

3 Project Checks and CI
-----------------------

The project's own checks were run on the same build. The floorplan and
scan checks, the four-state check at both levels, the report gate, the scan
shift simulation (2 tile chains of 514 and 32 top chains of up to 739) and
flat timing passed. Flat timing read setup +7.1 ps and hold +22.3 ps at SS,
and hold +7.9 ps at FF, in functional mode, and passed in shift mode.
``make handoff`` wrote the sixteen views and a manifest that finds both
runs' recorded inputs (39 and 34) equal to commit bf4d640 and the build.
``make check-views`` then passed: LEF against GDS at both levels (5,153
pin shapes of the top, 207 of the tile), the Liberty models of both levels
against flat timing within 2.0 ps, the netlists against the DEF that each
sign-off run read (140,112 and 22,320 statements), and every corner's SPEF
with every loaded driver annotated. The hand-off SDC names
``g_core[24].u_port.res_data[14]`` as the port budgets' reference.

CI on a clean clone of commit bf4d640 passed in 2,784 s. The final DEF and
netlist of both levels, the tile's LEF and SS Liberty, and the top's
synthesized netlist of an earlier clean clone (commit bc12181) equal the
build's byte for byte, so the runs above are on the layout that a clean
checkout builds. The GDS files carry the time they were written, so their
checksums change with every rebuild. In CI's clone of bf4d640 both GDS files
have the same records as the build's once the dates of the library and
structure headers are left out (1,721,233 records of the tile and
18,119,790 of the top, compared by a throwaway script). With the two runs'
reports copied in, ``make handoff`` and ``make check-views`` passed in that
clone as well, and its manifest names the two GDS files as the only inputs
that differ from the runs'. ``make signoff`` as a whole was not
run from a clean checkout for this release, since it would take about
three hours after the flow.
