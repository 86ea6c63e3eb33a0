.. ============================================================================
.. 09_ir_hotspots.rst   IR hot spots, supply grid and trunk node spread
.. ============================================================================

====================================================
Run 9: IR hot spots and the pad links of the grid
====================================================

Run 9 is the layout of commit 3912c40 with the working copy of
``flow/pdn.tcl``, synthesized from that commit and laid out from an empty
folder with 3 threads on CPUs 12 to 14. Its netlist is not run 6's (about
5,200 of the synthesized instance names in the core differ). Run 8, the
same commit with the committed grid, was built the same way as its
reference and gave run 8's recorded figures again. The sign-off command ran
its power and ir checks on run 6, its slack, power and ir checks on run 8,
and those and its routing check on run 9. The maps and hot spots come from
``scripts/ir_map.py`` and ``scripts/ir_hotspots.py`` on the ir check's
voltage files. The hot spot rule is that of section 12 of the
specification, and the figures are described in ``doc/ir_report.rst``.

Cause
=====

Run 6 met the drop limit by far (VDD 4.11 mV against 24 mV at 1.25 times
the virus power), but its hot spots VDD-1 and VSS-1 covered the middle of
the south arm. The grid tool had joined the core ring to the pad cells'
rails only along the west and east edges, so the two VDD and two VSS pads
of the south edge fed the ring through the pad ring and its west and east
joints. The ir check's segment currents show it: of the 15.9 mA of VDD,
10.3 mA entered the ring on the east edge and 5.5 mA on the west edge, and
nothing on the south and north edges. The middle of the south arm was
thus the point farthest from any joint. The other hot spots of run 6 were
clock trunk nodes and a comb channel with one strap of each net, lifted
by the same slope.

Fix
===

``flow/pdn.tcl`` now joins each core supply pad on the south and north
edges to its own ring: VDD by a 65 um TopMetal2 link from the pad's
TopMetal2 rail to the outer ring, VSS by a TopMetal1 link from the pad's
rail to the inner ring, clear of the VDD straps, with a TopVia2 array of
its full width. The mesh straps that fell into the band between the
reserved corner and the L, where the decks of run 6 found TM1.b and TM2.bR
faults beside the ring's inner edges, are removed or cut back with their
vias and pin shapes; the router's one fault of runs 6 and 8 at that edge
is gone with them.

Two more grid changes were tried and left out: a second TopMetal2 set a
quarter pitch on, and TopMetal1 straps every 25 um in the channels between
SRAMs. They are described under "Grid changes tried" below.

Results
=======

The drops at 1.25 times the virus power and the timing of the same layouts
are listed below.

============================  ==============  ==============  ==============
Figure                        Run 6           Run 8           Run 9
============================  ==============  ==============  ==============
Grid                          committed       committed       pad links
Back end                      75873dd         3912c40         3912c40
Power, virus run              22.83 mW        22.81 mW        22.84 mW
VDD worst                     4.11 mV         4.38 mV         2.33 mV
VSS worst                     3.33 mV         3.58 mV         2.43 mV
VDD mean                      2.28 mV         2.32 mV         1.04 mV
VSS mean                      1.80 mV         1.81 mV         0.93 mV
Inside corner, VDD and VSS    1.89, 1.58 mV   2.44, 2.20 mV   2.14, 1.54 mV
Setup, func slow              +0.118 ns       +0.199 ns       +0.428 ns
Hold, worst                   +0.037 ns       +0.049 ns       +0.074 ns
Router faults, final stage    1               1               0
Cells (no fill)               35,459          34,690          34,843
Wire length, final stage      2.80 m          2.90 m          2.87 m
============================  ==============  ==============  ==============

The hot spots of run 6 are listed below with the worst drop over their
tiles in run 9, against run 6's threshold (80 % of its worst: 3.29 mV on
VDD, 2.67 mV on VSS).

