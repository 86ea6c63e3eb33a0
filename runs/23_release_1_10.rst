.. ============================================================================
.. 23_release_1_10.rst   Release 1.10: TopMetal2 space beside the wide rings
.. ============================================================================

=====================================
Runs 63 and 64: release 1.10
=====================================

Release 1.10 is release 1.9 with the VDD ring narrowed on TopMetal2. On release 1.9's GDS the VDD and VSS
rings, each 10 um wide, run 3 um apart along the south and north arms and along the inner edge beside the
reserved corner, where they are TopMetal2, and rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5
um over a parallel run of more than 50 um. Neither the sign-off command nor the kit's deck reports the
three pairs. The grid script now narrows the VDD ring there (specification section 12, review finding
R77), and the own check ``make wide-line-space`` holds the whole GDS to the rule. The runs are listed below.

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
63      1feb4a1                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder, with the rings 5 um apart on both
                                    layers; stopped by hand in the own checks of the release after the
                                    sign-off command had failed (section 3)
64      5304469                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder: the layout with the VDD ring narrowed
                                    on TopMetal2, the sign-off command, the own checks and the own
                                    checks of the release
======  ==========================  ===================================================================

1 The fault
===========

``make gds`` at d8fff8b with an empty build folder rebuilt release 1.9's layout byte for byte (MD5 of the
final DEF dca9234f8d480cc7bbaf55af7b3634fb, GDS c4e6bf41b3c3ad584d65dbc82a072608, netlist
9325a266d896527c0cf71109216bcdb9, run 61's). The grid tool draws each net's ring 10 um wide, 3 um from the
other net's, on TopMetal2 along the south and north edges and on TopMetal1 along the west and east edges;
the grid script closes the rings along the L's two inner edges at the same spacing, the edge beside the
reserved corner on TopMetal2. ``make wide-line-space`` on that GDS:

.. code-block:: text

   TM2.bR  space 3.00 um over 1441.84 um at (2514.92, 3232.28) um, box 1792.00 3230.78 3237.84 3233.78
   TM2.bR  space 3.00 um over 1471.00 um at (1079.50, 1765.50) um, box 342.00 1764.00 1817.00 1767.00
   TM2.bR  space 3.00 um over 2887.84 um at (1789.92, 347.38) um, box 342.00 345.88 3237.84 348.88
   FAIL  wide_line_space: 3 pair(s) closer than the space; TopMetal2 of build/be/results/final.gds: 439
         merged shapes, 320 wider than 5.00 um; least space 5.00 um beside them over a run of more than
         50.00 um, unshielded

These are the three places of the rule in the finding; the north pair's centre is given there 2 um further
west, at the middle of the shorter edge. The kit's deck (``ihp-sg13g2.drc``, KLayout 0.30.8, table
``topmetal2`` with the recommended rules on, deep mode) ran TM2.bR on the same GDS and gave 0 markers. It
derives the wide part of TopMetal2 by sizing in and out by 2.5 um and takes a shielded separation between
TopMetal2 and that part: each wide line's own drawn copy lies on the edge of its wide part and shields it
from the neighbour, so two wide lines never give a marker, while a narrow line beside a wide one does.
On the small layouts of ``tests/cases/checks/wide_line_layout.py`` the deck gives 0 markers for two 10 um
lines 3 um apart over 300 um and 1 for a 2 um line 3 um beside a 10 um line. The sign-off command's drc
check passed release 1.9's GDS (run 61), and the kit-cell check's windows, 12 um around the pad cells, end
short of the rings.

2 The own check
===============

``make wide-line-space`` (``scripts/wide_line_space.py``) merges TopMetal2 of the final GDS, leaves out
inductor regions as the rule does, derives the wide part as the deck does, and measures the separation
between TopMetal2 and the wide part without shielding, at a projection of more than 50 um; every pair
fails and is listed once. It takes about 4 s on the chip. ``make wide-line-space-case`` writes five small
layouts: two 10 um lines 3 um apart over 300 um and a 2 um line 3 um beside a 10 um line must fail, and the
same lines 5 um apart, over a 40 um run, and lines of 5 and 4 um 3 um apart must pass. Both are in
``make own-checks``.

