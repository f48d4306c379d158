r11 Worst paths at the tile, the top and flat timing
====================================================

The tile's whole sign-off run closes setup at +1.75 ps at SS, and the top's,
which times each tile through its Liberty view, at +42.0 ps. The flat timing
of the same layout, with every tile's netlist and parasitics, gives +7.1 ps.
This record finds which paths set each figure and why the top's own run and
flat timing differ by about 35 ps.

All figures come from ``make path-classes`` (``scripts/path_classes.tcl`` at
commit 13c1719) on the final databases of the layout of commit 15421fb and
the flat timing check's netlists and parasitics of that layout. The tile and
the top are read as their final stage reads them, with the flow's own
extraction and SS and FF in one session, so they repeat the flow's final
reports (+1.1 ps and +37.2 ps) rather than sign-off's. Flat timing takes one
session a corner, as the flat timing check does, and repeats its +7.1 ps
and +7.9 ps exactly.

1 Listing
---------

Each level lists the 20 worst setup endpoints at SS and the 20 worst hold
endpoints at FF, in functional mode. The tile adds its 20 worst
register-to-register paths, which its port budgets hide. Flat timing adds
the paths that the top's own run can see (those that end in the top or
enter a tile through its pins), and both the top and flat timing list the
20 worst paths through a tile's functional pins. The columns are given in
the following table.

============  ================================================================
Column        Meaning
============  ================================================================
depth         cells on the data path after the launching register
wire          net delay over the data path delay, clock-to-output included
skew          capture clock arrival plus pessimism removal, less launch clock
              arrival; for a port, launch is the SDC's reference register
arc           launch arc, clock-to-output of a register or of a tile's model
inside        delay spent inside tiles (top and flat timing)
cross         whether the path passes a tile boundary
============  ================================================================

The script fails when an input is missing, when the session ends without
its verdict line or when a listing has fewer than 20 paths. It was seen to
fail once with a missing tile SPEF (``PATHS-ERROR tile: PATHS_SPEF names no
readable file``, make exit 2), and once with a what-if pattern that matches
no cell (``PATHS-ERROR top: the top patterns swap no cell``, make exit 2).

2 Path Classes
--------------

The classes of the 20 worst paths of each listing are given in the
following table. Slacks, skews and wire shares are ranges over the class.

=====  =====  ========  ==  ====================================  ============  =====  ====  =========  =====
Level  Check  Listing   Of  Class                                 Slack (ps)    Depth  Wire  Skew (ps)  Cross
=====  =====  ========  ==  ====================================  ============  =====  ====  =========  =====
tile   setup  all       20  issue inputs to input registers       +1.1, +4.7    3-4    <1%   -34, -30   yes
tile   setup  internal  2   s2_magnitude to s3_exponent           +16.2, +34.1  17-19  1%    -12        no
tile   setup  internal  2   divider remainder to remainder        +20.5, +23.1  22-23  0%    -6         no
tile   setup  internal  5   ir_operand_b to s1_limit              +37.5, +60.3  22-23  1%    -14, -12   no
tile   setup  internal  11  other FMA S1 and divider paths        +46.8, +66.3  15-27  1-2%  -15, -1    no
tile   hold   all       20  issue inputs to input registers       +3.3, +9.1    3-4    1-3%  +16, +19   yes
tile   hold   internal  20  scan shift, QN to SI                  +9.5, +11.2   0      1%    0, +4      no
top    setup  all       18  port tile_request to arbiter pointer  +37.2, +55.6  24-29  2-5%  -48, -24   no
top    setup  all       1   arbiter accept_count to read_word     +52.8         24     2%    -64        no
top    setup  all       1   port tile_request to accept_count     +55.7         25     5%    -23        no
top    hold   all       8   scan shift between top registers      +7.9, +10.7   0-1    0-4%  +4, +27    no
top    hold   all       12  request inputs to port registers      +9.4, +10.6   2-3    0-2%  +26, +33   no
flat   setup  all       16  s2_magnitude to s3_exponent           +7.1, +16.2   19     1%    -12        no
flat   setup  all       4   divider remainder to remainder        +20.5         22     0%    -6         no
flat   setup  outside   20  the top's 20, as listed above         +37.2, +55.7  24-29  2-5%  -64, -23   no
flat   hold   all       16  tile scan shift, QN to SI             +9.5          0      1%    +3         no
flat   hold   all       4   scan shift in the arbiters            +7.9, +9.1    0-1    1-4%  +4, +27    no
=====  =====  ========  ==  ====================================  ============  =====  ====  =========  =====

The worst path through a tile pin is given for each level in the following
table.