=======  ======================  =====  ===========  ===========
Name     Box (um)                Tiles  Run 6        Run 9
=======  ======================  =====  ===========  ===========
VDD-1    1140-2360 x 360-950     5022   4.11 mV      2.33 mV
VDD-2    2310-2340 x 1310-1320   3      3.42 mV      1.55 mV
VDD-3    1150-1170 x 600-610     2      3.30 mV      1.05 mV
VSS-1    1140-2270 x 380-940     4463   3.33 mV      2.22 mV
VSS-2    2270-2310 x 830-840     4      2.68 mV      1.51 mV
VSS-3    1150-1180 x 610-620     3      2.68 mV      1.02 mV
=======  ======================  =====  ===========  ===========

The sign-off command's lines for run 9 were:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 271 s
   PASS  power        5 of 5 items passed, 292 s
   PASS  slack        60 of 60 items passed, 296 s
   PASS  ir           2 of 2 items passed, 370 s
   figures: wire_length_um=2.8616e+06 power_mw=22.843 period_ns=9.433 setup_slack_ns=0.42823 hold_slack_ns=0.073982

and ``ir_hotspots.py --before`` with run 6's list printed:

.. code-block:: text

   earlier VDD-1  worst 4.11 -> 2.33 mV against 3.29 mV: cleared
   earlier VDD-2  worst 3.42 -> 1.55 mV against 3.29 mV: cleared
   earlier VDD-3  worst 3.30 -> 1.05 mV against 3.29 mV: cleared
   earlier VSS-1  worst 3.33 -> 2.22 mV against 2.67 mV: cleared
   earlier VSS-2  worst 2.68 -> 1.51 mV against 2.67 mV: cleared
   earlier VSS-3  worst 2.68 -> 1.02 mV against 2.67 mV: cleared
   PASS  ir_hotspots: every earlier hot spot cleared

Grid changes tried
==================

Each grid change was first judged on the cells of run 6, by putting the
supply nets of the new grid into run 6's DEF and running the ir solver with
the sign-off check's sources, resistances and instance powers. On run 6's
own grid this gives 4.106 mV and 3.335 mV, as the sign-off check did. The
drops at 1.25 times the power are listed below.

==============================================  ==========  ==========
Grid on run 6's cells                           VDD worst   VSS worst
==============================================  ==========  ==========
Committed grid                                  4.11 mV     3.34 mV
Pad links, VSS joined at one mesh via           2.44 mV     2.12 mV
Pad links with full-width VSS via arrays        2.46 mV     1.97 mV
(run 9 grid)
Plus TopMetal1 straps every 25 um in the SRAM   2.25 mV     1.90 mV
channels
Plus a second TopMetal2 set 18.9 um from the    2.10 mV     1.73 mV
first
Plus trunk and branch buffers moved four rows   1.69 mV     1.56 mV
from their tap
==============================================  ==========  ==========

The channel straps and the second TopMetal2 set were also laid out and
routed on the back end of run 6 and timed by the sign-off command. Run 6,
rebuilt the same way, gave its recorded figures again.

=====================================  =========  =========  =========  =========
Layout, back end of 75873dd            VDD worst  VSS worst  Setup      Hold
=====================================  =========  =========  =========  =========
Committed grid (run 6)                 4.11 mV    3.33 mV    +0.118 ns  +0.037 ns
Pad links and second TopMetal2 set     3.70 mV    1.62 mV    -0.038 ns  +0.022 ns
As above with channel straps           1.90 mV    1.58 mV    -0.172 ns  -0.088 ns
=====================================  =========  =========  =========  =========

Both missed setup on SRAM 8's read data into its capture register, and the
second also the shift-mode output hold. Without the channel straps a clock
buffer in the channel of SRAMs 4 and 5 made the 3.70 mV spot, 2.77 mV over
its surroundings. The pad links alone, on the back end of run 8, passed
setup by 0.57 ns. Slack moves by a few tenths of a nanosecond with any
change of the grid, through the placement, so these layouts do not prove a
cost, but only the grid whose layout met every timing target was kept.

