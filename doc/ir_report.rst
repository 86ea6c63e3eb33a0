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
the hot spots that were found and cleared, the SRAMs' access power and the project's own drop check.

The figures come from three routed layouts, each named by its run in ``runs/``. Run 6 has the first grid and
the back end of commit 75873dd. Run 9 has the pad links and band cut of section 3 and the back end of commit
3912c40. Run 10, the closing layout of commit 132041a, has run 9's netlist and grid and adds the trunk node
spread of section 5.2. Runs 9 and 10 are recorded in ``runs/09_ir_hotspots.rst``. Run 11, the release 1.0
run, has run 10's layout. The development run has the release 1.0 layout and the virus run of commit 4ccfce2
with its power window (section 1). Its figures are marked "dev.". Run 13, the recording run of release 1.1
(commit 92ec49a, ``runs/13_release_1_1.rst``), has the 1.1 layout, with spare cells and the clock transition
limit, and the same virus run. Section 10 gives its figures. Runs 16 to 20 are the layouts of release 1.2, with the pad links split
for the kit's extra DRC rules and a third round of hot spots (section 11); run 20, the recording run, has
the release layout. Run 22 is the recording run of release 1.3, a metal-only ECO on release 1.2 that clears
the hot spots left by round 3 (section 12).

1 Workload and power
====================

Power comes from the testbench's virus run (``+test=virus`` in ``tb/efmd_tb.sv``, section 7.1 of the
specification): random channel bits between valid syncs and Data IDs, and noise on the wobble input, with the
core clock at 9.433 ns. The sign-off command simulates the final netlist, annotates every pin's activity and
computes power in func mode with extracted parasitics. Glitches are not counted. Power, and with it every
drop in this report, is taken at the typical corner (1.2 V, 25 C). Section 9 gives the fast corner's as a
sensitivity. The locked limits name this workload, so the drop limit applies to it.

Runs 9 to 11 counted activity over the whole run (2.97 ms). In its first half block A filled with the host
link idle, and the drain overlapped the fill only in the second half, so SRAMs 6 to 9 were never read. The
development run counts it over the run's power window (``[power]`` in ``signoff/efmd_chip.toml``), two block
periods of 2.956 ms from 121.7 us to 3,077.2 us, in which both blocks fill once and drain once.

The power of runs 9, 10, 13 and the development run is split by unit below, from the sign-off command's
``power/instances.tsv`` of each. Run 11 has run 10's figures to 0.01 mW. The clock tree row holds the top-level tree (trunk, branch, tap and balance cells). Clock cells inside a
unit count with the unit.

=====================  ===========  ===========  ============  ============
Unit                   Run 9 (mW)   Run 10 (mW)  Dev. (mW)      Run 13 (mW)
=====================  ===========  ===========  ============  ============
Clock tree             5.59         5.61         5.61           5.56
``u_wob``              4.58         4.57         4.58           4.57
``u_fb`` with SRAMs    4.34         4.35         4.37           4.53
``u_sync``             1.71         1.72         1.72           1.72
``u_fe``               0.66         0.66         0.66           0.64
``u_host``             0.50         0.50         0.52           0.54
``u_cmd``              0.33         0.34         0.34           0.41
Repair buffers         0.33         0.33         0.34           0.33
``u_efm``              0.30         0.30         0.30           0.31
``u_status``           0.29         0.29         0.29           0.29
``u_bist``             0.17         0.17         0.17           0.18
``u_clk``              0.07         0.07         0.07           0.07
Other cells            0.01         0.01         0.01           0.01
Core                   18.88        18.93        18.98          19.16
Pad cells              3.96         3.96         4.07           4.07
Total                  22.84        22.89        23.05          23.23
=====================  ===========  ===========  ============  ============

In run 10 the ten SRAMs draw 0.02 mW together, and 0.02 mW in the development run. These SRAM figures are
wrong: the sign-off command's power tool charges an SRAM access at the product of the enable duties, and the
access counts give 0.56 mW in run 11 and 0.72 mW in the development run (section 8). With them the core of the
development run draws 19.68 mW. The pad cells' own power is left out of the drop, as section 7 says.

2 Limit and method
==================

The limit is a static drop of 2 % (24 mV) on each rail at 1.25 times the workload power. Static drop is
linear in current, so every drop in this report is the solver's drop times 1.25, and the sign-off check holds
the workload itself to 1.6 %.

The solver is OpenROAD's PDNSim as the sign-off command's ir check runs it. The project's own check of
section 8.3 solves the same grid on the router's solver. Each rail is fed at its six bond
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
- power at the slow corner, and at the fast corner but for the sensitivity of section 9;
- current density and electromigration, which the sign-off check writes out but does not judge.

8 SRAM access power
===================

8.1 Weighting in the power tool
-------------------------------

The typical Liberty of the SRAM macro gives its clock pin ``A_CLK`` a rise energy for each state of the
enables: 110.92 pJ with ``A_MEN`` and ``A_WEN`` high (a write), 91.83 pJ with ``A_MEN`` and ``A_REN`` high (a
read), 0.50 pJ and 0.44 pJ with ``A_WEN`` or ``A_REN`` high alone, and none when idle. The power tool that
the sign-off command runs (OpenSTA in OpenROAD) takes the probability of each state as the product of the
pins' duties, as if the three enables were independent. In run 11 ``A_MEN`` of SRAM 0 is high 0.658 % of the
time, ``A_WEN`` 0.325 % and ``A_REN`` 0.334 %. A write is then charged at 0.658 % x 0.325 % of the clock
edges in place of 0.325 %, 150 times too little, while the states with ``A_WEN`` or ``A_REN`` high alone,
which never occur, are charged.

``scripts/sram_power_probe.tcl`` reads run 11's layout, parasitics, port loads and activity annotation in
OpenROAD as the sign-off command's power check does, and reports SRAM 0 with one enable duty changed at a
time. Its figures are given below.

=========================  =============  ===========
Activity of SRAM 0         Internal (uW)  Total (uW)
=========================  =============  ===========
Run 11, as annotated       1.616          2.414
``A_MEN`` duty x 2         2.079          2.877
``A_MEN`` duty x 10        5.777          6.575
``A_MEN`` duty 1           71.374         72.172
``A_MEN`` duty 0           1.155          1.953
``A_WEN`` duty x 2         2.038          2.836
``A_WEN`` duty 0           1.196          1.993
``A_REN`` duty x 2         1.985          2.783
``A_REN`` duty 0           1.249          2.047
=========================  =============  ===========

