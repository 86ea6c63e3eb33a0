.. ============================================================================
.. ir_report.rst   Static IR drop of the core supply rails
.. ============================================================================

=========================================
EFMD decoder chip: static IR drop report
=========================================

``efmd_chip`` is a 3.58 mm die in IHP SG13G2 with a 1.2 V core fed from six VDD and six VSS pads in one
ring. The core is an L around the reserved north-west quarter. Its supply runs from the bond pads through the
pad cells to a ring around the L, over a mesh on TopMetal1 and TopMetal2, and down through via stacks to the
cells' Metal1 rails. This report gives the static drop of both rails in the power virus workload, the maps,
and the hot spots that were found and cleared.

The figures come from three routed layouts, each named by its run in ``runs/``. Run 6 has the first grid and
the back end of commit 75873dd. Run 9 has the pad links and band cut of section 3 and the back end of commit
3912c40. Run 10, the closing layout of commit 132041a, has run 9's netlist and grid and adds the trunk node
spread of section 5.2. Runs 9 and 10 are recorded in ``runs/09_ir_hotspots.rst``.

1 Workload and power
====================

Power comes from the testbench's virus run (``+test=virus`` in ``tb/efmd_tb.sv``): random channel bits
between valid syncs and Data IDs, and noise on the wobble input, with the core clock at 9.433 ns. The sign-off
command simulates the final netlist over the whole run (2.97 ms), annotates every pin's activity, and computes
power in func mode at the typical corner (1.2 V, 25 C) with extracted parasitics. Glitches are not counted.
The locked limits name this workload, so the drop limit applies to it.

The power of runs 9 and 10 is split by unit below, from the sign-off command's ``power/instances.tsv`` of
each. The clock tree row holds the top-level tree (trunk, branch, tap and balance cells). Clock cells inside a
unit count with the unit.

=====================  ===========  ===========
Unit                   Run 9 (mW)   Run 10 (mW)
=====================  ===========  ===========
Clock tree             5.59         5.61
``u_wob``              4.58         4.57
``u_fb`` with SRAMs    4.34         4.35
``u_sync``             1.71         1.72
``u_fe``               0.66         0.66
``u_host``             0.50         0.50
``u_cmd``              0.33         0.34
Repair buffers         0.33         0.33
``u_efm``              0.30         0.30
``u_status``           0.29         0.29
``u_bist``             0.17         0.17
``u_clk``              0.07         0.07
Other cells            0.01         0.01
Core                   18.88        18.93
Pad cells              3.96         3.96
Total                  22.84        22.89
=====================  ===========  ===========

In run 10 the ten SRAMs draw 0.02 mW together. The pad cells' own power is left out of the drop, as section 7
says.

2 Limit and method
==================

The limit is a static drop of 2 % (24 mV) on each rail at 1.25 times the workload power. Static drop is
linear in current, so every drop in this report is the solver's drop times 1.25, and the sign-off check holds
the workload itself to 1.6 %.

The solver is OpenROAD's PDNSim as the sign-off command's ir check runs it. Each rail is fed at its six bond
pads on TopMetal2, cell currents come from the power of each instance, and resistances are the kit's. The
via resistances decide the local drop: a single cut of Via1 to Via4 is 20 ohm, of TopVia1 4 ohm and of
TopVia2 2.2 ohm.

Hot spots, their clearing and the end of the rounds follow section 12 of the specification. Hot spots are
named by rail and size, largest first. ``scripts/ir_map.py`` draws the maps. ``scripts/ir_hotspots.py`` lists
each hot spot with the power of the cells under it by unit, the clock cells within 20 um of its worst pin,
the distance to the rail's nearest supply pad, any comb SRAM beside it and the distance from the inside
corner of the L. Given the list of an earlier layout, it reports each earlier hot spot as cleared or kept,
and fails if one is kept.

3 Power grid
============

The grid of runs 9 and 10 is listed below. The south and north pad links and the cut straps in the band along
the reserved corner are new against run 6.

==========================  ===============================================================================
Element                     Runs 9 and 10
==========================  ===============================================================================
Ring                        10 um on TopMetal1 (vertical) and TopMetal2 (horizontal), 3 um apart, around
                            the L including its two inner edges
Mesh                        4 um straps at 75.6 um, TopMetal1 vertical and TopMetal2 horizontal
Cell rails                  Metal1 0.44 um along every row, via stacks to each TopMetal1 strap
Pad links, west and east    TopMetal2 straps from every pad cell's rails to the ring (grid tool)
Pad links, south and north  VDD 65 um wide on TopMetal2 from each VDD pad's TopMetal2 rail to the outer
                            ring. VSS about 60 um wide on TopMetal1 from each VSS pad's rail to the inner
                            ring, with a TopVia2 array of its full width
