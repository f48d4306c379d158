r15 Tile setup margin
=====================

The released tile closed setup at +1.75 ps at SS in its sign-off run, held
by the issue inputs (``in_*`` to the ``ir_`` input registers), with the FMA
exponent path and the divider's remainder next in the flow's own timing
(+16.2 ps and +20.5 ps). The changes proposed in the run record "Worst paths
at the tile, the top and flat timing", section 5, were applied to the
tile's flow at commits fbaaaf9 to b538f8c. The tile was rebuilt to GDS and
views, and its whole sign-off run was made at commit b538f8c without
``--record``. Every check of that run passed but the comparison with the
recorded figures, which fails on the workload power.

1 Changes
---------

The changes are given in the following table.

=======  ============================================================================
Commit   Change
=======  ============================================================================
fbaaaf9  Input delay of the issue inputs 780 to 760 ps in the tile's functional SDC,
         its sign-off port budget and the top's pin budgets, with the plan's tables
ca15d53  SL twin at the scan swap for ``ir_*``, u_queue.head_valid,
         u_queue.head_entry[2:0] (out_core), ``u_fma.s2_magnitude[*]`` and
         ``u_divsqrt.remainder[*]``, and for the exponent chain (INV, four
         AO32, AND2) after detailed route
19991cf  Tile outline held at the frozen 31.32 x 62.64 um, and checked
b538f8c  Routability-driven global placement
=======  ============================================================================

The new input delay changes synthesis, which is timing driven. Against
760 ps it gives 9,654 cells and 1,230.7 um² where 780 ps gave 9,839 cells and
1,250.1 um² (synthesis of the released constraints reproduces the released
netlist exactly). Every synthesized name moves with it. The chain that the
worst-path record names ``_12133_`` to ``_12144_`` is ``_12625_``,
``_12627_``, ``_12628_``, ``_12634_``, ``_12635_`` and ``_12636_`` in the new
netlist. It was found by its connections (s2_magnitude[3] through an INV,
four AO32 that take s2_zero_count[0] to [3] in turn, and an AND2), which are
the same in both netlists, and the offsets between the names are the same
as well.

The flops take SL at the scan swap, as the input registers already did, and
keep it through the repairs, as the input registers did in the released
build. The chain is swapped after the routed repair instead, because the
repair from placement on chooses the threshold of combinational cells again
and had turned the SL cells of this chain that synthesis chose into L and R
cells. The SL twins have the same size and pin shapes (only the implant
layer differs), so the routes stand, and the stage checks both before it
swaps. The stage fails on a missing name or a cell of another kind. With the
released names on the new database it stopped with ``exponent chain: _12133_
is OR2x2_ASAP7_75t_L, not INVx1`` and exit 1, and wrote no database.

The result head's core field and valid flops were added after the first
rebuild, whose flow timing ended at -2.5 ps on u_queue.head_entry[1] to
out_core[1]. That path is three cells against the 152 ps of the output
budget, and its launch clock arrived 10 ps later than in the released tree.
Sign-off read the same path at +12.8 ps, but the report gate reads the
flow's figure.

The floorplan derived the outline from the synthesized area, so the smaller
netlist shrank the tile to 31.05 x 62.10 um. Neither the floorplan check
(1:2 only) nor sign-off's die area goal (a maximum) caught it. The outline is
now a setting, and the floorplan check holds the die to 31.32 x 62.64 um. It
was seen to fail once on that rebuild's final DEF (``FAIL outline: die is
31.05 x 62.1 um, the frozen outline is 31.32 x 62.64 um``, exit 1).

With the frozen outline the global route ended one track over the adjusted
capacity at one gcell, at about (9.1, 30.8) um west of the product columns.
Placement densities of 0.78 and 0.82 moved the overflow but did not clear
it. Routability-driven placement cleared it, and the router reported no
violation.

2 Results
---------

The sign-off run took 1,580 s at four threads. Its summary lines are the
following.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   FAIL  record       16 of 17 items passed
           fail power_mw: 4.8225, recorded as 4.9419 (within 0.0988)
   SIGNOFF FAIL fpu_tile (not signed off): 26 passed; failed: record;
   not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The power is 2.4% below the recorded figure, and the other recorded figures
lie within their 2%. The check passes once the run's figures are recorded
with ``--record``, which was not done here. Coverage (98.641% of lines and
99.262% of branches) and mutants (29 of 30, control 20 of 20) equal the
release's.

