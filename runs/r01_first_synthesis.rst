r01 First synthesis and the tile count
======================================

Both levels were synthesized at full size from the first complete RTL, with the
project's synthesis script (LVT, RVT and SLVT at SS, registers kept under their
RTL names). The tile came to 9,475 cells and 1,220.8 um2, about half of the
18,000 cells and 2,200 um2 that the plan had estimated. The top alone, with the
sixteen tiles as black boxes, came to 29,606 cells.

The placed design holds about 242,000 instances (r03 and the target script):
the top's 54,581 placed cells and sixteen tiles of about 11,700 placed cells
each, taps and buffers included. That is about 25% short of the 325,000 in the
specification.

TILES_PER_GROUP stays at 4, the largest value the specification accepts, since
every smaller value moves the count further from 325,000. The design is not
padded to reach the figure. The tile outline and the die were derived from the
measured area instead of the plan's estimate, which gave a tile of
31.05 x 62.10 um and a die of 323.46 x 161.73 um at this run. The RTL as it
stands now gives 31.32 x 62.64 um and 325.62 x 162.81 um.

The following table gives the counts of this run.

=====================  ===========  ============  ==============
Level                  Cells        Area (um2)    Registers
=====================  ===========  ============  ==============
fpu_tile               9,475        1,220.8       1,028
smelt_fpu (own logic)  29,606       about 4,100   7,130
=====================  ===========  ============  ==============

Not run here: a count at TILES_PER_GROUP of 2 and 3 through placement. A
synthesis of the top alone gave 20,180 cells at 2 and 26,153 at 3.