The share that follows ``A_MEN`` (0.462 uW) is linear in its duty and reaches 70.2 uW at duty 1, where the
product of the duties equals the true share of writes and reads. ``A_WEN`` carries 0.421 uW, which is
0.251 uW of writes weighted by the product and 0.171 uW for the state with ``A_WEN`` high alone. The sign-off
power thus misses almost all of the SRAMs' access energy.

8.2 Access counts
-----------------

In ``sram_pin_stage`` the RTL registers ``A_MEN`` as the OR of the write and read selects of the macro and
``A_WEN`` and ``A_REN`` as the selects themselves, and the assertion ``ports_apart`` keeps the two selects
apart. All three are flops on the core clock, which also drives ``A_CLK``, so each holds its value for a
whole period and is sampled once, at the macro's rising edge. The duty times the clock frequency (half the
transition density of ``A_CLK`` in the annotation) is then the count of writes or reads a second, and the
``A_MEN`` duty must be the sum of the other two. ``scripts/sram_power.py`` checks that sum on every SRAM,
and adds count times energy to the instance's power from ``power/instances.tsv``. It keeps the tool's own
figure of about 2 uW, which overstates each SRAM by about 0.8 uW. The counts and powers are given below.

=====  ========================  ========================  ==============  ==============
SRAM   Run 11 writes, reads      Dev. writes, reads        Run 11 (uW)     Dev. (uW)
       (millions a second)       (millions a second)
=====  ========================  ========================  ==============  ==============
0      0.344, 0.354              0.341, 0.355              73.1            72.9
1      0.340, 0.354              0.341, 0.355              72.6            72.9
2      0.340, 0.354              0.341, 0.355              72.6            72.9
3      0.340, 0.354              0.341, 0.355              72.6            72.9
4      0.324, 0.337              0.325, 0.338              69.2            69.4
5      0.340, 0.019              0.341, 0.355              41.2            72.8
6      0.340, 0                  0.341, 0.355              39.3            72.7
7      0.340, 0                  0.341, 0.355              39.3            72.7
8      0.340, 0                  0.341, 0.355              39.3            72.7
9      0.324, 0                  0.325, 0.338              37.5            69.2
All                                                        556.4           720.9
=====  ========================  ========================  ==============  ==============

The sign-off command gives the ten SRAMs 20.2 uW in run 11 and 23.1 uW in the development run. In the
development run's window each SRAM takes 1,008 writes and 1,050 reads (960 and 1,000 for SRAMs 4 and 9).

8.3 Own drop check
------------------

The check ``own-ir-sram`` in ``scripts/own_checks.mk`` runs with ``make own-checks`` and ``make signoff``,
beside the sign-off command's ir check, which stays as it is. It takes the SRAM power of section 8.2 from the
last sign-off run's activity and power table and solves both rails with the router's ``analyze_power_grid``
on the final database (``flow/ir_drop.tcl``). Each rail is fed at its six supply bond pads, one source of
the pad's size at its centre, the layer resistances are the kit's of section 2, and every core instance takes
its power from the table. The check fails if an input is missing or unparsed, if the ``A_MEN`` duty of an
SRAM is not the sum of the others, if an instance has no power or a power names no instance, and if a rail's
worst drop at 1.25 times the power exceeds 24 mV (1.6 % at the workload), judged by ``scripts/ir_map.py``.

The same script, run in OpenROAD on the same layout with run 11's sign-off powers, gives exactly the sign-off
command's drops (1.95 mV on VDD and 1.71 mV on VSS at the workload). The router's solver gives 2.07 mV and
2.40 mV for the same input. Their median pin differs by 0.01 mV, but at a few high-current cells near the
inside corner of the L and beside SRAM 9 the router's reads up to 0.95 mV more, so the check errs high.

The worst drops at 1.25 times the power are given below, with the rail's mean in brackets.

============================================  ====================  ====================
Power and solver                              VDD (mV)              VSS (mV)
============================================  ====================  ====================
Run 11, sign-off ir check                     2.44 (1.05)           2.13 (0.94)
Dev., sign-off ir check                       2.44 (1.05)           2.14 (0.94)
Run 11, sign-off power, router                2.58 (1.07)           3.00 (0.95)
Run 11, SRAM access power, router             2.60 (1.10)           3.04 (0.98)
Dev., sign-off power, router                  2.59 (1.07)           3.01 (0.96)
Dev., SRAM access power, router               2.61 (1.11)           3.07 (0.99)
============================================  ====================  ====================

No worst pin moves with the SRAM power. VDD has it at about (1876, 798) in the south arm on every row, and VSS
at (2208, 2147) beside SRAM 9 on the router and at (2750, 1693) by SRAM 5 on the sign-off check. The SRAM access power raises
the drop at the SRAMs' own supply pins by at most 0.10 mV on VDD (SRAM 2) and 0.07 mV on VSS (SRAM 6), and
every rail keeps about 87 % of the 24 mV limit in hand.

8.4 Maps
--------

The maps below are the development run's on the router's solver, before and after the SRAM access power, on
the scale of section 6.

.. figure:: ../runs/ir/dev_signoff_power_VDD_ir.png

   VDD, development run, sign-off power.

.. figure:: ../runs/ir/dev_sram_power_VDD_ir.png

   VDD, development run, SRAM access power.

.. figure:: ../runs/ir/dev_signoff_power_VSS_ir.png

   VSS, development run, sign-off power.

.. figure:: ../runs/ir/dev_sram_power_VSS_ir.png

   VSS, development run, SRAM access power.

9 Fast corner
=============

As a sensitivity, ``scripts/corner_power.tcl`` took the development run's activity to the fast corner (cell
Liberty fast_1p32V_m40C, SRAM Liberty fast_1p32V_m55C and the sign-off command's fast parasitics of the same
layout). At typical the same script gives the sign-off command's 23.05 mW exactly. The fast corner gives
28.13 mW with the pads, 1.22 times the typical power. With the fast SRAM energies (139.59 pJ a write and
118.33 pJ a read, 0.89 mW of accesses in all), the steps of ``own-ir-sram`` with a 1.32 V supply give 24.08
mW of core power and a worst drop at 1.25 times the power of 2.89 mV on VDD and 3.44 mV on VSS, 0.22 % and
0.26 % of 1.32 V. The current rises by 1.22 / 1.1 = 1.11, so the drop in millivolts rises by about 11 % and
its share of the supply stays as at typical.

