r10 Hand-off views and their checks
===================================

The hand-off views of smelt_fpu were written by ``make handoff`` from the
signed-off layout of commit ``15421fb`` (the top's fourth whole sign-off
run, r07, and the tile's whole run). The checks of ``make check-views``
were run on them with the scripts of commit ``16e648e``. The top's views
were written again in this run, one corner a session, and came out
byte-identical to those of the signed-off build.

1 Hand-off
----------

The hand-off folder holds the views in the following table. The manifest
gives each file's size and sha256, the commit, whether the tree was clean,
and the sign-off run of each level whose recorded inputs all match the
commit and the build.

========================================  ======================================================
File                                      Source
========================================  ======================================================
``smelt_fpu.gds``                         top's final GDS, sixteen tiles merged (sign-off input)
``smelt_fpu.lef``                         top's views session at SS
``smelt_fpu.v``, ``fpu_tile.v``           final netlists with scan, fill and taps left out
``smelt_fpu_ss.lib``, ``_ff.lib``         top's views sessions, one corner each
``smelt_fpu_ss.spef``, ``_ff.spef``       extraction in the same sessions
``fpu_tile_ss.lib``, ``_tt``, ``_ff``     tile's views sessions (sign-off inputs of the top)
``fpu_tile_ss.spef``, ``_tt``, ``_ff``    extraction in the tile's views sessions
``smelt_fpu.func.sdc``, ``.shift.sdc``    committed constraints
``MANIFEST``                              written by ``scripts/handoff_manifest.py``
========================================  ======================================================

The flow makes no typical view of the top, so none is handed off. ASAP7 has
one set of extraction rules, so the SS and FF parasitics of a level differ
only in the header and in one rounded value.

The manifest read both runs as matching (39 of 39 recorded inputs of the
top, 34 of 34 of the tile, and every figure in ``runs/signoff.csv``). Given
a copy of the top's report with one RTL checksum altered, it printed:

.. code-block:: text

   smelt_fpu  NO PASSING SIGN-OFF RUN MATCHES commit 3d57b4b5a18ffe1f1e6c7dee01a9cadfaff7312b
                rtl/smelt_fpu.v differs from the run's input

A view that is not built fails the target. With a fourth tile corner named
that the flow does not make, ``make handoff`` ended with
``handoff fpu_tile_xx.lib MISSING`` and exit status 2.

2 LEF Against GDS
-----------------

``scripts/check_lef_gds.py`` reads the LEF with its own parser, which stops
on any statement it does not know, and the GDS with the KLayout module. It
compares the outline with the GDS die area and extent, and every pin shape
(name, layer and rectangle) with the GDS pin shapes and their labels. A
supply strap without a label is named through its connection to a labelled
one. Every routing layer that has shapes in the GDS must be obstructed over
them, pins aside, and a cut layer by itself or by the routing layers next
to it. The tile's LEF, which the top's flow and sign-off read, is checked
the same way.

The results are given in the following table.

==========  ===================  ==================================  ===============
Level       Outline (um)         Pins (LEF shapes, GDS shapes)       Obstructed
==========  ===================  ==================================  ===============
smelt_fpu   334.800 x 167.400    5,093 pins, 5,153 and 5,153         V0 to M9
fpu_tile    31.320 x 62.640      173 pins, 207 and 207               V0 to M5
==========  ===================  ==================================  ===============

3 Liberty Against Flat Timing
-----------------------------

``scripts/port_timing.tcl`` times one view in one session: the Liberty model
as a single instance in a wrapper, or the level's netlists with the
extracted parasitics of the flat timing (every tile's netlist and SPEF at
the top). Both contexts take the sign-off configuration's port driver
(BUFx2_ASAP7_75t_R) and load (5 fF), the SDC's 5% derates and no
uncertainty, and every port is timed from or to the clock edge at the
core_clk pin. For an input the setup figure is the latest arrival before
the capturing edge (period minus slack) and the hold figure the earliest
arrival after the launching edge. For an output the figures are the latest
and earliest clock-to-output. Scan ports are timed in shift mode and the
rest in functional mode. scan_en is held by case analysis in both modes and
is not compared.

``scripts/check_port_timing.py`` compares each port and fails where the
model is optimistic by more than 2.0 ps, where the netlist times a port
that the model does not, or where a group has no compared port. The
residue seen below stays under 1.4 ps, and 2.0 ps is a quarter of the
top's hold margin at FF (+7.8 ps in r07). Sign-off times a macro by its
Liberty under the committed SDC, whose derates then apply to the model's
arcs, and both contexts here do the same. Read without derates, the tile's
model gave clock-to-output 13.5 to 15.6 ps below the derated netlist, and
setup and hold within 0.7 ps of it, because the constraints hold the
derates of the views session and the delays do not.

The top's figures are given in the following table, in ps. The group's
figure is its worst port, and the difference is the largest optimism of
the model at any port (positive is optimistic).

==========================  ======================  =================  ======  =================  ======
Group                       Figure                  SS model / flat    Diff.   FF model / flat    Diff.
==========================  ======================  =================  ======  =================  ======
req_* inputs (3,584)        setup                   37.3 / 37.2        +0.07   -21.9 / -21.8      +0.13
req_* inputs                hold                    273.8 / 273.8      +0.34   171.6 / 171.5      +0.46
req_accept, req_nack (64)   clock-to-output max     608.5 / 608.1      -0.33   327.0 / 326.8      -0.22
req_accept, req_nack        clock-to-output min     465.3 / 465.2      +0.05   257.0 / 256.9      +0.12
res_* (1,376)               clock-to-output max     638.5 / 637.9      -0.32   337.5 / 337.1      -0.20
res_*                       clock-to-output min     458.5 / 458.4      +0.12   254.3 / 254.2      +0.15
core_rst_n                  setup                   -154.8 / -154.7    +0.04   -109.9 / -109.8    +0.12
core_rst_n                  hold                    257.7 / 257.6      -0.12   160.0 / 159.9      -0.15
scan_in (32), shift         setup                   -2.3 / -2.3        +0.04   7.8 / 7.7          +0.11
scan_in, shift              hold                    250.4 / 250.6      +1.27   162.7 / 162.8      +1.36
scan_out (32), shift        clock-to-output max     1111.1 / 1110.6    -0.34   583.1 / 582.6      -0.27
scan_out, shift             clock-to-output min     535.8 / 535.7      +0.12   288.1 / 288.0      +0.12
==========================  ======================  =================  ======  =================  ======

The tile's models against its own netlist and parasitics are given in the
following table, in ps. The TT model was compared as well, and its
differences lie between -3.49 and +0.11 ps.

================================================  ======================  =================  ======  =================  ======
Group                                             Figure                  SS model / flat    Diff.   FF model / flat    Diff.
================================================  ======================  =================  ======  =================  ======
in_* (113)                                        setup                   -54.9 / -54.9      +0.03   -31.3 / -31.2      +0.10
in_*                                              hold                    140.7 / 140.7      +0.02   81.5 / 81.4        -0.06
out_pop                                           setup                   17.9 / 17.8        -0.08   14.3 / 14.3        +0.04
out_pop                                           hold                    122.9 / 122.9      +0.04   67.3 / 67.2        -0.04
issue_ready, div_ready, out_valid, out_core (6)   clock-to-output max     301.3 / 300.9      -0.41   165.2 / 164.8      -0.22
issue_ready, div_ready, out_valid, out_core       clock-to-output min     244.2 / 244.1      +0.11   137.8 / 137.7      +0.11
out_data, out_flags, out_tag (42)                 clock-to-output max     335.8 / 335.4      -0.24   183.2 / 182.9      -0.19
out_data, out_flags, out_tag                      clock-to-output min     254.4 / 254.4      +0.11   142.6 / 142.5      +0.12
rst_n, fence_req                                  setup                   -13.6 / -13.6      +0.01   -16.1 / -16.1      +0.09
rst_n, fence_req                                  hold                    109.6 / 109.5      -0.06   63.7 / 63.5        -0.12
fenced                                            clock-to-output max     340.3 / 340.0      -0.31   186.3 / 186.0      -0.31
fenced                                            clock-to-output min     294.7 / 294.6      +0.06   162.3 / 162.2      +0.11
scan_in (2), shift                                setup                   -49.8 / -49.8      +0.03   -29.6 / -29.5      +0.10
scan_in, shift                                    hold                    130.2 / 130.1      -0.07   71.1 / 71.0        -0.12
scan_out (2), shift                               clock-to-output max     403.0 / 398.5      -4.54   204.2 / 201.5      -2.68
scan_out, shift                                   clock-to-output min     322.2 / 322.7      -0.41   169.3 / 169.5      -0.13
================================================  ======================  =================  ======  =================  ======

The tile's scan_out model is 2.7 to 4.5 ps pessimistic in shift mode,
because the views leave scan_en free and its arc is the slower of the
functional and scan paths. The top's scan_in hold is the largest optimism,
1.36 ps at FF.

4 Netlist and Parasitics
------------------------

``scripts/check_netlist_source.py`` takes the ``[files]`` DEF and netlist
of each level's sign-off configuration, and requires their sha256 to equal
what the passing run recorded, with its equivalence and gate-level
simulation checks passed. ``scripts/def_netlist.tcl`` writes the netlist of
that DEF, and the hand-off netlist must equal it when both are read as
sorted statements with sorted connections, because the two writers order
wire declarations and a macro's connections differently. For the top both
gave 140,112 statements with the sum ``1eed59df...``, and for the tile
22,320 with ``ab4fb0a5...``. The netlists that the sign-off run exported
for those checks were read once by hand and gave the same two sums.

``scripts/check_annotation.tcl`` reads each hand-off netlist with its SPEF
at every corner (the top with the tile's Liberty of that corner) and fails
on any loaded driver with no or partial parasitics. The top read 74,881
nets at SS and FF, and the tile 11,529 at SS, TT and FF, with every loaded
driver annotated.

5 Checks Seen to Fail
---------------------

Each check was run once on a damaged copy of one input, given through the
``VIEW_`` variables of the Makefile. The results are given in the
following table, and every run ended with exit status 2 from make.

=============  ====================================  =======  ===============================================
Check          Damage                                Intact   With the damage
=============  ====================================  =======  ===============================================
LEF-GDS        req_valid[0] moved 0.216 um east      PASS     ``LEF pin req_valid[0] on M5 at (12.840 167.160
                                                              12.864 167.400) has no GDS pin shape``
LEF-GDS        outline height 167.4 to 160.2 um      PASS     ``LEF outline (0.000 0.000 334.800 160.200),
                                                              GDS die area (0.000 0.000 334.800 167.400)``
LEF-GDS        M8 obstruction deleted                PASS     ``M8 is used in the GDS and not obstructed in
                                                              the LEF``, and V7 and V8 likewise
LEF-GDS        DENSITY statement added               PASS     ``statement not understood: DENSITY 50 ;``
Liberty        setup arc of req_valid[3] deleted     PASS     ``req_valid[3]: the model has no setup arc, the
               at SS                                          netlist -78.5 ps``
Liberty        res_data[100] delays 5 ps faster      PASS     ``res_* clock-to-output max: model optimistic
               at FF                                          by 4.90 ps at res_data[100]``
Netlist        NAND2 inputs swapped in the top       PASS     ``the hand-off netlist differs from the netlist
               netlist                                        of build/smelt_fpu/10_final.def``, and 2 partly
                                                              annotated drivers at each corner
Parasitics     one net deleted from the top's FF     PASS     ``1 loaded drivers without parasitics and 0
               SPEF                                           partly annotated, first rebuffer15857/Y``
=============  ====================================  =======  ===============================================

6 Run Time and What Is Not Checked
----------------------------------

``make handoff`` took 56 s with both top views written, and 11 s once they
were current. ``make check-views`` took 146 s (four threads), most of it in
the GDS reads. It is part of ``make signoff-checks`` and not of CI, whose
sign-off runs write no report for the netlist check to read.

The following are not checked:

- The LEF's pin directions and uses against the netlist, and any antenna
  data (the abstract has none).
- The Liberty models away from the sign-off driver and load, their pin
  capacitances and limits, and their power. scan_en is not compared.
- Nets in a SPEF that the netlist lacks. The netlist check covers the
  netlist, and the annotation check only the netlist's side.
- The sign-off configurations themselves, which the run does not record, so
  a change to ``signoff/*.toml`` alone still matches the run.

The LEF obstructs M1 to M9 over the whole outline, pins and M9 supply
straps included. The top's own flow reached the tile's pins through such an
abstract, but a router or grid tool that honours obstructions over pins
will not reach the M9 straps. The hand-off SDC of this run sourced the sign-off
command's SDC helper for its port references. Since commit e4421e0 the
hand-off SDC files are written by the SS views' session with the reference
register that it picked named in place of the helper, and they read back in
a session without it (reference ``g_core[24].u_port.res_data[14]`` on
the layout of 15421fb). Given an SDC without the helper's line, the writer
stops with an error.