3 First attempt: rings 5 um apart (run 63)
==========================================

Commit fe26684 set the ring spacing to 5 um on both layers, so that the corners still meet, and 1feb4a1
regenerated the spare list for the layout that followed. The outer ring moved 2 um outward, and the
TopMetal1 mesh straps, which the grid tool runs out to the ring, grew by 2 um with it. That changed the
input of the placement, and the whole layout moved: 35,765 cells against 35,679, ``wns_no_scan_ns`` +0.388
ns against +0.436 ns. The layout passed ``make wide-line-space`` and ``make slit-widths``. Run 63, ``make
signoff SIGNOFF_FLAGS=--release BACKEND_CPUS=7-13 BACKEND_THREADS=7 LAYOUT_CPUS=7-13 OWN_CPUS=7-14
KIT_CELL_CPUS=0-6`` from a clean clone of 1feb4a1 with an empty build folder, gave:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 2049 s
         fail random: 630 differences from the RTL in 64 random runs of 20000 cycles:
         u_core.u_fb.gen_sram[9].u_sram.u_macro/A_BIST_DIN[0] in cycle 0, ... and 625 more
   FAIL  record       20 of 21 items passed, 0 s
         fail core_power_mw: 15.212, recorded as 14.898 (within 0.298)
   SIGNOFF FAIL efmd_chip (not signed off): 28 passed; failed: rtl, record; not applicable: frozen,
         rebuilt, levels, faults
   FAIL  clock_tree: 4 of 12 mode and corner pairs miss skew 0.6 ns or insertion 3.5 ns
         (bist and capture, slow: insertion 3.520 > 3.5)
   FAIL  clock_slew: 4 of 88656 clock pin transitions over the limit
         (bist and capture, slow: u_pad_ho_clk/c2p 0.306 ns over 0.3 ns)

Every other check of the sign-off command passed (setup +0.396 ns, hold +0.066 ns), and so did the
kit-cell check (4,576 s), ``make wide-line-space`` and the other own checks up to the pattern generation
(98.12 % test coverage). The run was stopped in the replay of the patterns. A new placement would need its
own record and its own clock and rtl work; the rings' spacing does not call for one.

4 The grid change
=================

Commit 5304469 keeps the rings where they were, 3 um apart, and adds a pass at the end of the grid script:
wherever a TopMetal2 ring edge of VDD runs beside one of VSS over more than 50 um closer than
``wide_line_spacing`` (5 um), the VDD ring gives up the difference on the side that faces VSS, over its
whole length, and keeps its full width over each TopVia2 array of VDD that reaches into that strip; its pin
box is narrowed with it. On this floorplan it narrows the three edges to 8 um and keeps 123 spans of full
width, each as long as its array (6 to 10 um). The grid tool's connectivity check finds every shape of VDD
and VSS connected. Only TopMetal2 shapes change, and signals are routed up to TopMetal1: the placement
(the COMPONENTS of ``5_place.def``) is d8fff8b's, the final netlist is release 1.9's
(9325a266d896527c0cf71109216bcdb9), and the layout flow's final report gives release 1.9's figures (setup
-1.408 ns on the scan_en paths, ``wns_no_scan_ns`` +0.436 ns, hold +0.071 ns, 35,679 cells, 0 router
violations). Its final DEF (MD5 93479902d6a9b5545a3086390810de60) differs from the one that d8fff8b builds
(dca9234f8d480cc7bbaf55af7b3634fb) in 133 lines, every one a TopMetal2 shape of the rings or its pin box.

The GDS of this layout (MD5 89318f43c25976a8e56112c9ba0188b1, the same from a ``make gds`` in the working
build folder and from run 64) passes ``make wide-line-space`` (no pair; 439 merged TopMetal2 shapes, 320 of
them wide), ``make slit-widths``, ``make spares-check`` with release 1.9's spare list and ``make
pinout-check``, and the kit's deck with the tables ``topmetal2`` and ``topvia2`` and the recommended rules
on gives no marker of TV2.a to TV2.d, TM2.a, TM2.b or TM2.bR (120 s).