======  ===========  =======  ==========================================================
Check   Top (views)  Flat     Path
======  ===========  =======  ==========================================================
setup   +56.8        +57.2    tile 0 queue head to core 0's result port (res_flags[2])
setup   +74.0        +73.9    core 8's tile_request[3] to tile 7's in_operand_a[29]
hold    +55.3        +55.3    tile 0's issue_ready to its arbiter's divide_granted
======  ===========  =======  ==========================================================

The number of endpoints within 20 ps of each level's worst path is given in
the following table.

======  =====================  =====================
Level   Setup at SS            Hold at FF
======  =====================  =====================
tile    168 below +21.1 ps     645 below +23.3 ps
top     25 below +57.2 ps      5,246 below +27.9 ps
flat    53 below +27.1 ps      16,113 below +27.9 ps
======  =====================  =====================

3 The Top's Run Against Flat Timing
-----------------------------------

The two runs share no path among their worst. Every one of flat timing's 20
worst setup paths starts and ends inside one tile, and a tile's timing view
models only its boundary arcs, so no register-to-register path of a tile
reaches the top's own run. The other way round, the top's 20 worst paths all
appear in flat timing's outside listing with the same endpoints and the same
slacks to 0.1 ps (+37.2 ps to +55.7 ps).

The 34.9 ps between +42.0 ps and +7.1 ps therefore divides as the following
table shows.

==========  =============================================================  ========
Step        Cause                                                          Share
==========  =============================================================  ========
+42.0       sign-off on the top, worst path core 24's tile_request[3]
            to tile 15's arbiter pointer_upper[7]
