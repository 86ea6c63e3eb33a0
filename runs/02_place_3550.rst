.. ============================================================================
.. 02_place_3550.rst   Placement on the 3.55 mm die
.. ============================================================================

=====================================
Run 2: placement on the 3.55 mm die
=====================================

The die edge went from 3.4 mm to 3.55 mm, the outline that 53 % utilization
over the L gives with the measured areas (run 1). Nothing else changed. The
comb, the east arm and the bands keep their places relative to the L.

========================  ==============  ==============
Figure                    Run 1 (3.4 mm)  Run 2 (3.55 mm)
========================  ==============  ==============
Cells after placement     31,208          30,945
Standard-cell area        0.511 mm2       0.505 mm2
Utilization over the L    59.8 %          53.5 %
WNS, func                 +0.47 ns        +0.51 ns
TNS, func                 0               0
Hold before the tree      -0.61 ns        -0.69 ns
Layout check              1 failure       all 76 passed
========================  ==============  ==============

The worst setup path is still the wobble loop filter (+0.51 ns). Every hold
miss is at an SRAM data, address or BIST input, where the macro's library
hold is about 0.92 ns at the slow corner. The clock tree stage puts the
macros' clock pins on a branch about 0.3 ns ahead of the register tree and
repairs the rest.

The placed netlist was proved equal to the RTL with ``scan_en`` and
``test_mode`` held low, and the sign-off command's early check passed lock,
sdc, constrained and exceptions on the placed DEF. The layout check passed
all its items. It was seen to fail on three bad inputs: a DEF with one SRAM
turned and a cell moved into the reserved corner (4 failures), a settings
file with the signal layers changed to Metal2 to Metal5, and a DEF with one
scan link removed.

Cells were counted at the first synthesis by unit, at 16 FIR taps.

===========================  ======
Unit                         Cells
===========================  ======
Wobble channel               8,759
Frame buffer (10 SRAMs)      6,742
Sync search                  3,128
EFMPlus decoder              1,953
Host link                    1,186
Memory BIST                  1,076
Front-end capture            464
Command port                 393
Status registers             196
Clocks and resets            40
Core and chip glue, pads     159
Total                        24,096
===========================  ======

One FIR tap pair adds about 630 cells at synthesis. At 16 taps the placed
count is 30,945, so 16 taps come nearest the planned 31,000 (14 taps would
give about 30,300 and 18 about 31,600), and the tap count stays at 16.

.. image:: place_3550.png