10 Release 1.1
==============

Run 13 has the layout of release 1.1 (commit 92ec49a) and the virus run with its power window, whose
power by unit is in section 1. The sign-off command gives 23.23 mW and a worst drop at 1.25 times that power of
2.39 mV on VDD and 2.92 mV on VSS, against 2.44 and 2.13 mV in run 11. The VSS peak stands at a tap buffer
of the core tree (``clkbuf_0_clk_tap_4``), which the transition limit of the clock plan added. The project's
own check with the SRAMs' access power (0.70 mW of accesses, about 70 uW for each SRAM) gives 2.88 mV on VDD
and 2.94 mV on VSS, both an eighth of the limit. The hot-spot rounds of section 5 were not repeated on this
layout.


11 Release 1.2
==============

Release 1.2 changes the grid for the kit's extra DRC rules (the south and north pad links are split into
straps of at most 22 um, and no via stands under a bond pad) and repeats one hot-spot round on its layout.
Runs 16 to 19 are development layouts on the way, run 20 is the recording run of commit 0ecc0ba and run 21
the release run (``runs/15_release_1_2.rst``). Run 20 has the final DEF of run 19 byte for byte, so the maps of
run 19 are those of the release. Every figure below is the sign-off command's drop at 1.25 times the virus
run's power unless it is marked as the own check.

11.1 The pad links (run 16)
---------------------------

Run 16 has the split links and no vias under the bond pads, with the 1.1 grid otherwise. The sign-off command
feeds each rail at its six pin shapes on TopMetal2 at the pads, as before, and gives 2.19 mV on VDD and 2.06
mV on VSS (release 1.1: 2.39 and 2.92 mV, on another placement). The own check with the SRAM accesses, which
feeds each rail at its six bond pads, gives 2.53 and 2.97 mV, against 2.88 and 2.94 mV in run 13. The links
carry the pads' current as before; the split takes 9 % of the VDD links' width (six gaps of 6 um in 65 um).

11.2 Round 3: TopMetal2 straps and clock buffer padding
-------------------------------------------------------

Run 16's map has 26 hot spots on VDD and 24 on VSS. The largest, VDD-1 (1,668 tiles, x 1330 to 2270 um, y
630 to 950 um, 2.19 mV) and VSS-1 (1,087 tiles, 2.06 mV at the branch buffer of tap 1), cover the middle of
the south arm, where 3.9 mW of the front end, sync search and wobble channel sit 840 um from the nearest
supply pad and draw their current through the mesh. The other 48 are clock buffer groups (35 to 110 uW within
20 um of the worst pin) and the channels of the SRAM comb.

The mesh straps were 4 um wide on both layers. TopMetal1 carries 157 mm of signal wire in run 16, but
TopMetal2 carries none, so the TopMetal2 straps widen to 16 um at the same 75.6 um pitch, with via arrays of
their full width at every TopMetal1 crossing. The router's solver on run 16's own database, with the straps
widened there alone and its via arrays kept, put the south arm's worst drop at 2.48, 2.14, 2.02 and 1.95 mV
for widths of 4, 10, 16 and 20 um; 16 um keeps TopMetal2 with its fill under the kit's 70 % density. Run 17
is the layout with the wider straps:

=====================  ================  ================  ================  ================
Figure                 Run 16            Run 17            Run 18            Run 19 (= 20)
=====================  ================  ================  ================  ================
TopMetal2 straps       4 um              16 um             16 um             16 um
Clock buffer padding   1 site            1 site            1 site            3 sites
VDD worst              2.19 mV           2.14 mV           2.23 mV           2.00 mV
VSS worst              2.06 mV           1.81 mV           1.85 mV           1.84 mV
VDD mean               1.07 mV           1.03 mV           1.03 mV           1.03 mV
VSS mean               0.95 mV           0.74 mV           0.74 mV           0.74 mV
Hot spots, VDD / VSS   26 / 24           15 / 9            7 / 8             40 / 10
=====================  ================  ================  ================  ================

Run 17 also differs from run 16 in its placement, which the grid change moved, and run 18 differs from run
17 only in the scan order of one chain (``runs/15_release_1_2.rst`` section 5). Judged against run 16's
thresholds (1.75 mV on VDD, 1.65 mV on VSS), run 17 clears 48 of its 50 hot spots, every one on VSS. VDD-1
keeps 2.14 mV at a filler beside the leaf buffer ``clkbuf_2_0__f_clk_tap_2`` inside its old box, where the
broad drop has gone, and VDD-6 keeps 1.85 mV at the branch buffer of tap 9.

The spots left on run 18's map are all clock buffer groups that stand 0.3 to 0.8 mV over their surroundings:
a 40 to 100 uW group between two VDD straps 75.6 um apart draws its current along the Metal1 rails and up one
via stack per rail and strap. The clock buffers kept one free site on either side. Run 19 keeps three, on the
same placement: the worst VDD drop falls from 2.23 to 2.00 mV and VDD-1 of run 18 from 2.23 to 1.92 mV, while
the other 14 spots of run 18 move by -0.03 to +0.14 mV (VDD-2, at tap 7), since three sites (1.4 um) do not
take a buffer to another rail. Setup is +0.436 ns against +0.443 ns and hold +0.081 ns in both. Run 19 has more hot spots than run 18, because its threshold follows its
own, lower worst drop (1.60 mV against 1.79 mV on VDD): the broad tiles between 1.60 and 1.79 mV count again.

11.3 Hot spots left on the release layout
-----------------------------------------

Against its own thresholds, run 19 has 40 hot spots on VDD and 10 on VSS, none above 2.00 mV, a twelfth of
the limit. Every one lies at clock buffers of the core tree, mostly those of taps 2, 3, 7, 8 and 9 on the east
side of the comb and in the south arm, or in the comb channels beside them. The worst are:

======  ============================  =======  ==============================================================
Spot    Place (um)                    Drop     Cause
======  ============================  =======  ==============================================================
VDD-12  2880 to 3040, 1500 to 1510    2.00 mV  tap 7's root, trunk and leaf buffers, 91 uW within 20 um
VDD-4   1430 to 1630, 780 to 800      1.92 mV  leaf buffer of tap 2, 41 uW, in the south arm's middle
VDD-10  2740 to 2940, 1680 to 1690    1.85 mV  tap 9's branch and leaf buffers, 47 uW
VSS-2   1520 to 1570, 1500 to 1510    1.84 mV  leaf buffer of tap 4, 49 uW, beside SRAM 2's channel
VSS-4   2070 to 2110, 660 to 670      1.63 mV  branch buffers of tap 1 in the south arm
======  ============================  =======  ==============================================================