+37.2       the same path in the flow's session, with the flow's           4.8 ps
            extraction (capture clock 331.4 ps against sign-off's 339.2)
+16.2       the tile's worst register-to-register path, u_fma              21.0 ps
            s2_magnitude[3] to s3_exponent[9], hidden in the tile's
            view and behind the tile's issue inputs in its own run
+7.1        the same path in tiles 3, 5, 8, 13 and 14 of flat timing       9.1 ps
==========  =============================================================  ========

The last step is no clock effect. The path has a skew of -12.1 ps in all
sixteen copies, with launch clocks from 382 to 399 ps and about 46.5 ps of
pessimism removal. In five tiles the router's timer adds a delay for inputs
that switch together on one full adder (``_12637_``, FAx1 carry in to carry
out), where the arrival windows of its inputs overlap. That arc reads
32.3 ps there and 23.7 ps in the other eleven tiles and in the tile's own
timing, with the same input slew and load (Tools, section 5, gives the
report). Sign-off does not time the tiles flat, so it was not checked
whether its timer would add that delay.

The tile's own worst class, its issue inputs at +1.1 ps, is a budget and no
limit in flat timing. The inputs count 780 ps from the SDC's reference
register at 195.8 ps (late), and the input registers capture at 161 to
165 ps (early), which gives the -32 ps of skew. In flat timing the same pins
are reached with 73.9 ps to spare at SS and 99.3 ps of hold at FF (the flat
check's issue crossing).

4 The Tile's Views at the Boundary
----------------------------------

The Liberty views agree with flat timing to within 0.4 ps on every path
through a tile pin, so the model is not the cause of the difference. Their
arcs fold the tile's own clock tree into each figure, as the following table
shows for the two worst crossings. The tile's clock pin is reached at
176.5 ps (tile 7) and 216.0 ps (tile 0) in both runs.

==================================  =======================  ==================================
Figure                              Model (views)            Flat timing
==================================  =======================  ==================================
tile 7 in_operand_a[29], setup      -49.1 ps against the     register setup 14.2 ps, pin to D
                                    tile's clock pin         93.8 ps, less 157.2 ps of tile
                                                             clock (333.7 ps), -49.2 ps
tile 0 out_valid, clock to output   297.4 ps (rising), the   182.3 ps of tile clock, 70.2 ps
                                    path at _29950_ at       clock-to-Q, 29.6 ps to the port
                                    569.8 ps                 buffer's output (falling), the
                                                             path at _29950_ at 569.4 ps
==================================  =======================  ==================================

The two runs leave tile 0 by different edges of out_valid and join at the
OR2 ``_29950_`` in the top, where they differ by 0.4 ps.

The views leave scan_en free, so in the top's timing each tile's scan_out
also has an arc to its lockup latch, +39.8 ps of hold at FF (tile 5,
scan_out[1]). Flat timing holds scan_en low and does not time that path in
functional mode. This was seen with the first form of the script (commit
e5e9d31), whose crossing listing took every tile output.

5 The Next 20 ps
----------------

None of the changes below was applied in the flow. Each names the paths
that call for it. The threshold changes were judged with the script's
what-if, which swaps named cells for their SL twins in place on the same
parasitics before it lists the paths (commit 3cd1e47), with the following
settings.

.. code-block:: text

   PATHS_SL_TILE='u_fma.s2_magnitude* u_divsqrt.remainder* _12133_ _12135_
                  _12136_ _12142_ _12143_ _12144_'
   PATHS_SL_TOP='g_tile*u_arbiter.pointer_upper*'

It swapped 110 cells a tile and 126 of the top's 128 pointer_upper flops,
with the results given in the following table.

======  ============  ============  ===========  ==========
Level   Setup before  Setup after   Hold before  Hold after
======  ============  ============  ===========  ==========
tile    +16.2         +37.7         +9.5         +2.4
top     +37.2         +45.0         +7.9         -2.1
flat    +7.1          +28.6         +7.9         -2.1
======  ============  ============  ===========  ==========

The tile's figures are its register-to-register paths, since its issue
inputs stay at +1.1 ps. The hold figures fall because the faster flops
launch scan shift paths. In the tile the worst is u_divsqrt.remainder[14]
to s4_data[2]/SI, and in the top tile 3's arbiter pointer_upper[6] to
accept_count[31]/SI.

5.1 Tile
~~~~~~~~

Setup at SS is held by the issue inputs (168 endpoints below +21.1 ps). Each
path is an optional hold buffer, the port buffer and the input register's
AO32 mux, for example in_operand_c[23] through hold1651 (BUFx4, 41.0 ps),
input566 (BUFx3, 18.8 ps) and _18667_ (AO32x1, 32.0 ps). The hold buffers
stay because the same paths have +3.3 to +9.1 ps of hold at FF, and a later
clock at the input registers would take its gain back from that hold. The
tile's share of the issue split therefore has to grow. Flat timing shows
the top reaching these pins with 73.9 ps to spare (core 8's tile_request[3]
to tile 7's in_operand_a[29]), so moving 20 ps of the split from the top
(780 to 760 ps) to the tile (172 to 192 ps) leaves the top +53.9 ps. It is a
change of the specification's port budget (input_ns of in_* in the tile's
sign-off configuration) and of the tile's SDC.

With that budget the FMA exponent path binds at +16.2 ps, so the tile needs
the flat timing fixes of 5.3 as well for the full 20 ps. Hold at FF (645
endpoints below +23.3 ps) sits on the same inputs and has no other remedy
than a minimum input delay above 0 ps, which the specification's port limit
forbids today. Flat timing shows at least 99.3 ps of it at FF.

5.2 Top
~~~~~~~

Setup at SS is held by the arbitration path (25 endpoints below +57.2 ps).
Three changes are available, and together they give 20 ps on the 18
pointer_upper paths.

* Threshold of the capturing flops. Of the 128 arbiter flops
  pointer_upper[*], 70 are SDFHx1_R and 56 SDFHx1_L. The two worst paths
  end on RVT flops with 23.0 and 23.4 ps of setup, against about 13 ps for
  the tile's SL input registers. The top's scan swap (``flow/top/scan.tcl``)
  would take the SL twin for names that match ``^pointer_upper\[``, as the
  tile's swap already does for ``^ir_``. The what-if gives +7.8 ps (+45.0)
  and takes the scan shift paths that these flops launch to -2.1 ps of
  hold at FF, so hold repair on those SI pins must follow.
* Buffering of tile_request. Core 24's tile_request[3] at (190.2, 8.4) um
  reaches tile 15's arbiter at about (289, 32) um through rebuffer28136
  (x 200.2), rebuffer28138 and rebuffer28137 (x 221), then rebuffer14043 back
  at x 191.7, which costs 87.5 ps in four buffers (sign-off's setup report)
  and a detour of about 60 um. Core 8's tile_request[2] takes 81.0 ps in
  rebuffer13879, 13880 and 46458. Removing these buffers by name in the
  routed ECO (``flow/top/eco.tcl``) and repairing the nets again should
  leave one branch along the band for each arbiter, about 50 ps for 98 um
  at the plan's 0.5 ps a micron.
* Clock arrival. The arbiters' registers capture at 322 to 333 ps and the
  port registers launch at 373 to 405 ps. A clock 20 ps later at
  pointer_upper[*] leaves +51.1 ps on paths from them (now +71.1 ps) and
  +35.6 ps of hold at their D pins at FF (now +55.6 ps). Their SI pins fall
  from +11.9 to about -8 ps (core 17's tile_request[2] to tile 9's
  pointer_upper[3]) and need hold repair on SI alone, which costs no
  functional setup. The ECO's own repair already moved seven late clocks in
  r06, so raising eco_setup_margin from 5 to 25 ps in
  ``flow/top/settings.tcl`` lets it work on these 25 endpoints.

After the arbitration class the counter read binds at +52.8 ps (tile 10's
arbiter accept_count[0] to group 2's read_word[13], skew -63.9 ps, launch at
405.0 ps and capture at 327.9 ps). The last 4.4 ps of the 20 need a later
clock at the group_config read_word flops, whose SI hold of +12.1 ps takes
the same SI repair.

Hold at FF has 5,246 endpoints below +27.9 ps. The worst of them are scan
shift paths of zero or one cell and request inputs behind hold buffers. A
hold margin of 25 ps in place of 5 ps would add delay cells on most of them
in the bands, which r05 and r06 found crowded, so it is not proposed.

5.3 Flat timing
~~~~~~~~~~~~~~~

Setup at SS is held by the FMA exponent path in all sixteen tiles and then
the divider's remainder (53 endpoints below +27.1 ps). The exponent path is
given in the following table (tile 3, flat timing).

================================  ====================  ======  =========
Cell                              Type                  Delay   Out slew
================================  ====================  ======  =========
u_fma.s2_magnitude[3]             SDFHx1_R, CLK to QN   110.5   72.0
_12133_ to _12144_                INV, four AO32, AND2  266.9
_12209_, remap806 (14 loads)      AO221, AO21x2_SL      77.6    61.9
rebuffer2316 (5 loads, 7.0 fF)    INVx1_SL              53.3    83.8
_12595_ to _12617_, _12637_       six FAx1_L carries    248.3
_12634_, _12640_ to _12644_       MAJ, OR2, INV, AO331  123.6
================================  ====================  ======  =========

The launching register is an RVT flop that takes 110.5 ps to drive 3.7 fF,
where the top's SL port registers take 55 to 61 ps into 1.8 to 2.8 fF. Its
SL twin alone gives only 7.3 ps in the tile's own timing (+23.5 ps),
because the path then starts at u_fma.s2_zero_count[0], already an
SDFHx3_SL, and runs through the same logic. The chain of four AO32x1 in R
and L (``_12135_`` to ``_12143_``, 204.6 ps) with its INV and AND2 is what
these paths share. With that chain in SL as well, the what-if gives
+28.6 ps in flat timing and +37.7 ps in the tile, where the next class is
ir_operand_b[26] to s1_limit[4]. In flat timing the exponent path still
binds, from s2_zero_count[0], in the five tiles where the router's timer
adds its delay on ``_12637_``. The carries and rebuffer2316 no longer bind
in the tile.

The same change covers the divider's remainder path (+20.5 ps), whose
launching and capturing flops are SDFHx1_R with 95.1 ps of clock-to-output
and 36.3 ps of setup, with nine FAx1_L carries between them. The flops go
SL by extending the tile's ``input_registers`` pattern to
``^(ir_|s2_magnitude\[|remainder\[)`` in ``flow/tile/settings.tcl``. The
six chain cells keep their names while the RTL is frozen, and a swap by
name after the tile's detailed route (as the top's routed ECO does) needs
no new wires, since each SL twin has the same footprint and pins. The 110
cells a tile add 1.0% to an SLVT share of 23.4%, against a limit of 35%.
The hold of the scan shift paths that the new SL flops launch falls from
+9.5 ps to +2.4 ps at FF, still above 0.

Hold at FF in flat timing is the scan shift paths of the tiles (+9.5 ps in
every tile) and of the arbiters (+7.9 ps). There are 16,113 endpoints below
+27.9 ps, so 20 ps more of hold is not proposed.

6 Not Checked
-------------

* No proposed change was applied in the flow. The what-ifs swapped cells in
  place, with no placement, legalization or repair after them, and the
  buffer tree and clock changes of 5.2 were not timed.
* Sign-off's timer was not run on these listings. The tile and the top read
  as their flow reads them and give +1.1 ps and +37.2 ps, where sign-off
  gives +1.75 ps and +42.0 ps.
* The SDC takes its reference register for the port budgets as it is read,
  and the choice differs between sessions. The request inputs' hold at FF
  reads +9.4 ps in the top's session and +16.3 ps in flat timing for
  req_operand_a[779] to core 24's payload[80], because the reference's early
  arrival is 188.9 ps in one and 195.8 ps in the other.
* Why the input windows of ``_12637_`` overlap in five tiles and not in the
  others was not traced.
* The top was read with the tile's views as the build holds them now,
  written after the top's sign-off run by the views' change of commit
  ac25457. They were not compared with the views that run read.
* Shift mode was not listed.