Cutting the TopMetal2 strap in the band along the reserved corner raises
the inside corner's VDD drop on run 6's cells from 1.12 to 1.35 mV, since
that strap had joined the east arm's corner to the ring. The worst drops
move by less than 0.03 mV. The maps of run 8 and of run 6's cells on the
run 9 grid are ``runs/ir/run8_*_ir.png`` and ``runs/ir/run6_newgrid_*_ir.png``.

Run 10, trunk node spread
=========================

Run 10 is the closing layout, laid out and signed off from a clean clone of
commit 132041a. Its synthesized netlist is the same file as run 9's and its
grid is run 9's. Against the trunk node peaks of run 9, its clock tree
script places each node's trunk buffer four rows (15.12 um) above the node
and its branch buffer four rows below (``node_spread`` in
``flow/cts.tcl``). Its router also keeps a 0.5 um Metal1 band around each
SRAM. At ten nodes the two buffers stand 11 to 22 um above and below the
tap buffer. At tap 10 the three stayed in one row, 15 and 22 um apart.

The worst drop within 30 um of each trunk node is listed below.

=====  ==========  ==========  ==========  ==========
Tap    VDD run 9   VDD run 10  VSS run 9   VSS run 10
=====  ==========  ==========  ==========  ==========
0      1.65 mV     1.67 mV     1.68 mV     1.47 mV
1      1.98 mV     2.05 mV     2.05 mV     1.92 mV
2      2.30 mV     2.42 mV     2.22 mV     1.98 mV
3      2.03 mV     2.02 mV     1.71 mV     1.81 mV
4      1.76 mV     1.71 mV     1.80 mV     1.82 mV
5      1.67 mV     1.68 mV     1.52 mV     1.51 mV
6      1.82 mV     1.61 mV     2.30 mV     1.80 mV
7      1.75 mV     1.83 mV     1.64 mV     1.66 mV
8      1.88 mV     2.04 mV     1.81 mV     1.72 mV
9      1.92 mV     1.89 mV     2.43 mV     2.13 mV
10     1.79 mV     1.84 mV     2.21 mV     1.81 mV
=====  ==========  ==========  ==========  ==========

The spread helped VSS, whose worst fell from 2.43 to 2.13 mV, but not VDD,
whose worst rose from 2.33 to 2.44 mV at the same pin. At tap 2 the branch
buffer (53 uW) moved from the row at y = 805.14 um to the row at 793.8 um,
whose VDD rail at 797.58 um it now shares with the worst pin and with a
level buffer of the same tree (``clkbuf_2_1__f_clk_tap_2``, 53 uW) 37 um
to the east. The trial on run 6's DEF (table above) moved only the two
buffers of each node in a fixed layout, on a grid with the channel straps
and a second TopMetal2 set, and did not show this.

The hot spots of run 9 are listed below with the worst drop over their
tiles in run 10, against run 9's threshold (1.86 mV on VDD, 1.94 mV on
VSS). "Tap" names the trunk node within 25 um of the worst pin.