They are left, and the rounds end here. Each is a Metal1 rail and via stack effect of one group of clock
buffers. Clearing them needs via stacks at twice the density, that is TopMetal1 straps at half the pitch,
each of which would take another 4 um column of TopMetal1 (about a tenth more of its tracks, by the strap
widths) and of the Metal2 to Metal5 tracks above every rail crossing, or clock buffers placed on the strap
columns, which the tree builder does not do. Neither was tried, since both move the whole placement and
route again for under 0.5 mV, a fiftieth of the limit; their cost to timing is therefore not measured.

11.4 Own check with the SRAM accesses
-------------------------------------

The project's own check with the SRAMs' access power (0.70 mW of accesses added to the sign-off command's
23.48 mW, ``own-ir-sram``) gives 2.30 mV on VDD at a leaf buffer of tap 10 and 2.47 mV on VSS at a clock delay cell
of the frame buffer's tree (``u_fb/clk_delay_267``) beside SRAM 9 on run 20, against 2.88 and 2.94 mV in run 13, a tenth of the limit.
The router's solver, which the check uses, reads higher than the sign-off command at a few high-current pins
(section 8.3). Its maps are ``runs/ir/run20_sram_VDD_ir.png`` and ``runs/ir/run20_sram_VSS_ir.png``; the
sign-off maps of runs 16, 17 and 19 (the release layout) are beside them, on the same 0 to 5 mV scale.


12 Release 1.3: supply strap ECO
================================

Release 1.3 keeps every cell of release 1.2 where it stands and changes only metal and via layers, as an ECO
on release 1.2's routed database (``eco/``, ``runs/16_release_1_3.rst``). Its hot spots are those of run 20's
sign-off map (section 11.3, ``eco/hotspots.tsv``), judged against run 20's thresholds of 1.60 mV on VDD and
1.48 mV on VSS (80 % of that map's worst drop). Run 22 is the ECO's recording run.

12.1 Cause
----------

Each hot spot of section 11.3 lies at a group of clock buffers between two via stacks of its net. A via stack
from a Metal1 rail to a 4 um TopMetal1 strap has 10 cuts on each of Via1 to Via4 at 20 ohm a cut and 4 cuts of
TopVia1, about 9 ohm in all, and a 0.44 um Metal1 rail adds about 0.3 ohm a micron. With the straps of a net
75.6 um apart, a buffer group midway between two straps reaches each stack through about 38 um of rail.

12.2 Straps and via stacks
--------------------------

The ECO adds three kinds of metal over the hot spots:

- TopMetal1 straps of 4 um at half the mesh pitch: each stands 6 um east of a mesh strap of the other net,
  over the hot spot's width and 20 um beyond, and reaches from the net's TopMetal2 strap below the hot spot
  to the one above, with a TopVia2 array at each crossing.
- A strap at the worst pin, within 16 um, where no strap of the net has a via stack on that pin's rails.
- At the two hot spots on the short row between the core ring and the north arm's SRAM (VDD-40, VSS-10,
  a ``sg13g2_inv_16`` of tap 4's tree), the rows end 4 um from the ring, where only a 2 um strap with
  five-cut stacks fed them. Their rails are drawn on in Metal1 to the ring's bar of their net, with a via
  stack onto it.

Every strap takes a via stack at each rail of its net that it crosses, unless the stack would meet another
supply shape or a wire of the clock tree's trunk. A strap that cannot cover a whole TopMetal2 strap ends on
a 10 um TopVia2 array (VDD-15, at the inside corner of the L). In run 22 this gives 70 straps, 1,183 via
stacks, 176 TopVia2 arrays and 2 rail links. The stacks block tracks of Metal2 to Metal5, and 2,677 signal
nets whose wires met a new shape were routed again.

12.3 Hot spots before and after
-------------------------------

Every one of the 50 hot spots of run 20 lies under its threshold on run 22's sign-off map; the table over all
of them, with the drop before and after on the sign-off map and on the own check with the SRAM access power,
is in ``runs/16_release_1_3.rst`` section 3. The worst drops at 1.25 times the virus run's power are:

====================================  ================  ================
Map                                   Release 1.2       Release 1.3
                                      (run 20)          (run 22)
====================================  ================  ================
Sign-off, VDD                         2.00 mV           1.59 mV
Sign-off, VSS                         1.84 mV           1.47 mV
Own check with SRAM accesses, VDD     2.30 mV           2.08 mV
Own check with SRAM accesses, VSS     2.47 mV           2.40 mV
====================================  ================  ================

The own check's solver reads higher than the sign-off command at high-current pins (section 8.3). On its map,
25 of the 50 spots still lie above the sign-off thresholds; its worst pins after the ECO lie at the trunk
buffer of tap 4 (VDD) and at a repair buffer in the north arm (VSS), not in any of run 20's hot spots. The
sign-off map is the one the rounds are judged on, as in sections 5 and 11.

12.4 Maps
---------

The maps of run 22 are ``runs/ir/run22_VDD_ir.png`` and ``runs/ir/run22_VSS_ir.png`` (sign-off) and
``runs/ir/run22_sram_VDD_ir.png`` and ``runs/ir/run22_sram_VSS_ir.png`` (own check), on the 0 to 5 mV scale
of the earlier maps, written by ``scripts/ir_map.py`` with ``--label``, ``--prefix`` and ``--scale-mv 5`` from
run 22's sign-off and own-check folders. The sign-off maps outline the tiles over run 20's thresholds
(``--hot-pct`` 100.5 on VDD and 100.3 on VSS, that is 1.60 and 1.48 mV), and none is outlined; the own-check
maps keep the 80 % rule of their own worst drop, as in run 20.

By the rule of section 5 taken afresh on run 22's own sign-off map, tiles over 80 % of its worst drop (1.27 mV
on VDD, 1.18 mV on VSS) form a new, lower set: ``scripts/ir_hotspots.py`` on run 22 finds 42 on VDD and 29 on
VSS, 29 of them at clock cells bunched by the tree and 4 broad areas, 0 to 0.53 mV over their surroundings
(median 0.16 mV). At a worst of 1.59 mV, a fifteenth of the limit, no further round was made.

