================================
Smelt-FPU Integration Notes
================================

1 Design
========

Smelt-FPU is a hard macro of 334.80 x 167.40 um that serves the 32 cores of
one cluster as a shared FP32 pool, and the accelerator places it once in each
of its 32 clusters. It is synchronous to one clock, core_clk, at 952 ps, and
has no memory macros and no asynchronous input. The ports and their rules are
specified in the Smelt-FPU Interface, and the design in the Smelt-FPU
Specification.

2 Hand-off Views
================

The Makefile builds the views that the cluster integrator receives from one
routed database. They are listed in the following table.

============ =============================================================
View         Content
============ =============================================================
GDS          full layout of smelt_fpu with the sixteen tiles merged
LEF          abstract with pins, obstructions and the M9 supply pins
Netlist      Verilog of smelt_fpu and fpu_tile, with scan inserted
Liberty SS   timing model at SS, 0.63 V, 100 C
Liberty FF   timing model at FF, for hold
SPEF         parasitics of the top and of each tile
SDC          the block's constraints for func and shift
============ =============================================================

The Liberty models are characterized from the signed-off database, with the
port budgets of section 5 as their context. The README states whether the
views come from a database that passed sign-off.

3 Pins and Layers
=================

The pin sides and layers are given in the following table. The pin positions
themselves are those of the LEF.

=============================== ========= ============= =========================================
Pins                            Edge      Layers        Order
=============================== ========= ============= =========================================
req_*, res_* of cores 0 to 15   north     M5, M7        core 0 at the west end, 20.16 um a core,
                                                        bits in order inside a core's span
req_*, res_* of cores 16 to 31  south     M5, M7        core 16 at the west end, as on the north
core_clk, core_rst_n            west      M6            near the middle of the edge, at the spine
scan_en, scan_in, scan_out      west      M6            along the edge
VDD, VSS                        top face  M9            straps across the whole macro
=============================== ========= ============= =========================================

Each core's 157 signal pins sit inside its own span, so a core's bus to the
macro needs no crossing of another core's bus. The macro uses every layer from
M1 to M9, and the LEF obstructs them all outside the pins, so no cluster net
may be routed over the macro.

4 Clock, Reset and Scan
=======================

core_clk comes from the cluster tree to the west edge. The macro's own tree
and the tiles' trees are built inside, and the Liberty model gives the
insertion delay from the core_clk pin, which the cluster tree balances against
its cores' registers.

core_rst_n is synchronous and active low. It must stay low for at least two
cycles, and it takes effect four cycles after it is sampled. A reset drops
every op in flight, so the cores must be reset with the macro or must discard
their outstanding requests when it is reset. The exact cycles are in the
Smelt-FPU Interface, section 10.

Scan uses 32 chains on scan_in and scan_out with scan_en, shifted at up to
100 MHz in the shift mode (10 ns). The chains are built of inverting scan
flops, and the chain order and inversion are those of the scan report
delivered with the netlist.

5 Port Timing Budgets
=====================

The macro is closed with the port budgets given in the following table, at SS
with a 952 ps period. The cluster must meet the complementary share on its
side.

===================== ============================ ===============================
Ports                 Budget given to the cluster  Kept inside the macro
===================== ============================ ===============================
req_*                 input delay 430 ps           522 ps, pin to port register
req_accept, req_nack  output delay 520 ps          432 ps, register to pin
res_*                 output delay 380 ps          572 ps, register to pin
core_rst_n, scan_*    input delay 430 ps           522 ps
===================== ============================ ===============================

Each port is driven in the constraints by a BUFx2_ASAP7_75t_R and loaded with
5 fF. The cluster's share includes its launch or capture register, its wire to
the pin and its clock skew against the macro's pin registers, whose clock
arrivals lie within 30 ps of their mean. In shift mode every port has 4.0 ns
of input or output delay. Hold is met at FF with the same budgets and 8 ps of
hold uncertainty.

6 Power
=======

VDD and VSS enter on the M9 straps, which the cluster's grid must contact
along their length. The macro's static drop is at most 2% per rail (12.6 mV at
0.63 V), measured from its M9 pins, and is shared as 1.2% in the top and 0.8%
in the tiles. The drop of the cluster's grid up to those pins comes on top of
that and is the cluster's to budget.

7 Core Obligations
==================

Each core attached to the macro must replay every NACKed request until it is
accepted, keep its tags unique while in flight, resolve DYN before issue and
take every result in the cycle in which it is shown. Only core 0 can send
configuration packets. The rules are those of the Smelt-FPU Interface,
section 14.

8 Build Options
===============

The macro is built at one value of TILES_PER_GROUP, given in the README. At 2
or 3 tiles a group, req_tile is taken modulo that value, so the cores can keep
using all four codes, and the peak throughput falls in proportion.
