.. ============================================================================
.. 22_release_1_9.rst   Release 1.9: no grid via on the pad cells' own cuts
.. ============================================================================

=====================================
Runs 58 to 62: release 1.9
=====================================

Release 1.9 is release 1.8 with six TopVia2 arrays fewer. On release 1.8's GDS the kit's main DRC deck,
run on a cut of the GDS with the pad cells' own layout, gives TV2.a and TV2.b markers at the six VDD pads,
which the sign-off command does not report, since it reads the kit's pad cells as black boxes. The grid
script no longer puts a via where a pad cell joins its own pin layers (specification section 12, review
finding R76), and the own check ``make kit-cell-drc`` runs the kit's main and maximal decks on windows
around every kit cell that the sign-off command reads as a black box. The runs are listed below.

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
58      54b6291                     ``make gds`` with an empty build folder: release 1.8's layout
                                    rebuilt byte for byte; the kit's main deck on the cut of its GDS
59      42d76fa                     ``make gds`` from a clean clone, empty build folder: the layout
                                    without the six via arrays; both kit decks on the cut of its GDS
60      fddbdf5                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, stopped
                                    by hand in its sign-off checks, since its kit-cell check would have
                                    failed on cut fill (section 3)
61      1ff50e2                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder: the sign-off command, the own checks
                                    and the own checks of the release; its kit-cell check ended on a
                                    crash of the maximal deck
62      f54a71b, run 61's GDS       ``make kit-cell-drc`` with one thread a deck run, on a copy of run
                                    61's GDS
======  ==========================  ===================================================================

1 The faults
============

The grid script's pass that joins TopMetal1 and TopMetal2 wherever the ring's inner edges, the links and
the rail straps cross shapes of their own net also joins the pad cells' own pin shapes. The core supply
pad ``sg13g2_IOPadVdd`` has its vdd pin on TopMetal1 (0 to 80 by 140 to 158 um in the cell) and on
TopMetal2 (7.5 to 72.5 by 141.5 to 156.5 um) at its core-side rail, and joins the two with TopVia2 cuts of
its own. The pass put a 15 x 65 um array of 0.9 um cuts at the grid's 1.96 um pitch over that overlap, at
each of the six VDD pads, and the two sets of cuts merge into cuts of other widths and spaces. The array
under each supply pad's bond pad opening was already removed by the pass after it (12 arrays); the VSS
pads' rails have no such overlap.

Run 58 rebuilt release 1.8's layout from 54b6291 with an empty build folder in 1,090 s: final DEF
c22815bd5fbd2f689f679a9468e4e11d, GDS b93d41b5a78281b32d9b51c17fcf4e3e and netlist
9325a266d896527c0cf71109216bcdb9, run 53's. On the cut of that GDS (section 3, windows of 10 um, sorted as
``kit_cell_drc.py`` of 1ff50e2 sorts) the kit's main deck gives, beside the kit's own markers:

.. code-block:: text

   FAIL  main  TV2.a  2184 markers, first at (3292.98, 3061.64) um
   FAIL  main  TV2.b  3000 markers, first at (3291.00, 3105.20) um, in VIA_via6_7_15000_65000_33_7_1960_1960

Their six groups lie at the VDD pads ``u_pad_vdd_0`` to ``u_pad_vdd_5``, around (289, 1728), (1323, 289),
(2841, 289), (3291, 388), (3291, 3075) and (1850, 3291) um. The maximal deck's run on this cut was stopped
before its end.

2 The grid change
=================

Commit 42d76fa adds a last pass to ``flow/pdn.tcl``: every TopVia2 array of VDD or VSS that lies inside an
overlap of a pad cell's TopMetal1 and TopMetal2 pin shapes of that net goes. On this floorplan it removes 6
arrays in 18 such overlaps, and the grid tool's connectivity check finds all shapes of VDD and of VSS
connected. A probe on the grid stage's DEF with the pad cells' layout merged counts the TopVia2 cuts
against TV2.a and TV2.b: 1,176 and 3,000 markers before the pass, none after.

Run 59 built the layout of 42d76fa from a clean clone with an empty build folder in 1,027 s. Its final DEF
(dca9234f8d480cc7bbaf55af7b3634fb) differs from run 53's only in the six via arrays; the netlist is run
53's (9325a266d896527c0cf71109216bcdb9), and the placement, the clock tree and the routing are the same.
The layout flow's final report gives the same figures as run 53's (setup -1.408 ns on the scan_en paths,
``wns_no_scan_ns`` +0.436 ns, 0 router violations, 0 antenna violations). GDS
c4e6bf41b3c3ad584d65dbc82a072608.

3 The kit-cell check
====================