13 Release 1.5
==============

Release 1.5 is a new layout with the clock gates of the power plan (``specification.rst`` section 15), so the
virus power falls to 18.74 mW with the pads and 14.67 mW in the core, and the hot spots are found again on its
own maps. Run 26 has the release 1.5 netlist on release 1.4's grid, and run 27, the release layout, adds the
half-pitch TopMetal1 straps that the grid script now draws over the standard cells (``specification.rst``
section 12, ``flow/pdn.tcl``) and the clock balance on global-route parasitics. The drop is
given below at 1.25 times each run's own power, from the sign-off command's ir check.

======================  ==========  ==========  =====================================================
Figure                  Run 26      Run 27      Note
======================  ==========  ==========  =====================================================
Core power              14.52 mW    14.67 mW    Run 27's clock network draws 0.09 mW more
Worst VDD               2.15 mV     1.41 mV     Run 26 at a buffer in the comb channel beside SRAM 4
Worst VSS               1.93 mV     1.01 mV     Run 27 in the sync search, under the tap 1 branch
Hot spots (80 % rule)   3 VDD,      1 VDD,
                        1 VSS       12 VSS
With SRAM accesses      not run     1.52 mV,    ``own-ir-sram``, 0.70 mW of accesses added
                                    1.22 mV
======================  ==========  ==========  =====================================================

The four hot spots of run 26 lie in the SRAM comb's pin channel beside SRAM 4 (x 2310 to 2330 um, y 1300 to
1490 um), where the tap 4 trunk node, its branch buffer and a sharpening buffer stand together (61 uW within
20 um of the worst pin) in a channel that the mesh reaches only from its ends. Each is cleared on run 27's map
(``scripts/ir_spot_table.py``), as listed below.

=====  =========  ======  ======  =======
Spot   Threshold  Run 26  Run 27  State
=====  =========  ======  ======  =======
VDD-1  1.72       1.80    0.95    cleared
VDD-2  1.72       1.93    0.90    cleared
VDD-3  1.72       2.15    0.73    cleared
VSS-1  1.55       1.93    0.70    cleared
=====  =========  ======  ======  =======

The rule marks tiles on every map, so run 27 has hot spots of its own. VDD-1 (1.41 mV) lies in the same comb
channel at a repair buffer of the frame buffer, 1,295 um from the nearest VDD pad. VSS-1 (1.01 mV, 133 tiles)
covers the sync search around the tap 1 trunk node and branch buffer (98 uW within 20 um), and the other
eleven VSS spots are groups of clock buffers and dense sync search logic within 0.2 mV of it. Both rails stay
below a twentieth of the 24 mV limit and a quarter of the round rule's 6 mV, so the rounds end here; a further
round would spread the tap 1 trunk cells. The maps are ``runs/ir/run26_*.png`` and ``runs/ir/run27_*.png`` on
one colour scale of 2.5 mV.


14 Release 1.7
==============

Release 1.7 has a new layout, since three RTL repairs changed the netlist and the clock tree needed its SRAM
lead aimed at 0.25 ns and a larger ``ho_clk`` driver (``runs/20_release_1_7.rst``). Its grid is release 1.5's.
The drop of run 43, the release run, is given below at 1.25 times its own power, beside run 27's.

======================  ==========  ==========  =====================================================
Figure                  Run 27      Run 43      Note
======================  ==========  ==========  =====================================================
Core power              14.67 mW    14.39 mW    The synthesized netlist has 886 cells fewer
Worst VDD               1.41 mV     1.61 mV     Run 43 at the tap 7 trunk node, beside SRAM 5
Worst VSS               1.01 mV     0.95 mV     Run 43 at the tap 8 trunk node
Hot spots (80 % rule)   1 VDD,      1 VDD,
                        12 VSS      18 VSS
With SRAM accesses      1.52 mV,    1.46 mV,    ``own-ir-sram``, 0.70 mW of accesses added
                        1.22 mV     1.10 mV
======================  ==========  ==========  =====================================================

VDD-1 of run 43 is one tile at (2751, 1387) um, 0.80 mV over the tiles around it, where the trunk, branch and
tap buffers of tap 7 stand within 20 um of each other (74 uW). The VSS spots are groups of clock buffers at
trunk nodes (taps 1, 4, 5, 6, 7, 8 and 9), the sync search and wobble channel logic of the south arm (VSS-1 to
VSS-4, 151 tiles and 0.88 mW at most) and a few frame buffer cells, each within 0.2 mV of the rail's worst. No
round of hot-spot fixes was run on this layout: both rails stay below a quarter of the limit (6 mV) with a
margin of more than 4 mV, and a fix of VDD-1 spreads the buffers of a trunk node, which changes the clock tree
whose skew needed a change in this release. The hot spots of run 43 therefore stand found and listed, and not
cleared. The maps are ``runs/ir/run43_*.png`` on the colour scale of 2.5 mV of run 27's.


15 Release 1.8
==============

Release 1.8 has a new layout of its RTL (commit c6c3ecd, a change in the ADIP demodulator), and the hot spots
of its map are cleared in two rounds. Run 46 is the first layout, on release 1.7's grid and clock tree. Round
1 gives run 47 (rail straps over the south arm, 20 um TopMetal2 straps and a rail segment of its own for each
large clock buffer), whose layout with three antenna diodes is run 49 and was rebuilt by run 50. Round 2
gives run 53, with TopMetal1 straps of 6 um instead of 4 um and the narrowed strap of section 12, which the
release runs (runs 54 and 56) rebuild. The drop of each is given below at 1.25 times each run's own power, from the
sign-off command's ir check.

======================  ==========  ==========  ==========  =============================================
Figure                  Run 46      Run 50      Run 53      Note
======================  ==========  ==========  ==========  =============================================
Core power              14.63 mW    14.89 mW    14.90 mW    Run 50's clock network draws 0.20 mW more
                                                            than run 46's
Worst VDD               1.10 mV     0.92 mV     0.80 mV     Run 53 in the sync search
Worst VSS               1.14 mV     0.77 mV     0.69 mV     Run 53 at a sharpening buffer of the SRAM
                                                            clocks
Hot spots (80 % rule)   35 VDD,     52 VDD,     44 VDD,     Thresholds 0.88/0.91, 0.74/0.61 and
                        3 VSS       37 VSS      33 VSS      0.64/0.55 mV