=======  ======================  =====  ====  ========  ========  =======
Name     Box (um)                Tiles  Tap   Run 9     Run 10    State
=======  ======================  =====  ====  ========  ========  =======
VDD-1    1560-2110 x 690-830     319          2.33 mV   2.44 mV   kept
VDD-2    1330-1800 x 870-900     107          2.03 mV   2.03 mV   kept
VDD-3    1490-1980 x 910-940     103          2.15 mV   2.09 mV   kept
VDD-4    1830-2050 x 1740-1780   71           2.14 mV   2.09 mV   kept
VDD-5    1790-2140 x 660-680     40     1     1.98 mV   2.05 mV   kept
VDD-6    1490-1670 x 780-840     37           1.99 mV   2.00 mV   kept
VDD-7    1420-1540 x 840-860     18           2.07 mV   2.07 mV   kept
VDD-8    2740-2830 x 1680-1700   15           1.92 mV   1.90 mV   kept
VDD-9    2050-2150 x 790-800     10           2.07 mV   2.07 mV   kept
VDD-10   2310-2400 x 1300-1310   9            1.93 mV   1.94 mV   kept
VDD-11   2920-2990 x 1580-1590   7            1.88 mV   2.04 mV   kept
VDD-12   2630-2680 x 1740-1760   7            1.94 mV   1.97 mV   kept
VDD-13   1930-1990 x 630-640     6            1.91 mV   1.76 mV   cleared
VSS-1    2740-2840 x 1690-1700   10     9     2.43 mV   2.13 mV   kept
VSS-2    1820-1890 x 800-810     7      2     2.22 mV   1.99 mV   kept
VSS-3    2420-2480 x 2200-2210   6      10    2.21 mV   1.81 mV   cleared
VSS-4    2080-2120 x 670-680     4      1     2.05 mV   1.92 mV   cleared
VSS-5    2750-2780 x 1180-1190   3      6     2.30 mV   1.57 mV   cleared
=======  ======================  =====  ====  ========  ========  =======

Three of the six trunk node peaks are cleared. Of the twelve others only
VDD-13 is, so ``ir_hotspots.py --before`` with run 9's list ends with:

.. code-block:: text

   FAIL  ir_hotspots: earlier hot spots not cleared: VDD-1 at 2.44 mV, VDD-2 at 2.03 mV, VDD-3 at 2.09 mV,
         VDD-4 at 2.09 mV, VDD-5 at 2.05 mV, VDD-6 at 2.00 mV, VDD-7 at 2.07 mV, VDD-8 at 1.90 mV,
         VDD-9 at 2.07 mV, VDD-10 at 1.94 mV, VDD-11 at 2.04 mV, VDD-12 at 1.97 mV, VSS-1 at 2.13 mV,
         VSS-2 at 1.99 mV

Both rails stay below a quarter of the limit (6 mV), so by section 12 of
the specification no further round follows. Run 10's own hot spots (15 on
VDD, 22 on VSS) are listed with their causes in ``doc/ir_report.rst``.
The figures of runs 9 and 10 are compared below.

============================  ==============  ==============
Figure                        Run 9           Run 10
============================  ==============  ==============
Power, virus run              22.84 mW        22.89 mW
VDD worst                     2.33 mV         2.44 mV
VSS worst                     2.43 mV         2.13 mV
VDD mean                      1.04 mV         1.05 mV
VSS mean                      0.93 mV         0.94 mV
Inside corner, VDD and VSS    2.14, 1.54 mV   2.09, 1.71 mV
Setup, func slow              +0.428 ns       +0.400 ns
Hold, worst                   +0.074 ns       +0.085 ns
Router faults, final stage    0               0
Cells (no fill)               34,843          34,842
Wire length, final stage      2.87 m          2.88 m
============================  ==============  ==============

The sign-off command's lines for run 10 were:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 102 s
   PASS  power        5 of 5 items passed, 458 s
   PASS  routing      6 of 6 items passed, 524 s
   PASS  ir           2 of 2 items passed, 586 s
   PASS  lvs          24 of 24 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1319 s
   figures: ... wire_length_um=2.8731e+06 power_mw=22.895 period_ns=9.433 setup_slack_ns=0.40049 hold_slack_ns=0.085411 ...
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path of run 10 runs from SRAM 2's read data to its capture
register, and the worst hold is in shift mode at the fast corner, on the
front-end FIFO.

Not checked
===========

No GDS was made of run 9, so the decks (DRC, LVS, density) did not run on
it. Run 10 had the whole sign-off with its GDS, and its decks passed on
the pad links and the cut straps (DRC and LVS above), without the kit's
extra rules, which the sign-off configuration leaves off for a design of
this size. The bench, gate-level and equivalence checks were not run on
runs 8 and 9. Run 10 differs from run 9 by the node spread and the Metal1
band around the SRAMs, so the change of drop between them is not the
spread's alone.
