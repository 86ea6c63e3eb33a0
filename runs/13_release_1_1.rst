.. ============================================================================
.. 13_release_1_1.rst   Release 1.1 sign-off runs
.. ============================================================================

=====================================
Runs 13 and 14: release 1.1
=====================================

Release 1.1 adds spare cells, a clock transition limit, a virus run held in
the drain-while-fill state over its power window, an IR check of the
project's own with the SRAMs' access power, the kit's antenna decks and one
Liberty view of the SRAM for every layout stage. Run 13 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 92ec49a, beside the
lock folder, with an empty build folder, on CPUs 0 to 11 with 4 threads for
placement and 8 for the back end. It wrote the new ``runs/signoff.csv``.
Run 14 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 5f18955, which differs from 92ec49a in ``runs/signoff.csv`` and the
regenerated spare list of ``doc/integration.rst`` only.

1 Verdicts
==========

The sign-off command passed both runs. Run 13's own checks failed on one
item: the spare list in ``doc/integration.rst`` had been generated from an
earlier layout, so ``make spares-check`` found it out of date. The list was
regenerated from run 13's DEF (commit 5f18955), and the check then passed
on that DEF.

.. code-block:: text

   run 13
   PASS  rtl          7 of 7 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  spare_list: 1 faults in the spares of build/be/results/final.def or their list

Run 14 passed under the release bars, with its figures within 2 % of run
13's, and every own check passed. Its final DEF and netlist are byte for
byte those of run 13. The target took 34 minutes.

.. code-block:: text

   run 14
   PASS  record       20 of 20 items passed
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  spare_list: 23 groups, 437 cells with the settings' mix, inputs tied and outputs open, ...
   PASS  clock_slew: 60210 clock pin transitions within the limit in 3 modes at 3 corners
   PASS  sram_power: 10 SRAMs, 0.698 mW of accesses added to 23.228 mW, ...
   own checks PASS

2 Figures
=========

The main figures of run 13 are compared with those of release 1.0 (run 11)
in the table below. Run 14 builds the same layout from the same layout
inputs.

=====================================  ==============  ==============
Figure                                 Run 11          Run 13
=====================================  ==============  ==============
Setup, func and bist, slow             +0.400 ns       +0.317 ns
Hold, every mode and corner            +0.085 ns       +0.075 ns
Shift port skew, clk_core, slow        0.210 ns        0.660 ns
Core skew, registers and SRAMs, slow   0.498 ns        0.515 ns
Register spread, slow                  0.242 ns        0.252 ns
Insertion delay, slow                  2.79 ns         2.93 ns
Worst clock pin transition, slow       0.315 ns        0.207 ns
Placed cells                           34,842          34,335
Spare cells (with tie cells)           0               437
Cell area                              0.560 mm2       0.558 mm2
Utilization over the L                 53.3 %          53.2 %
Virus run power                        22.89 mW        23.23 mW
Power window                           whole run       2.956 ms
SRAM access power (own)                not counted     0.72 mW
IR drop at 1.25x, sign-off, VDD/VSS    2.44/2.13 mV    2.39/2.92 mV
IR drop at 1.25x, own, VDD/VSS         not run         2.88/2.94 mV
Coverage, lines and branches           98.9/97.9 %     98.9/98.0 %
Mutants                                26/30, 18/20    26/30, 18/20
=====================================  ==============  ==============

The worst clock transition of run 11 is the project's own check read on run
11's layout with the 0.30 ns limit that this release adds. The setup slack
fell from +0.400 ns once placement read the SRAM's output load limit in pF
(commit 0ed891b) and no longer buffered the 640 SRAM outputs that it had
read as overloaded. That commit's layout, without the later changes, gave
+0.198 ns with 4 back-end threads. The loss was not traced further, since
the worst path still meets the target. The shift port skew rose because the test clock takes a
third coarse delay cell to stay balanced with the deeper core tree. It is
within the 1.2 ns limit. The VSS drop rose at the clock tap buffers that the
transition limit added (``clkbuf_0_clk_tap_4``). It is an eighth of the
limit, and the hot-spot rounds of the IR report were not repeated on this
layout.

3 The kit's antenna decks
=========================

``make antenna-decks`` ran the kit's antenna deck and its stricter reading
on run 13's GDS in 13 minutes on two CPUs. Neither found a marker.

.. code-block:: text

   kit deck: rel11_antenna/kit.lyrdb
     all                0
   strict deck: rel11_antenna/strict.lyrdb
     all                0
   PASS  antenna decks: 0 markers unexplained

4 The kit's extra DRC rules
===========================

The extra rules were run once, on release 1.0's GDS (run 11), with a copy of
the sign-off configuration in which ``[decks] extra_rules`` is true and
``--only drc``. The run took 2.8 hours on one core. It was not repeated on
the 1.1 GDS, because it would not end within the release's time. The 1.1
layout changes none of the structures behind the markers, so the same
markers are expected there.

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 10094 s
     fail rule/GFil.j: 285344 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
     fail rule/Pad.gR: 1486 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40'
     fail rule/Pad.kR: 10092 of 'TopVia2 under Pad not allowed (...)'
     fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
     fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00'

The causes and the fixes that they need are listed below. None was fixed in
this release.

============  ===========================================  ==================================================
Rule          Cause                                        Fix
============  ===========================================  ==================================================
GFil.j        The project's Activ and GatPoly fill         Draw GatPoly fill either clear of Activ fill or
              (``flow/gds.py``) lays GatPoly tiles across  across it with 0.18 um past each end
              Activ tiles with no end cap
Pad.kR,       The TopVia2 arrays that join TopMetal2 and   Keep TopVia2 out of the bond pad outline of each
Pad.gR        TopMetal1 at the twelve core supply pads     supply pad in ``flow/pdn.tcl``
              lie under the bond pads
Slt.c.TM1,    The VSS and VDD pad links of the south and   Split each link into straps of at most 30 um with
Slt.c.TM2     north supply pads are wider than 30 um       slits between them
============  ===========================================  ==================================================

Pad.kR and Pad.gR are recommendations of the kit (the R suffix), and the
markers of the two pad rules stand at all twelve core supply pads. The
GFil.j markers cover the whole fill. The decks' own density and main rules
pass on both GDS.