======================  ==========  ==========  ==========  =============================================

15.1 Hot spots of run 46
------------------------

Run 46's thresholds are 0.88 mV on VDD and 0.91 mV on VSS. Its hot spots fall into the two groups below.

=============================  ================================  ==========  =========================================
Place                          Hot spots                         Worst       Cause
=============================  ================================  ==========  =========================================
Middle of the south arm,       VDD-1 to 3, 5 to 7, 9, 13, 14,    1.08 mV     Sync search and wobble channel logic and
under the comb (x 1370 to      16, 17, 19 to 21, 27 to 29, 31    (VDD-1),    the trees of taps 1 to 5 and 7. VDD-1
2490 um, y 560 to 950 um)      to 33; VSS-1, VSS-2               0.99 mV     covers 183 tiles with 1.00 mW under it
                                                                 (VSS-1)     (54.7 mW/mm2, 77 % from ``u_sync``). 16
                                                                             of the 22 have 28 to 105 uW of clock
                                                                             cells within 20 um of the worst pin
Pin channels of the comb and   VDD-4, 8, 10 to 12, 15, 18, 22    1.14 mV     Rails that start at an SRAM halo run 39
its lower edge                 to 26, 30, 34, 35; VSS-3          (VSS-3),    to 41 um to their net's first via stack,
                                                                 1.10 mV     so a cell near the rail's end draws
                                                                 (VDD-11)    through one stack and the whole stub.
                                                                             VSS-3 is one repair buffer, 0.62 mV
                                                                             over the tiles around it
=============================  ================================  ==========  =========================================

The drop at these spots is set by the Metal1 rails and their via stacks as much as by the mesh. The sign-off
solver on run 46's own layout and power, with the resistance of Metal1, Via1 to Via4 and TopVia1 set to nearly
zero, gives 0.47 mV at VDD-1 and 0.33 mV at VSS-3. With Via1 to Via4 alone set so, it gives 0.84 and 0.92 mV.
A via stack of the mesh is about 9 ohm (section 12.1), and a net's stacks stand 29.8 and 45.8 um apart in turn
along every rail.

15.2 Round 1
------------

Run 47 differs from run 46 in three places of the layout scripts (round 1).

- Rail straps (``flow/pdn.tcl``). Every Metal1 rail below the L's inner edge gets a via stack at most 40 um
  from the next one and at most 20 um from its end. A TopMetal1 strap of 4 um is drawn at the middle of each
  longer segment, with a via stack to every rail of its net that it crosses and TopVia2 arrays onto the
  TopMetal2 straps, and is kept 5 um from every other TopMetal1 shape. In run 47 these are 79 straps: one in
  each 45.8 um gap of each net, so that the stacks stand 22.9 and 29.8 um apart, and one near each edge of the
  pin channels. Three segments found no room within 4 um of their middle (at the core's west and east edges
  and east of SRAM 5) and keep their stacks. The east arm keeps release 1.7's grid.
- TopMetal2 straps of 20 um instead of 16 um (``flow/settings.tcl``). TopMetal2 carries no signal. By the fill
  rule of ``flow/gds.drc`` (squares of 5 by 10 um, 3 um from the metal) the gap between two straps then holds
  one column of fill instead of two, and TopMetal2 comes to 63.0 % against 62.6 % at 16 um, under the kit's
  70 %. These shares are computed from the rule and were not checked by the decks.
- Rail spread (``flow/cts.tcl``). After the trees and before the balance, each clock buffer of the kinds buf_16,
  inv_16, buf_8 and buf_4 (the leaves aside) gets a rail segment of each net to itself, the largest first; a
  buffer whose segment is taken moves to the nearest free one within 6 rows and 40 um. Run 47 has 246 such
  buffers, of which 16 moved. On run 45's layout, moving tap 8's trunk and branch buffers off the tap's rail
  segment had taken release 1.7's VSS-9 from 0.95 to 0.78 mV.

Each change was judged on the sign-off solver before the layout was routed to GDS, with run 46's instance powers
carried over by name, and then with the sign-off command's power and ir checks on the routed layout. The
layouts on the way are listed below. The skew is that of ``scripts/clock_tree.py`` on each layout's own
extracted parasitics from the layout flow, function mode at the slow corner (run 46: 0.564 ns).

==========================================  ==========  ==========  ===============  ============
Layout                                      Worst VDD   Worst VSS   Run 46's spots   Skew
                                                                    cleared
==========================================  ==========  ==========  ===============  ============
Third TopMetal1 set over the whole core     0.88 mV     0.77 mV     38 of 38         0.638 ns
(grid tool), rail spread                    (est.)      (est.)      (est.)
The same without the rail spread            0.90 mV     0.78 mV     38 of 38         0.679 ns
                                            (est.)      (est.)      (est.)
Rail spread alone                           not judged  not judged  not judged       0.423 ns
Rail straps, TopMetal2 16 um, rail spread   0.94 mV     0.80 mV     36 of 38         0.470 ns
Run 47: rail straps, TopMetal2 20 um,       0.92 mV     0.77 mV     38 of 38         0.450 ns
rail spread
==========================================  ==========  ==========  ===============  ============

The third set over the whole core cleared the spots on the estimate, but raised the register spread from 0.23
to 0.30 and 0.34 ns and missed the 0.6 ns skew target, so the added straps were kept to the south arm, where
run 46 has all of its hot spots. With them alone, VDD-1 (0.94 mV) and VDD-32 (0.93 mV) stayed above 0.88 mV.
Both lie at dense logic or at a buf_16 of a tap tree alone on its rail segment, and the solver on that layout
put most of what was left in TopMetal2: with TopMetal2 set to nearly zero, VDD-1 fell to 0.44 mV, and with the
resistance of TopMetal2 and TopVia2 scaled to 20 um straps, to 0.85 mV. Run 47 adds the wider TopMetal2 straps.

15.3 Hot spots of run 46 before and after
-----------------------------------------

Every one of run 46's 38 hot spots lies under its threshold on run 47's map (``scripts/ir_spot_table.py``, and
``scripts/ir_hotspots.py --before``), as listed below.

