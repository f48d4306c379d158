r18 Pin access in the hand-off LEFs
===================================

The router's block abstract obstructs every layer in use over the whole
outline, the pins and supply straps included. Before this run the hand-off
LEF of smelt_fpu obstructed M1 to M9 over its 5,091 signal pin shapes and
its 62 M9 straps, and a tool that honours obstructions could reach neither
without a setting for it. The GDS files held the time at which they were
written, and the SDC of the timing views and that of the hand-off came from
two copies of one writer. The runs below were made on commits 0cdc008
(before) and d8e9d5f to 70e623f (after), at four threads.

1 Changes
---------

The changes are given in the following table.

=======  ==========================================================================
Commit   Change
=======  ==========================================================================
6b6bec0  ``flow/merge_gds.py`` writes the GDS header dates as zero
d8e9d5f  ``flow/lef_pin_access.py`` cuts the abstract's obstructions back around
         every pin and supply strap, for the top's hand-off LEF and the tile's LEF
83426e4  ``scripts/check_lef_gds.py`` checks pin access and the supply pins
023b80e  ``write_views_sdc`` in ``flow/views_sdc.tcl`` writes both the views' and
         the hand-off SDC, and ``write_handoff_sdc`` is gone
9c49053  The manifest gives each GDS's header dates and each LEF's pin access
70e623f  The top's flow reads the tile's uncut abstract again, and the cut copy is
         handed off as ``fpu_tile.lef``
=======  ==========================================================================

Each signal pin shape is run out to its nearest outline edge, on its own
layer, and widened by that layer's minimum spacing on both sides (0.018 um
on M3, 0.024 um on M4 and M5, 0.032 um on M6 and M7). Every signal pin of
both levels already reaches the outline, so a channel from the pin to the
edge and a cut around the pin back to the edge are the same shape here. The
script makes the cut around the pin, because it also serves a pin that stops
short of the edge. The margin lets a wire of the pin's
width land on the pin and keep minimum spacing from the rest of the
obstruction, and the block's own metal of other nets keeps the same spacing
from the pin, so none of it is bared. Each supply strap is cleared over its
shape and one minimum spacing all round (0.040 um on M9, 0.024 um on M5).
The straps were already pins with USE POWER and USE GROUND and one PORT
rectangle a strap. The script finds pins, their use and the obstructions by
reading the written LEF, and the spacings from the kit's technology LEF.

2 Obstructions After the Cut
----------------------------

The obstruction rectangles of each level before and after the cut are given
in the following table. The implant layers and the unused metals keep one
rectangle over the outline.

==========  ===================================  ===========================================
Level       Before                               After
==========  ===================================  ===========================================
smelt_fpu   one rectangle on each of M1 to M9    M4 36, M5 2,529, M6 35, M7 2,497, M9 65,
                                                 M1 to M3 and M8 one each
fpu_tile    one rectangle on each of M1 to M5    M3 11, M4 164, M5 13, M1 and M2 one each
==========  ===================================  ===========================================

3 LEF-GDS Check
---------------

``scripts/check_lef_gds.py`` now also fails where an obstruction on a
signal pin's layer overlaps the path from the pin shape to its nearest edge,
widened as in section 1, where a pin on the supply layer (M9 at the top, M5
in the tile) has a use other than POWER or GROUND, where either use is
missing, or where an obstruction overlaps a supply pin shape. It ran once
on the hand-off LEF of 0cdc008 and the tile's LEF of the same build, given
through ``VIEW_TOP_LEF`` and ``VIEW_TILE_LEF``. The first lines of the top's
report were:

.. code-block:: text

   VIEW access         FAIL  5091 signal pin shapes, 62 supply shapes on M9 (GROUND VSS, POWER VDD)
   VIEW access           pin core_clk on M4 at (0.000 83.712 0.240 83.736): the path to the west
                         edge is obstructed at (0.000 83.688 0.240 83.760)
   VIEW access           pin core_rst_n on M6 at (0.000 84.224 0.240 84.256): the path to the west
                         edge is obstructed at (0.000 84.192 0.240 84.288)
   VIEW access           and 5141 more
   LEF-GDS FAIL smelt_fpu (access)

Every one of the 5,091 signal pin shapes and 62 straps was reported. The
tile's LEF failed the same way on its 171 signal pin shapes and 36 M5
straps, first ``pin core_clk on M3 at (13.356 0.000 13.374 0.240)``. The
outline, pin and obstruction checks passed on both, and ``make
check-views-layout`` ended with exit status 2.

On the views of 70e623f both levels passed:

.. code-block:: text

   VIEW obstructions   PASS  layers used V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
   VIEW access         PASS  5091 signal pin shapes, 62 supply shapes on M9 (GROUND VSS, POWER VDD)
   LEF-GDS PASS smelt_fpu
   VIEW obstructions   PASS  layers used V0 M1 V1 M2 V2 M3 V3 M4 V4 M5
   VIEW access         PASS  171 signal pin shapes, 36 supply shapes on M5 (GROUND VSS, POWER VDD)
   LEF-GDS PASS fpu_tile

The obstruction check of the same run found no GDS metal outside the cut
obstructions and the pins, so the margins bare none of the blocks' metal.

4 Top Route With the Cut Tile LEF
---------------------------------

The top's flow was first run at d8e9d5f with the cut tile LEF, which its
floorplan and every later stage read. The router's detailed route stopped
with 7,102 violations, and the extraction of the route stage found 147
faults (nets touching other nets' metal, three open nets) and stopped the
flow. The two runs are compared in the following table.

==================================  =========================  ===============================
Figure                              Uncut tile LEF (70e623f)   Cut tile LEF (d8e9d5f)
==================================  =========================  ===============================
Router violations, by iteration     11,515 at the first, 0 at  14,545, 8,128, 7,254, 7,340,
                                    the eighth                 4,579, 7,102
Router violations at the end        0                          7,102
Layout faults at extraction         0                          147 (stage failed)
Placed cells at placement           60,407                     61,835
Routed nets with other wiring       reference                  57,870 of 57,877 with the
                                                               same name
Final setup slack at SS             +15.8 ps                   not reached
Final hold slack at FF              +6.5 ps                    not reached
==================================  =========================  ===============================

The uncut column is the rebuild at 70e623f, whose routed DEF is
byte-identical to that of 0cdc008. Of the 7,102 violations 4,971 are M4
spacing and 1,699 M5 shorts, each between a top net and a tile instance, and
6,708 lie within 0.5 um of a tile's edge, where its M3 and M4 pins are. The
shorts are 0.024 um wide M5 shapes at the tile's edge, inside its M5
obstruction, as via landings on the bared M4 pins would be. The spacing
faults are M4 wires in the pins' margins, next to the rest of the
obstruction, which the kit's rules treat as wide metal
(``USEMINSPACING OBS OFF``, 0.072 um from a wide shape on M4 and M5). With
the pins covered the router reaches them along M4 from outside the tile and
leaves no violation. The top's flow and its sign-off therefore read the tile's uncut abstract, as
before, and the cut copy is handed off as ``fpu_tile.lef`` for reference.
Rebuilt that way at 70e623f, the top's routed and final DEF are
byte-identical to those of 0cdc008, with the same final report, so the
route, the ECO and the final layout are unchanged.

5 GDS Dates
-----------

``flow/merge_gds.py`` writes the GDS with ``gds2_write_timestamps`` off, so
the BGNLIB and BGNSTR dates are zero. The hand-off copy is taken with
``cp`` and keeps the bytes. Each GDS was built twice from its DEF, the
second time after deleting it and running its make rule again. The sha256
of the two builds are given in the following table.

==================  ====================================================================
GDS                 sha256, first and second build
==================  ====================================================================
fpu_tile            ``8b46a621d488cfdd0185294310d7de976617346db3f7fa395f5eeac4fe628ed1``
                    ``8b46a621d488cfdd0185294310d7de976617346db3f7fa395f5eeac4fe628ed1``
smelt_fpu           ``f323c21ddcc3fecc8cf52b0eb2d66f21a5e50642862d406192a3f6293101077e``
                    ``f323c21ddcc3fecc8cf52b0eb2d66f21a5e50642862d406192a3f6293101077e``
==================  ====================================================================

The manifest states the dates of each GDS in the hand-off folder.

6 SDC Writer
------------

The views' SDC and the hand-off SDC of 70e623f were compared with those of
0cdc008. Every constraint line is the same. The header reads "with the port
budgets' reference register named in place of the procedure that picks it"
in the hand-off files, and the views' files no longer end in a blank line.
The tile's Liberty models at SS, TT and FF, written from the new views SDC,
are byte-identical to those of 0cdc008.

7 Not Checked
-------------

- The hand-off LEFs were not read by an integrator's router or grid tool.
  Pin access is shown by the check of section 3 alone.
- ``make check-views-netlist`` needs the passing sign-off reports of both
  levels, and no whole sign-off run was made on these commits, so ``make
  handoff check-views`` ended with exit status 2 on that check alone. Its
  other steps ran and passed: the hand-off netlists gave the same sorted
  sums as the netlists of the final DEFs (smelt_fpu 136,284 statements,
  ``1a35feb6...``, fpu_tile 21,656, ``2f903167...``), and every loaded
  driver was annotated at every corner.
- The cut was not tried with the wider margin of the kit's wide-metal rule
  (0.072 um on M4 and M5) for the top's own flow.