The picture below shows the north arm at x = 1790 to 1870 um, y = 3215 to 3250 um (``flow/picture.tcl``
with ``PICTURE_AREA`` on the final DEF): the VSS ring (pink, lower), the VDD ring above it, 8 um wide but
for its full width where its TopVia2 arrays join the TopMetal1 straps (blue) that cross it, and pad
links and pad cells above.

.. image:: ring_run64_north.png

5 The release run
=================

Run 64, ``make signoff SIGNOFF_FLAGS=--release BACKEND_CPUS=7-13 BACKEND_THREADS=7 LAYOUT_CPUS=7-13
OWN_CPUS=7-14 KIT_CELL_CPUS=0-6`` from a clean clone of 5304469 beside the lock with an empty build folder,
built the layout of section 4 (final DEF 93479902d6a9b5545a3086390810de60, GDS
89318f43c25976a8e56112c9ba0188b1, netlist 9325a266d896527c0cf71109216bcdb9) and gave SIGNOFF PASS under the
release bars:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1659 s
   PASS  drc          3 of 3 items passed, 2296 s
   PASS  lvs          24 of 24 items passed, 3935 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  kit-cell-drc: no marker of the main and maximal decks in the windows around 487 black boxes,
         5.903 mm2 (3112 listed as the kit's own and 31242 at a cut edge; 4725 s)
   PASS  wide_line_space: no pair closer than the space; TopMetal2 of build/be/results/final.gds: 439
         merged shapes, 320 wider than 5.00 um; least space 5.00 um beside them over a run of more than
         50.00 um, unshielded
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.17 %, fault coverage 91.89 %,
         2106 patterns

Its figures are release 1.9's but for the drop: setup +0.455 ns (slow), hold +0.071 ns (fast), core power
14.898 mW, 18.966 mW with the pads; drop 0.654 mV on VDD and 0.553 mV on VSS at the virus power (0.82 and
0.69 mV at 1.25 times), 0.96 and 0.93 mV with the SRAMs' access power (own check). The own clock checks
pass in all 12 mode and corner pairs and on all 86,856 clock pins. The bench took 80 s in the sign-off
command (56 s in run 61). Its own checks of the release:

.. code-block:: text

   PASS  pattern_run: 2106 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 579429
         cycles, 7690914 compares, 0 mismatches, 1324 s (0.63 s per pattern)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and
         6 undetected ones injected, 2408 s on 6 jobs
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15
         chain-test faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced
   PASS  fault-chain-case: the fault that changes nothing is reported as a miss and fails the campaign

Both antenna decks passed too (``PASS  antenna decks: 0 markers unexplained``), the timed runs
(``timed-sims PASS``: BIST 220 s, flush at slow and fast, 60 patterns at slow 222 s and fast 209 s) and
their cases (``timed-cases PASS``), so ``own checks of the release PASS``. Run 64 ended with exit status 0
after 12,162 s.

6 What failed or went unchecked
===============================

- The kit's deck reports no TM2.bR pair of two wide lines (section 1); ``make wide-line-space`` stands in
  for that rule. The kit's other recommended rules (the Pad, MIM and npn tables) were not examined for the
  same kind of fault.
- The kit's extra rules on the whole GDS were last run on run 53's GDS (``runs/21_release_1_8.rst``); the
  release layout differs from it by the six removed via arrays and the narrowed VDD ring, and a release
  run of this size leaves the extra rules out.
- The capture-mode and clock-gate enable figures of the README are run 53's, whose cells and signal
  wires are the same; ``make capture-paths`` and ``make gate-enables`` were not run on run 64.
- Run 63's layout was not examined further: its rtl differences at SRAM 9's BIST data pins in cycle 0
  and its clock misses belong to that placement, which was not kept.
- The layout picture of the README is run 53's; release 1.10's layout differs from it in the six via
  arrays and the VDD ring's TopMetal2 shapes, which the picture's scale does not show.