======  =========  ======  ======  =========
Spot    Threshold  Run 46  Run 47  On run 47
======  =========  ======  ======  =========
VDD-1   0.88       1.08    0.88    cleared
VDD-2   0.88       1.02    0.82    cleared
VDD-3   0.88       0.95    0.81    cleared
VDD-4   0.88       1.09    0.72    cleared
VDD-5   0.88       0.92    0.72    cleared
VDD-6   0.88       0.95    0.80    cleared
VDD-7   0.88       0.98    0.84    cleared
VDD-8   0.88       0.94    0.71    cleared
VDD-9   0.88       0.95    0.74    cleared
VDD-10  0.88       0.94    0.71    cleared
VDD-11  0.88       1.10    0.87    cleared
VDD-12  0.88       1.02    0.76    cleared
VDD-13  0.88       0.90    0.77    cleared
VDD-14  0.88       1.01    0.73    cleared
VDD-15  0.88       0.97    0.64    cleared
VDD-16  0.88       0.93    0.76    cleared
VDD-17  0.88       0.94    0.76    cleared
VDD-18  0.88       0.93    0.68    cleared
VDD-19  0.88       0.89    0.78    cleared
VDD-20  0.88       0.89    0.79    cleared
VDD-21  0.88       0.89    0.76    cleared
VDD-22  0.88       0.95    0.83    cleared
VDD-23  0.88       0.96    0.69    cleared
VDD-24  0.88       0.89    0.81    cleared
VDD-25  0.88       0.89    0.69    cleared
VDD-26  0.88       0.96    0.65    cleared
VDD-27  0.88       0.90    0.76    cleared
VDD-28  0.88       0.89    0.77    cleared
VDD-29  0.88       0.90    0.74    cleared
VDD-30  0.88       1.05    0.78    cleared
VDD-31  0.88       0.89    0.76    cleared
VDD-32  0.88       0.90    0.87    cleared
VDD-33  0.88       0.89    0.75    cleared
VDD-34  0.88       0.89    0.71    cleared
VDD-35  0.88       0.95    0.87    cleared
VSS-1   0.91       0.99    0.75    cleared
VSS-2   0.91       0.91    0.77    cleared
VSS-3   0.91       1.14    0.54    cleared
======  =========  ======  ======  =========

The margins are small at VDD-1 (0.879 mV against 0.884 mV), VDD-35 (0.874 mV), VDD-32 (0.873 mV) and VDD-11
(0.869 mV). Run 47's worst VDD pin, 0.92 mV at (2359, 1130) um in the channel of SRAMs 4 and 5, lies between
run 46's VDD-4 and VDD-8 and in none of its hot spots.

15.4 Round 2
------------