The flow's final figures and those of the sign-off runs are given in the
following table. The released figures are those of the release sign-off
run and of the released build.

=====================================  ============================  ============================
Figure                                 Release 1.0                   This run (b538f8c)
=====================================  ============================  ============================
Sign-off setup at SS                   +1.75 ps, in_operand_c[23]    +7.21 ps, in_operand_b[18]
Sign-off hold at FF                    +4.78 ps                      +6.71 ps, in_operand_b[21]
Sign-off static drop, VDD              0.22% (1.54 mV)               0.169% (1.18 mV)
Sign-off static drop, VSS              0.184%                        0.185% (1.29 mV)
Sign-off workload power (TT)           4.94 mW                       4.82 mW
Flow setup at SS                       +1.1 ps                       +5.8 ps, in_operand_b[18]
Flow hold at FF                        +3.3 ps                       +7.1 ps
Standard cells (routed)                10,937                        10,602
Cell area (routed)                     1,423.7 um²                   1,397.2 um²
Utilization, floorplan and routed      72.1%, 77.4%                  71.0%, 76.0%
SLVT share (layout targets)            23.4%                         17.6%
Global-route overflow, router DRC      0, 0                          0, 0
=====================================  ============================  ============================

The worst path of each class in the flow's own timing of the final
database (SS for setup, FF for hold) is given in the following table. The
middle column is a rebuild in a scratch copy with the 760 ps budget, the
frozen outline and routability-driven placement, but with the SL changes
of ca15d53 taken out, so it separates the new netlist from the swaps. That
rebuild also had global-route overflow.

==============================  ===========  ==============  ===========
Class                           Release 1.0  760 ps, no SL   This run
==============================  ===========  ==============  ===========
issue inputs, setup             +1.1         +1.5            +5.8
issue inputs, hold              +3.3         +8.2            +7.2
result head (out_core), setup   +10.4        -0.3            +19.4
s2 registers to s3_exponent     +16.2        +35.7           +61.7
divider remainder to remainder  +20.5        +34.0           +77.7
register to register, setup     +16.2        +15.7           +31.1
register to register, hold      +9.5         +8.9            +7.1
==============================  ===========  ==============  ===========

The exponent path now starts at s2_zero_count[0], and the worst register
path is ir_operand_a[11] to s1_product_sum[15]. The hold of the scan shift
paths that the new SL flops launch fell to +7.1 ps
(u_fma.s2_magnitude[64] to u_control.ir_tag[1]/SI), as the worst-path
record expected.

The project's tile checks were run on the same build and passed: the
floorplan check at all three stages, the layout targets, the report gate on
the tile's reports, equivalence of the final netlist with the RTL, the
four-state check, the scan shift simulation of both chains (514 flops each)
and sign-off's early run on the placed tile.

3 Where the 20 ps Went
----------------------

The issue inputs gained about 5 ps of the 20 ps at sign-off. Over the 113
issue pins the mean setup slack went from +7.4 to +12.1 ps and the mean hold
slack at FF from +10.7 to +14.3 ps. The sum of the two grew by 8.3 ps on
average, so about 12 ps of the 20 ps went into more hold buffer delay, and
the netlist holds 322 hold buffers against 313. For example in_rm[1] in the
first rebuild passed its port buffer, an AO21 and three hold buffers (70.8
ps of the three at SS) and ended at +4.5 ps of setup with +23.7 ps of hold
at FF. The smallest SL buffer that the hold repair may use adds about 9 ps
at FF and 20 to 26 ps at SS, so a path's hold can overshoot the 5 ps margin
by up to one such buffer, which costs more than twice as much setup. This
was not changed.

4 Not Checked
-------------

* The top was not rebuilt or signed off with the new tile views and pin
  budgets, and neither the hand-off views, their checks nor flat timing
  were made again. The top's share of 760 ps rests on flat timing of the
  released layout, and the report gate was run on the tile's reports only.
* ``runs/signoff.csv`` was not written, so the sign-off run's record check
  compares this run with the release's figures.
* The chain's names hold for the netlist of these constraints and RTL. A
  change to either will stop the route stage until they are found again.
* The gain of routability-driven placement was seen on this netlist only,
  and the rebuild without the SL changes still overflowed with it.
