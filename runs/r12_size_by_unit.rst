r12 Size by unit
================

The specification planned about 325,000 placed instances, from 18,000 a
tile and 35,000 for the top's own logic. The final layout of commit 15421fb
holds 264,190, and the layout targets fail the 10% window around the plan.
This run finds where the count comes from and gives the planned size that
follows. The tables are in the Smelt-FPU Specification, section 9.3.

Synthesis writes both levels flat, and only registers keep hierarchical
names there, so the cells by module come from a second synthesis of the
frozen RTL with every module kept (``make synth-units`` at commit 3e970b4).
Kept with optimisation across the borders, the modules add up to the flow's
own counts exactly. Built apart, they come to 8% more at the tile and 24%
more at the top, as the following lines from the two runs show.

.. code-block:: text

   UNITS PASS fpu_tile 9839 cells
   UNITS PASS smelt_fpu 28960 cells
   UNITS PASS fpu_tile 10619 cells
   UNITS PASS smelt_fpu 35832 cells

The cells that the flow adds were counted on the final databases by
instance name (``make cell-kinds`` at commit b3fc7c1), with the counting rule
of the layout targets script for placed instances.

.. code-block:: text

   KINDS fpu_tile PASS 11508 placed instances
   KINDS smelt_fpu PASS 80062 placed instances

The plan and the measured counts are compared in the following table.

==================== ============ ============ ============================
Count                Plan         Measured     Source
==================== ============ ============ ============================
Tile, synthesized    18,000       9,839        flow's synthesis
Tile, placed                      11,508       cell kinds, layout targets
Top, synthesized     35,000       28,960       flow's synthesis
Top, placed                       80,062       cell kinds, layout targets
Placed in all        about        264,190      layout targets
                     325,000
==================== ============ ============ ============================

The tile came out at 55% of its estimate, most of it the FMA, the divider
and the side path (4,806, 2,011 and 1,275 cells), and the flow adds only 11%
to it. The top's synthesis came close to its
estimate, and the flow then adds 143%, mostly repair buffers (26,038), hold
cells (7,554), port buffers (5,057) and taps and row ends (9,777). The
planned size that follows is about 11,500 a tile, 80,000 for the top and
264,000 in all. The specification's target is left as it is.

The unit count was seen to fail once on a report cut short (``UNITS FAIL
... no module fpu_tile or no design total``), and the kind count on a DEF
given as database (no verdict, make exit 2).

Not checked: the split across borders gives the crossbar and most of the
writeback to the top's own logic, and the split apart does not match the
flat totals, so neither is a layout count of a unit. The kinds rest on the
router's instance names, and a cell of an unknown name fails the count, which
did not happen. Cells that repair removed are not counted.