By the 80 % rule taken afresh, the map of run 50 (run 49's layout, as the release run rebuilt it) has hot spots
of its own, 52 on VDD and 37 on VSS over thresholds of 0.74 and 0.61 mV, since its map is flatter
(``runs/ir/run50_spots.json``). The largest, VDD-1 (587 tiles, 0.88 mV) and VSS-1 (369 tiles, 0.77 mV), cover
the sync search, where 2.0 mW and 1.6 mW are drawn at 35 to 43 mW/mm2 against 4.6 mW/mm2 on average. VDD-2
covers the wobble channel, and most of the others are groups of clock buffers at the trunk nodes and in the
pin channels of the comb, each within 0.2 mV of the rail's worst.

The sign-off solver was run on run 50's layout and power with one layer's resistance set to nearly zero at a
time, which shows where the drop is taken. The worst drops below are at 1.25 times the power.

==========================================  ==========  ==========  ========================
Resistance set to nearly zero               Worst VDD   Worst VSS   Run 50's spots cleared
==========================================  ==========  ==========  ========================
None (run 50)                               0.92 mV     0.77 mV
TopMetal1                                   0.51 mV     0.31 mV     89 of 89
TopMetal2                                   0.50 mV     0.50 mV     89 of 89
Via1 to Via4 and TopVia1                    0.72 mV     0.60 mV     89 of 89
TopVia2                                     0.77 mV     0.59 mV     86 of 89
Metal1                                      0.80 mV     0.56 mV     87 of 89
TopMetal1 straps of 8 um, vias unchanged    0.81 mV     0.67 mV     77 of 89
TopMetal2 straps of 26 um                   0.91 mV     0.74 mV     not judged
==========================================  ==========  ==========  ========================

TopMetal1 takes the largest share on both rails. Its vertical straps, 4 um wide, carry the current of the
south pads up into the south arm. TopMetal2 takes as much on VDD, but straps of 26 um took only 0.01 mV off,
and TopMetal2 is already at 63 % of its 70 % density limit with its fill. Round 2 therefore widens the TopMetal1 straps, mesh, half-pitch set and rail
straps alike. Their via stacks and their TopVia2 arrays widen with them, which takes the via share down too.
The half-pitch pair moves apart to keep twice the layer's spacing between the nets, and the offset of the mesh
moves from 20 to 18 um so that no strap straddles the inner edge beside the reserved corner. The layouts below
were routed to the GDS, and their timing is that of the sign-off command and the project's own clock checks.

==========================================  ==========  ==========  ===============  ==========  ==========
Layout                                      Worst VDD   Worst VSS   Run 50's spots   Skew        Insertion
                                                                    cleared
==========================================  ==========  ==========  ===============  ==========  ==========
Run 50, 4 um straps                         0.92 mV     0.77 mV                      0.453 ns    3.206 ns
Run 52, 8 um straps, pair 11.5 um apart     2.13 mV     0.69 mV     41 of 89         0.541 ns    3.615 ns
Run 53, 6 um straps, pair 10 um apart       0.80 mV     0.69 mV     80 of 89         0.518 ns    3.348 ns
==========================================  ==========  ==========  ===============  ==========  ==========

Run 52 misses the insertion target of 3.5 ns at the slow corner, by 0.115 ns, and its tree took nine delay
cells on the test clock against four in run 50. Its VDD map has one spot of 2.13 mV at a group of clock
buffers in the pin channel of SRAMs 4 and 5, 1.19 mV over the tiles around it, whose cause was not traced.
Run 53 is the layout of this round.

15.5 Hot spots of run 50 before and after
-----------------------------------------

Of run 50's 89 hot spots, 80 lie under their thresholds on run 53's map (``scripts/ir_spot_table.py`` with
``runs/ir/run50_spots.json``). The nine that are kept are listed below.

======  =========  ======  ======  ==================================================================
Spot    Threshold  Run 50  Run 53  Place on run 50's map
======  =========  ======  ======  ==================================================================
VDD-1   0.74       0.88    0.80    Sync search, 587 tiles, 2.0 mW at 34.6 mW/mm2
VDD-2   0.74       0.86    0.75    Wobble channel, 398 tiles, 1.3 mW
VDD-3   0.74       0.81    0.74    Host link and status beside the tap 6 tree, 229 tiles
VDD-5   0.74       0.83    0.75    Clock buffers at the foot of SRAM 4, 75 % of the current
VDD-35  0.74       0.83    0.75    A sharpening buffer of the SRAM clocks, 5 tiles
VSS-1   0.61       0.77    0.63    Sync search, 369 tiles, 1.6 mW at 42.9 mW/mm2
VSS-2   0.61       0.69    0.63    Frame buffer, clock and EFMPlus decoder cells above the sync search
VSS-3   0.61       0.72    0.63    Clock buffers between the wobble channel and the command port
VSS-5   0.61       0.75    0.68    Clock buffers and frame buffer cells at the foot of SRAMs 3 and 4
======  =========  ======  ======  ==================================================================

15.6 Hot spots of run 53
------------------------

The rounds end with run 53. The next step of round 2's change, 8 um straps, missed the insertion target
(run 52), and round 1's third TopMetal1 set over the whole core had missed the skew target (section 15.2).
More rail straps, or cells of the sync search spread over more area, were not tried. By the 80 % rule run 53
has 44 hot spots on VDD and 33 on VSS over thresholds of 0.64 and 0.55 mV. They have the causes of run 50's:
VDD-1 (572 tiles, 0.80 mV) and VSS-1 cover the sync search at 35.7 mW/mm2, VDD-2 (558 tiles, 0.75 mV) covers
the wobble channel, and the rest are groups of clock buffers at trunk nodes, in the pin channels of the comb
and along the foot of the comb, where 48 to 75 % of the current under a spot is the clock tree's. Run 53's
worst VSS pin, 0.69 mV, is a sharpening buffer of the SRAM clocks at (2752, 1369) um. Both rails stay below a
twentieth of the 24 mV limit.

15.7 Timing
-----------

The changes move cells and wires, so the timing of each round was checked again. The figures below come from
the sign-off command's slack, clocks and electrical checks and from the project's own clock checks on each
run's sign-off parasitics.

=================================================  ==========  ==========  ==========  ==========
Figure                                             Run 46      Run 47      Run 53      Target
=================================================  ==========  ==========  ==========  ==========
Setup, worst (function and BIST modes, slow)       +0.451 ns   +0.407 ns   +0.455 ns   0 ns
Hold, worst (fast corner)                          +0.050 ns   +0.058 ns   +0.071 ns   0 ns
Core skew over registers and SRAM clock pins       0.559 ns    0.453 ns    0.518 ns    0.6 ns
Register spread                                    0.253 ns    0.262 ns    0.251 ns
Insertion from the ``clk`` port                    3.186 ns    3.206 ns    3.348 ns    3.5 ns
Clock transition, worst (``ho_clk`` pad input)     0.277 ns    0.283 ns    0.295 ns    0.30 ns
Clock transition, worst of the core tree           0.194 ns    0.193 ns    0.225 ns    0.30 ns
Port skew of clk_core in shift mode                0.19 ns     0.73 ns     0.62 ns     1.2 ns
=================================================  ==========  ==========  ==========  ==========

Skew, spread and insertion are those of ``make own-clocks`` at the slow corner, the transitions those of ``make
own-clock-slew``, both in every mode at the three corners. Run 46's figures come from the sign-off command's slack
and clocks checks, run on its layout for this comparison, and the same own checks on their parasitics. Every
timing check of the sign-off command passes on runs 47 and 53 (slack 78 of 78 items, clocks 44 of 44,
electrical 37 of 37). In shift mode the host output registers are clocked through the test clock mux, whose
delay cells the clock script sets in steps of about 0.55 ns: run 46 got three, run 47 four and run 53 six.

15.8 Maps
---------

The maps are ``runs/ir/run46_*.png``, ``runs/ir/run47_*.png``, ``runs/ir/run50_*.png`` and
``runs/ir/run54_*.png`` on the colour scale of 2.5 mV of runs 27 and 43. Run 54's maps are those of run 53's
layout, which the release run rebuilt. Run 47's maps outline the tiles over
run 46's thresholds (``--hot-pct`` 96.09 on VDD and 118.6 on VSS, that is 0.88 and 0.91 mV): on VDD two
groups of tiles in the channel of SRAMs 4 and 5, neither in a hot spot of run 46, and none on VSS. Run 50's
maps outline its own hot spots (80 %), and run 54's the tiles over run 50's thresholds (``--hot-pct`` 91.86
on VDD and 88.68 on VSS, that is 0.74 and 0.61 mV): on VDD five groups over the sync search and the wobble
channel and one in a pin channel of the comb, and on VSS groups over the sync search, at the foot of the comb
and beside SRAM 9 in the east arm.

15.9 Release layout
-------------------

The release layout is run 53's, which the release runs (run 54, and run 56 of the release commit) rebuilt
byte for byte (DEF, GDS and final netlist). On its map the worst drop is
0.80 mV on VDD and 0.69 mV on VSS. Its TopMetal1 and TopMetal2 shapes pass the own slit check
(``make slit-widths``, no shape wider than 30 um), and the kit's extra DRC rules pass on its GDS (run 53,
``signoff run --only drc`` with the extra rules switched on, 3,813 s).

Release 1.9's layout is run 53's without the six TopVia2 arrays over the VDD pad cells' core-side rails,
where the pad cells join TopMetal1 and TopMetal2 with cuts of their own (specification section 12). Its
release run (run 61) gives the same drops: 0.80 mV on VDD and 0.69 mV on VSS by the sign-off command at 1.25
times the power, 0.79 and 0.69 mV on the own map, and 0.93 and 0.93 mV with the SRAMs' access power.

Release 1.10's layout is release 1.9's with the VDD ring 8 um wide on TopMetal2 beside the VSS ring (10 um
over its TopVia2 arrays), for the space that TopMetal2 keeps beside a wide line (TM2.bR, specification
section 12). Its release run (run 64) gives 0.654 mV on VDD and 0.553 mV on VSS at the virus power by the
sign-off command, 0.82 and 0.69 mV at 1.25 times the power (own map: 0.82 and 0.69 mV), and 0.96 and 0.93
mV with the SRAMs' access power; the narrower ring adds 0.02 to 0.03 mV on VDD.