Band along the reserved     No mesh strap within the 40 um band between the reserved corner and the L.
corner                      The TopMetal2 strap along it starts 5 um inside the east arm
SRAM straps                 Metal5 and TopMetal1 (unrotated) or TopMetal1 (rotated), 3 um at 30 um
==========================  ===============================================================================

4 Results
=========

The worst drop of each rail at 1.25 times the workload power is given below, with the place of the worst pin
in microns from the lower left corner of the die.

==================  ==========================  ==========================  ==========================
Figure              Run 6                       Run 9                       Run 10
==================  ==========================  ==========================  ==========================
VDD worst           4.11 mV (0.34 %)            2.33 mV (0.19 %)            2.44 mV (0.20 %)
VDD at              (1803, 798), south arm      (1875, 798), south arm      (1875, 798), south arm
VDD mean            2.28 mV                     1.04 mV                     1.05 mV
VSS worst           3.33 mV (0.28 %)            2.43 mV (0.20 %)            2.13 mV (0.18 %)
VSS at              (1241, 771), south arm      (2749, 1693), by SRAM 5     (2750, 1693), by SRAM 5
VSS mean            1.80 mV                     0.93 mV                     0.94 mV
Inside corner VDD   1.89 mV                     2.14 mV                     2.09 mV
Inside corner VSS   1.58 mV                     1.54 mV                     1.71 mV
==================  ==========================  ==========================  ==========================

Every rail of run 10 keeps about 90 % of the limit in hand. The drop of the inside corner at (1830, 1750) is that of the
worst pin within 20 um of it. In run 10 it is 2.09 mV on VDD, in hot spot VDD-1, and 1.71 mV on VSS, in hot
spot VSS-16. It was in no hot spot in run 6, when the south arm's drop was higher.

5 Hot spots
===========

5.1 Pad links and band cut (run 6 to run 9)
-------------------------------------------

The hot spots of run 6 are listed below with their cause. "Run 9" is the worst drop over the same tiles in
run 9, against run 6's threshold (3.29 mV on VDD, 2.67 mV on VSS).

=======  ======================  =====  ========  =============================================  =========
Name     Box (um)                Tiles  Run 6     Cause                                          Run 9
=======  ======================  =====  ========  =============================================  =========
VDD-1    1140-2360 x 360-950     5022   4.11 mV   South arm fed along the ring from the west     2.33 mV
                                                  and east corners only, with no pad link on
                                                  the south edge. 9.3 mW under it, 47 % from
                                                  ``u_wob``
VDD-2    2310-2340 x 1310-1320   3      3.42 mV   Comb channel of SRAMs 4 and 5 with one VDD     1.55 mV
                                                  strap 60 um away, 56 uW of clock cells
VDD-3    1150-1170 x 600-610     2      3.30 mV   Edge of VDD-1, no local load                   1.05 mV
VSS-1    1140-2270 x 380-940     4463   3.33 mV   As VDD-1, 8.9 mW under it                      2.22 mV
VSS-2    2270-2310 x 830-840     4      2.68 mV   Clock cells of tap 4 and the host tree         1.51 mV
VSS-3    1150-1180 x 610-620     3      2.68 mV   Head buffer of the ``clk_fe`` tree             1.02 mV
=======  ======================  =====  ========  =============================================  =========

All six were cleared by the south and north pad links, which carry each supply pad's current to the ring
beside it. Before them the west and east pad rows fed the whole ring (10.3 mA of the 15.9 mA of VDD came in on
the east edge), so the middle of the south arm was the point electrically farthest from the supply. Runs 6 and
9 also differ in netlist and back end, but the pad links alone, put into run 6's own layout, gave 2.46 mV on
VDD and 1.97 mV on VSS (``runs/09_ir_hotspots.rst``). The mesh straps in the band along the reserved corner
were cut at the same time, because the decks of run 6 found TM1.b and TM2.bR faults there and the router had
one fault.

5.2 Trunk node spread (run 9 to run 10)
---------------------------------------

Run 9 had 13 hot spots on VDD and 5 on VSS. Six of them had a trunk node of the clock tree within 25 um of
their worst pin. At each of the eleven nodes the trunk, branch and tap buffers and the root of the tap's tree
stood within about 20 um of each other and drew 50 to 115 uW from two or three rows. In run 10 the clock tree
script places each node's trunk buffer four rows (15.12 um) above the node and its branch buffer four rows
below. The six are listed below with the worst drop over the same tiles in run 10, against run 9's threshold
(1.86 mV on VDD, 1.94 mV on VSS).