``make kit-cell-drc`` (``scripts/kit_cell_drc.py``) takes windows 12 um around every instance of the kit's
pad cells, corner cells, pad fillers, bond pads and SRAMs of the final GDS, 487 black boxes in 5.9 mm2 on
this die. The cut holds every instance that overlaps a window, whole, with the cells' own layout, the top
cell's wires, grid and fill cut to the windows, and the seal ring's boundary whole. The kit's main deck
(all tables, no density) and its maximal deck run on the cut and on the black boxes alone, four runs side
by side. A marker inside an instance fails unless the black boxes alone give the same rule in the same cell
at the same place; a marker of the cut's top cell fails where it lies inside the windows less a 6 um band
at their edges and the black boxes alone give no such marker over it. The summary lists every marker with
its state. ``make kit-cell-drc-case`` writes a GDS with the kit's VDD pad cell and TopMetal2 straps over its
rail, once with a TopVia2 array of the grid's pitch over the rail: that one must fail on TV2.a and TV2.b
(392 and 1,704 markers), and the one without it must pass.

The first version of the check (fddbdf5) counted a top-cell marker as the cut's only within 2 um of a
window edge. On run 59's cut (windows of 10 um, 4,310 s for the four runs on CPUs 0 to 6) the maximal deck
then failed 1,477 TM1Fil.a and 1,375 TM2Fil.a markers, the 5 um filler width rules on fill shapes that the
windows cut narrower, which the whole GDS does not break. With the 6 um band of 1ff50e2 the same reports
leave no failing marker: the main deck gives the kit's own Pad.fR markers of the bond pads (851) and 32
pin off-grid markers in the SRAM's bit line driver, the maximal deck the kit's own Pad.kR (576) and Pad.d1R
(97), and 121,386 and 19,593 markers lie at the cut's edges. Run 60, started at fddbdf5, was stopped in its
sign-off checks for that reason (every check up to ``macros`` had passed).

4 The release run
=================

Run 61, ``make signoff SIGNOFF_FLAGS=--release BACKEND_CPUS=7-13 BACKEND_THREADS=7 LAYOUT_CPUS=7-13
OWN_CPUS=7-14 KIT_CELL_CPUS=0-6`` from a clean clone of 1ff50e2 beside the lock with an empty build folder,
rebuilt run 59's layout byte for byte (final DEF dca9234f8d480cc7bbaf55af7b3634fb, GDS
c4e6bf41b3c3ad584d65dbc82a072608, netlist 9325a266d896527c0cf71109216bcdb9) and gave SIGNOFF PASS under the
release bars:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2170 s
   PASS  lvs          24 of 24 items passed, 3915 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  kit-cell-drc: the maximal deck on the chip cut ended with code 11
   own check kit-cell-drc FAIL
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.17 %, fault coverage 91.89 %,
         2106 patterns
   PASS  pattern_run: 2106 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 579429
         cycles, 7690914 compares, 0 mismatches, 1995 s (0.95 s per pattern)

Its figures are run 56's: setup +0.455 ns (slow), hold +0.071 ns (fast), core power 14.90 mW, drop 0.636
mV on VDD and 0.553 mV on VSS at the virus power (0.80 and 0.69 mV at 1.25 times), with the SRAMs' access
power 0.93 and 0.93 mV (own check). The bench took 56 s in the sign-off command. The kit-cell check ran
beside the sign-off command; KLayout 0.30.8 ended its maximal deck on the chip's cut with signal 11 in a
worker thread of the deep mode (4 threads) after about 30 minutes, and the check failed on the crash.
Commit f54a71b gives each of the check's four deck runs one thread. Run 62 runs ``make kit-cell-drc`` at
f54a71b on a copy of run 61's GDS, on CPUs 0 to 6: its main deck gives no failing marker (the kit's own
Pad.fR and SRAM pin markers, and 1,380 markers at the cut's edges), and the whole check passed:

.. code-block:: text

   PASS  kit-cell-drc: no marker of the main and maximal decks in the windows around 487 black boxes,
         5.903 mm2 (3112 listed as the kit's own and 31242 at a cut edge; 5982 s)

Run 61's own checks of the release all passed: the fault campaign, the chain-test campaign (15 of 15
caught), both antenna decks (0 markers unexplained), the timed runs (BIST, flush and 60 patterns at slow
and fast) and their cases. Run 61 ended with exit status 2 after 13,470 s, for its kit-cell check alone. A
single ``make signoff`` call at f54a71b was not run.

5 What failed or went unchecked
===============================

- The kit-cell check takes a marker of the top cell's shapes that reaches within 6 um of a window edge as
  the cut's. A fault between the chip's shapes and a kit cell lies within 5 um of the cell, where the band
  does not reach, but a fault of the chip's own shapes near a window edge is left to the sign-off command's
  drc check, which sees those shapes.
- The report of a deck lists a marker inside a cell once, at the first instance of that cell that it names;
  the counts of such markers are those of the report, not of every instance.
- The maximal deck did not run to its end on release 1.8's cut (run 58), so its figures there are the main
  deck's alone.
- The kit's extra rules on the whole GDS were last run on run 53's GDS (``runs/21_release_1_8.rst``); the
  release layout differs from it by the six removed via arrays, and a release run of this size leaves the
  extra rules out.
- The layout picture of the README is run 53's; release 1.9's layout differs from it only in the six via
  arrays, which the picture's scale does not show.