=======  ======================  =====  ======  ========  ========  ========
Name     Box (um)                Tiles  Tap     Run 9     Run 10    State
=======  ======================  =====  ======  ========  ========  ========
VDD-5    1790-2140 x 660-680     40     1       1.98 mV   2.05 mV   kept
VSS-1    2740-2840 x 1690-1700   10     9       2.43 mV   2.13 mV   kept
VSS-2    1820-1890 x 800-810     7      2       2.22 mV   1.99 mV   kept
VSS-3    2420-2480 x 2200-2210   6      10      2.21 mV   1.81 mV   cleared
VSS-4    2080-2120 x 670-680     4      1       2.05 mV   1.92 mV   cleared
VSS-5    2750-2780 x 1180-1190   3      6       2.30 mV   1.57 mV   cleared
=======  ======================  =====  ======  ========  ========  ========

The spread lowered the VSS worst by 0.30 mV and the VSS drop around eight of the eleven nodes, by up to
0.50 mV. On VDD the drop around seven nodes rose, by up to 0.16 mV. At tap 2 the branch buffer (53 uW) moved
down onto the row that shares its VDD rail with the VDD worst pin and with a level buffer of the same tree
(53 uW) 37 um away, and the VDD worst rose from 2.33 to 2.44 mV. Of the other twelve hot spots of run 9,
VDD-13 is cleared. The eleven others, in the middle of the south arm, at the inside corner and on tap trees in
the east arm, are kept, since the VDD drop there changed by at most 0.16 mV. ``ir_hotspots.py`` therefore
fails on run 10 with 14 of run 9's 18 hot spots kept. The rounds end with run 10: both rails stay near a
tenth of the limit, and the grid changes of run 9 that lowered the drop further cost setup in their layouts
(``runs/09_ir_hotspots.rst``).

5.3 Hot spots of run 10
-----------------------

Run 10 has 15 hot spots on VDD (over 1.95 mV) and 22 on VSS (over 1.71 mV). They fall into the three groups
below.

=============================  ===============================  ==========  ==========================================
Place                          Hot spots                        Worst       Cause
=============================  ===============================  ==========  ==========================================
Middle of the south arm,       VDD-2 to 7, 9 to 11, 13 to 15;   2.44 mV     Dense current of ``u_wob`` and ``u_sync``
under the comb (x 1350 to      VSS-1 to 10, 12 to 14, 20        (VDD-2),    (37 and 53 mW/mm2 under VSS-1 and VSS-2
2170 um, y 640 to 940 um)                                       1.99 mV     against 6 on average) and the trees of
                                                                (VSS-1)     taps 0 to 3, with 35 to 130 uW of clock
                                                                            cells within 20 um of the worst pin in 19
                                                                            of the 26. They lie 650 to 1020 um from
                                                                            the nearest south supply pad
Inside corner of the L         VDD-1, VSS-16                    2.09 mV,    ``u_efm``, frame buffer and clock cells
                                                                1.71 mV     (46 mW/mm2 under VDD-1), 1710 um from the
                                                                            nearest supply pad, close to the farthest
                                                                            core point (1754 um)
Clock nodes and tap trees in   VDD-8, 12; VSS-11, 15, 17 to     2.04 mV,    Trunk nodes of taps 4, 6, 8 and 10, and
the east arm and beside SRAM   19, 21, 22                       2.13 mV     level buffers of tap 9 (81 uW beside the
5                                                               (VSS-11)    top of SRAM 5), 0.2 to 0.7 mV over their
                                                                            surroundings
=============================  ===============================  ==========  ==========================================

The hot spots of the south arm are broad and stand up to 0.6 mV over the tiles around them. Those of the
east arm are 2 to 12 tiles each.

6 Maps
======

The maps share one colour scale from 0 to 5 mV, with the worst pin crossed. Dark grey marks tiles without a
supply pin (SRAMs, the reserved corner and the space outside the pad ring). White outlines mark and name the
hot spots of each map against its own threshold.

.. figure:: ../runs/ir/run6_VDD_ir.png

   VDD, run 6.

.. figure:: ../runs/ir/run6_VSS_ir.png

   VSS, run 6.

.. figure:: ../runs/ir/run9_VDD_ir.png

   VDD, run 9.

.. figure:: ../runs/ir/run9_VSS_ir.png

   VSS, run 9.

.. figure:: ../runs/ir/run10_VDD_ir.png

   VDD, run 10.

.. figure:: ../runs/ir/run10_VSS_ir.png

   VSS, run 10.

7 What the analysis leaves out
==============================

The analysis is static and covers the core rails VDD and VSS from the bond pads inward. It leaves out:

- the pads' own resistance and the pad ring, which the solver joins inside each pad cell, so that the six
  bond pads of a rail act as one ideal source;
- bond wires, package and board;
- the pad cells' own current (3.96 mW in the workload of run 10) and the I/O supplies IOVDD and IOVSS;
- dynamic drop from switching current peaks, and the decoupling that the fill and the SRAMs give;
- glitch power, since the activity comes from a run without cell delays;
- the SRAMs' internal supply, which ends at their LEF pins;
- power at the slow and fast corners;
- current density and electromigration, which the sign-off check writes out but does not judge.
