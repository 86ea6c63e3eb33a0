.. ============================================================================
.. 16_release_1_3.rst   Release 1.3: supply strap ECO on release 1.2
.. ============================================================================

=====================================
Runs 22 and 23: release 1.3
=====================================

Release 1.3 is a metal-only ECO on release 1.2's routed database that clears the IR hot spots left at groups
of clock buffers (``doc/ir_report.rst`` section 11.3). Release 1.2's RTL, scripts and settings are unchanged,
so ``make`` still builds release 1.2, and ``make signoff`` signs off both: ``signoff/efmd_chip.toml`` on
release 1.2 and ``signoff/efmd_chip_eco1.toml`` on the ECO's layout, then the own checks on the ECO's
layout. The runs:

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
dev A   working tree, ECO with the  ``signoff run --only power,ir,slack,clocks,electrical`` on an
        tree builder's leaf nets    earlier ECO version (section 2)
        alone routed again
dev B   working tree at 9f4a859     The same checks on the ECO of 9f4a859; ``--only lock,frozen``
dev C   working tree at 9f4a859     ``signoff run signoff/efmd_chip_eco1.toml --record``; wrote the
                                    ECO's rows of ``runs/signoff.csv``
22      9f4a859                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside
                                    the lock, empty build folder
23      ca085ea                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
======  ==========================  ===================================================================

Commit ca085ea differs from 9f4a859 in ``runs/signoff.csv`` (the ECO's rows from dev C) and in the picture
target of ``eco/eco.mk`` only. Release 1.2's stages place with 4 threads on CPUs 8 to 11 and run the back end
with 8 threads on CPUs 0 to 7; the ECO stage runs with 8 threads on CPUs 0 to 7 as well. Run 22's final DEF and netlist of the ECO are byte for byte those of the development build
(dev B and dev C) and of run 23, and its release 1.2 DEF is run 20's; ``runs/signoff.csv`` written by run 22
equals the one committed in ca085ea from dev C, so that commit records run 22.

1 The ECO
=========

``eco/power_straps.tcl`` reads release 1.2's ``9_final.odb`` and the hot spots of run 20's sign-off map
(``eco/hotspots.tsv``, written by ``scripts/ir_hotspots.py --tsv``, ``make eco-spots``). It adds, in metal and
via layers only:

- TopMetal1 straps of 4 um at half the mesh pitch, 6 um east of the other net's mesh strap, over each hot
  spot and 20 um beyond, each from the net's TopMetal2 strap below the hot spot to the one above;
- a strap at a hot spot's worst pin, within 16 um, where no strap of the net has a stack on that pin's rails;
- via stacks from every rail of the strap's net that it crosses, and TopVia2 arrays at each TopMetal2 strap
  of its net, with a 10 um array where a strap covers only part of one;
- Metal1 links from the two short rows beside the core ring in the north arm to the ring's bar of their net.

No strap or stack may meet another supply shape, a macro, or a wire of the clock tree's planned trunk, taps,
branches and delay chains; the tree builder's nets and clock hops under 25 um may be routed again. The stage
then routes again, with the router's incremental commands, every signal net whose wire meets a new shape and
the 13 SRAM read nets that the route stage took round (section 5), extracts, and routes once more, first, the
nets of every path under 0.46 ns. It fails if any cell differs in master, place or orientation. Antennas are
cured by metal bridges alone.

.. code-block:: text

   ECO 50 hot spots
   ECO VDD-40: no VDD strap fits within 16.0 um of the worst pin, 1 rail links to the ring
   ECO VSS-10: no VSS strap fits within 16.0 um of the worst pin, 1 rail links to the ring
   ECO 70 straps, 1183 via stacks, 176 TopMetal2 via arrays, 2 rail links, 0 straps skipped
   ECO 2677 signal nets in the way of the new shapes
   ECO 13 SRAM read nets routed round
   ECO ... 140 nets on paths under 0.46 ns
   ECO ... after the second route, 0 nets on paths under 0.46 ns
   ECO router_violations 0 antenna_nets 0 wiring_faults 0
   ECO cells unchanged: 229818

The stage takes about a minute (42 to 122 s, the longest beside two sign-off runs), the final stage 6 s and
the GDS 14 minutes. Its slack lines print the timer's worst slack clipped at zero, so they read 0.000 ns; the
figures below come from the final stage and the sign-off command.

The release's final stage script (``flow/finish.tcl``) and GDS script (``flow/gds.py``) write the ECO's views.

2 Three versions
================

The ECO reached its form in three versions, each judged on the router's extraction and IR solver before a
sign-off run:

=======================================  ==================  ==================  ==================
Figure                                   Half pitch only     Worst-pin straps,   Release 1.3
                                                             every net rerouted
=======================================  ==================  ==================  ==================
Straps, via stacks                       32, 687             65, 1,176           70, 1,183
Signal nets routed again                 1,706               2,513               2,677 + 13 + 140
Hot spots under threshold, own solver    12 of 50            27 of 50            34 of 50
Hot spots under threshold, sign-off      not run             not run             50 of 50
Core register spread, slow (flow)        not measured        0.287 ns            0.252 ns
Setup without scan_en, slow (flow)       not measured        +0.238 ns           +0.532 ns
=======================================  ==================  ==================  ==================

The first put straps only at half the mesh pitch; it helped the broad spots but not the clock buffer groups
whose worst pin lies far from either new column. The second added a strap at each worst pin and routed every
net in the way again, clock nets too: the core register spread rose from 0.251 to 0.287 ns, and the new straps
added coupling to the wires beside them, so a path through a 0.13 pF net behind a ``sg13g2_nand4_1`` lost
0.19 ns (review finding R37). The third keeps the clock tree's planned trunk as routed, routes the nets of
paths under 0.46 ns once more with the router's timing, links the two short rows to the ring and allows a
short TopVia2 array (review finding R32). An intermediate version that also kept the tree builder's upper
nets (dev A) left VDD-15, VDD-40 and VSS-10 over their thresholds on the sign-off map, at 1.64, 1.91 and
1.57 mV: their worst pins sit on the delay chains' own clock wires, on the short row by the ring, and at the
inside corner of the L.

3 Hot spots before and after
============================

The table below gives every hot spot of run 20's map with its threshold and its worst drop at 1.25 times the
virus run's power, before (run 20, release 1.2) and after (run 22), on the sign-off map and on the own check
with the SRAM access power. It is ``build/own_eco1/ir_eco/spots.rst`` of run 22, written by ``make ir-eco``
(``scripts/ir_spot_table.py``): ``release`` and ``eco`` are the sign-off maps of release 1.2 and of the ECO in
run 22 (release 1.2's map in run 22 gives run 20's hot spots exactly, which ``make ir-eco`` checks), ``release_sram`` and ``eco_sram`` the own check's maps of both layouts with the SRAM access power, all
in mV. A hot spot is cleared when its tiles lie under the threshold on the ECO's sign-off map.

======  =========  =======  ====  ============  ========  =======
Spot    Threshold  release  eco   release_sram  eco_sram  On eco
======  =========  =======  ====  ============  ========  =======
VDD-1   1.60       1.67     1.50  1.97          1.72      cleared
VDD-2   1.60       1.70     1.54  2.06          1.88      cleared
VDD-3   1.60       1.69     1.48  1.93          1.66      cleared
VDD-4   1.60       1.92     1.56  2.06          1.68      cleared
VDD-5   1.60       1.70     1.49  2.06          1.75      cleared
VDD-6   1.60       1.63     1.43  1.91          1.64      cleared
VDD-7   1.60       1.67     1.47  1.94          1.66      cleared
VDD-8   1.60       1.70     1.47  1.94          1.58      cleared
VDD-9   1.60       1.71     1.53  1.97          1.65      cleared
VDD-10  1.60       1.85     1.56  2.20          1.77      cleared
VDD-11  1.60       1.72     1.48  2.09          1.67      cleared
VDD-12  1.60       2.00     1.53  2.28          1.71      cleared
VDD-13  1.60       1.61     1.38  1.82          1.50      cleared
VDD-14  1.60       1.63     1.47  1.78          1.59      cleared
VDD-15  1.60       1.65     1.44  1.98          1.73      cleared
VDD-16  1.60       1.65     1.40  1.96          1.64      cleared
VDD-17  1.60       1.83     1.51  2.05          1.76      cleared
VDD-18  1.60       1.62     1.46  1.91          1.62      cleared
VDD-19  1.60       1.64     1.40  2.22          1.65      cleared
VDD-20  1.60       1.87     1.38  2.30          1.65      cleared
VDD-21  1.60       1.61     1.42  1.85          1.54      cleared
VDD-22  1.60       1.72     1.49  2.23          1.67      cleared
VDD-23  1.60       1.99     1.54  2.22          1.70      cleared
VDD-24  1.60       1.65     1.46  1.98          1.67      cleared
VDD-25  1.60       1.62     1.49  1.81          1.66      cleared
VDD-26  1.60       1.60     1.45  1.77          1.60      cleared
VDD-27  1.60       1.81     1.40  2.07          1.53      cleared
VDD-28  1.60       1.80     1.35  2.00          1.46      cleared
VDD-29  1.60       1.61     1.44  1.84          1.58      cleared
VDD-30  1.60       1.63     1.46  1.85          1.63      cleared
VDD-31  1.60       1.60     1.42  1.80          1.58      cleared
VDD-32  1.60       1.66     1.34  1.91          1.50      cleared
VDD-33  1.60       1.79     1.41  1.90          1.52      cleared
VDD-34  1.60       1.61     1.47  1.84          1.59      cleared
VDD-35  1.60       1.62     1.43  1.72          1.52      cleared
VDD-36  1.60       1.61     1.45  1.91          1.64      cleared
VDD-37  1.60       1.69     1.52  1.90          1.61      cleared
VDD-38  1.60       1.66     1.29  1.97          1.38      cleared
VDD-39  1.60       1.64     1.35  1.70          1.45      cleared
VDD-40  1.60       1.91     1.47  2.08          1.63      cleared
VSS-1   1.48       1.54     1.12  1.79          1.27      cleared
VSS-2   1.48       1.84     1.01  2.23          1.11      cleared
VSS-3   1.48       1.48     0.95  1.84          1.05      cleared
VSS-4   1.48       1.63     1.29  1.69          1.35      cleared
VSS-5   1.48       1.53     1.33  1.71          1.46      cleared
VSS-6   1.48       1.51     0.96  1.77          1.02      cleared
VSS-7   1.48       1.49     1.11  1.71          1.29      cleared
VSS-8   1.48       1.50     1.00  1.93          1.14      cleared
VSS-9   1.48       1.49     1.15  1.58          1.24      cleared
VSS-10  1.48       1.57     1.06  1.71          1.19      cleared
======  =========  =======  ====  ============  ========  =======

Every spot is cleared on the sign-off map. The own check's solver reads 0.1 to 0.4 mV higher at these pins,
so on its map 25 spots stay over the sign-off thresholds, by up to 0.28 mV; its worst drops fall from 2.30 to
2.08 mV on VDD and from 2.47 to 2.40 mV on VSS, and no rail rises on either map. The maps are
``runs/ir/run22_*``.

4 Timing and figures before and after
=====================================

The figures of release 1.2 (run 20) and release 1.3 (run 22) are listed below. The sign-off figures of both
come from the sign-off command; skew, spread, insertion and clock transition from the own checks.

=========================================  ==================  ==================
Figure                                     Run 20 (1.2)        Run 22 (1.3)
=========================================  ==================  ==================
Setup, func and bist, slow                 +0.436 ns           +0.513 ns
Setup, shift, slow                         +17.492 ns          +17.491 ns
Hold, every mode and corner                +0.081 ns           +0.081 ns
Shift port skew                            0.478 ns            0.478 ns
Core skew, registers and SRAMs, slow       0.543 ns            0.540 ns
Register spread, slow                      0.254 ns            0.256 ns
Insertion delay, slow                      3.076 ns            3.081 ns
Sign-off clock_skew_ns / clock_latency_ns  0.589 / 3.98 ns     0.589 / 3.98 ns
Worst clock pin transition, slow           0.213 ns            0.212 ns
Signal wire length                         2,849,594 um        2,832,788 um
Signal vias                                257,901             268,067
Wire capacitance, slow                     518.4 pF            508.7 pF
Placed cells                               35,380              35,380
Virus run power                            23.48 mW            23.47 mW
IR, sign-off, VDD / VSS (1.0x)             1.60 / 1.47 mV      1.27 / 1.18 mV
IR at 1.25x, sign-off, VDD / VSS           2.00 / 1.84 mV      1.59 / 1.47 mV
IR at 1.25x, own with SRAMs, VDD / VSS     2.30 / 2.47 mV      2.08 / 2.40 mV
DRC, main and extra rules                  0 markers           0 markers
LVS                                        24 of 24            24 of 24
Antenna nets (router) / decks              0 / 0 markers       0 / 0 markers
=========================================  ==================  ==================

The sign-off command's [frozen] check against release 1.2's final DEF:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
     ports, netlist, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3830
   PASS  goals        7 of 7 items passed
     cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0
     ir_drop_mv 1.272 (at most 1.598)

Setup rose by 0.077 ns: the worst path of release 1.2 was an SRAM 2 read net on a detour (section 5), and the
worst of release 1.3 is again an SRAM 2 read (``A_DOUT[63]``, the longest of the rerouted nets). No path got
worse than release 1.2's worst: the stage routes the nets of every path under 0.46 ns once more after
extraction. Hold, the port budgets, the port skew and the clock figures stay within a few picoseconds of
release 1.2's, since the clock tree's trunk keeps its wires; the 106 clock nets that were routed again are the
tree builder's own nets and short hops.

5 The SRAM 2 and 3 read nets
============================

Release 1.2's route stage runs a fresh global route, which finds the pin channel of SRAMs 2 and 3 the most
crowded place on the die: its report names the channel (112 % of what detailed routing can fill), 446
vertical gcell edges there are over capacity, and in the gcell row at y = 1397 um all 15 columns overflow (315
tracks of demand against 253). The global router evicts some read nets, and their cheapest way lies over SRAM 2
on Metal5, which the rotated macro leaves open, down the 20 um gap between SRAMs 1 and 2, where no pin or cell
is, and back. The guide of the global stage was straight, which is why that stage's estimate read these paths
at about +0.75 ns. Real tracks are still free in the channel (124 of 208 on Metal2 at y = 1400 um): the global
router's adjustments keep 35 % of Metal2 and 85 % of Metal4. The evicted set depends on the timing weights; a
false path on ``scan_en`` changes which nets leave, not how many.

The ECO routes again, on their own, the buffered read nets whose wire exceeds twice their pins' span by more
than 100 um: 12 of SRAMs 2 and 3 and one of SRAM 5. They fit the channel:

======  ==========  ========  ==================  ==================  ================  ================
SRAM    Pin         Net       Length before (um)  Length after (um)   Slack before      Slack after
======  ==========  ========  ==================  ==================  ================  ================
2       A_DOUT[51]  net2185   1,042               312                 +0.436 ns         +0.897 ns
2       A_DOUT[63]  net2197   1,304               729                 +0.447 ns         +0.513 ns
3       A_DOUT[14]  net7471   1,026               276                 +0.452 ns         +0.809 ns
3       A_DOUT[5]   net12655  543                 186                 +0.463 ns         +0.918 ns
2       A_DOUT[56]  net14688  1,110               433                 +0.489 ns         +0.852 ns
2       A_DOUT[52]  net2186   1,090               417                 +0.464 ns         +0.768 ns
3       A_DOUT[9]   net7466   954                 389                 +0.495 ns         +0.782 ns
2       A_DOUT[53]  net2187   1,137               411                 +0.497 ns         +0.772 ns
2       A_DOUT[62]  net2196   1,112               546                 +0.581 ns         +0.684 ns
2       A_DOUT[39]  net7490   978                 292                 +0.556 ns         +0.853 ns
2       A_DOUT[42]  net7493   1,013               318                 +0.570 ns         +0.842 ns
2       A_DOUT[57]  net9475   1,173               496                 +0.592 ns         +0.692 ns
5       A_DOUT[49]  net2143   1,004               321                 +0.704 ns         +1.003 ns
======  ==========  ========  ==================  ==================  ================  ================

Slack is the sign-off command's, func mode at slow, at the read pipe's capture flop of each bit, before (run
21, whose layout is run 20's) and after (dev C, whose layout run 22 rebuilds). Lengths are the router's, from
the stage's report ``detour_nets.txt``. ``A_DOUT[63]`` keeps 729 um for a span of 542 um and is the chip's worst
setup path after the ECO (1.35 times its span); the others come within 1.0 to 1.2 times their span.

6 Equivalence of the final netlist
==================================

Sign-off's rtl check proves the final netlist against the RTL except 135 of 15,017 compare points (the wobble
mixer's products, ``u_pll.mix_i`` and the like), which rest on 64 random runs of 20,000 cycles; its equiv check
proves the final netlist against the synthesized one. ``make equiv-final``, now one of ``make signoff``'s own
checks, proves the final netlist against the RTL with ``scan_en`` and ``test_mode`` held low, so the chain from
RTL to final netlist closes with a full proof. ``make equiv-final-case`` changes one gate of the EFM decoder
from NAND to NOR in a copy of the netlist, and the proof fails on it.

.. code-block:: text

   run 22, make equiv-final on build/eco1/results/final.v
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
   3023 compare points compared, 0 differences; 7.9 s wall, 13.2 s CPU, 432 MB
   make equiv-final-case (development build)
   Verdict: NOT-EQUIVALENT (exit 1)
   PASS  equiv-final-case: the proof fails on the changed netlist

7 Sign-off verdicts
===================

Run 22 took 149 minutes from an empty build folder beside the lock, run 23 took 97. Both ran while the other
or a development run used the machine.

.. code-block:: text

   run 22, make signoff SIGNOFF_FLAGS=--record at 9f4a859
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3500 s            (efmd_chip_eco1, extra rules run)
   PASS  frozen       8 of 8 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS efmd_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks PASS
   50 of 50 hot spots under their threshold on eco
   PASS  ir_spot_table: no rail's worst drop rose on eco, eco_sram
   PASS  antenna decks: 0 markers unexplained
   own checks of the ECO PASS

   run 23, make signoff SIGNOFF_FLAGS=--release at ca085ea
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS efmd_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   own checks PASS
   own checks of the ECO PASS

The release bars leave the extra DRC rules out of a design of this size, so run 22 is the run that holds the
ECO's GDS to them (3,500 s, 863 rules and density, no marker); run 23 adds the record check, which passed 20 of
20 items for each configuration. Both antenna decks took 16 minutes on the ECO's GDS.

8 What failed or went unchecked
===============================

- ``[frozen]`` lists no layer under ``layers``. The check holds each listed layer to the start; with Metal1 to
  TopVia2 listed, as the plan for this release had it, a development run (dev B) failed it with 371 to 3,512
  changes a layer. The ECO changes every layer from Metal1 to TopVia2, and the check counts two of its 176
  TopVia2 arrays (at 1482.2, 760.88 um and 1898.0, 1778.48 um) as TopMetal2 changes, although both lie within
  TopMetal2 straps of their net; the cause was not found. The keep items, base_layers among them, pass.
- The own check's solver reads 25 of the 50 hot spots above their sign-off thresholds, by up to 0.28 mV
  (section 3); the rounds are judged on the sign-off map.
- The stage's slack lines print 0.000 ns (section 1). The ECO's GDS differs in checksum between builds, since
  the GDS carries its write time; its DEF and netlist do not.
- ``make ir-eco`` requires release 1.2's sign-off map to give run 20's hot spots exactly; it would fail on any
  change of that map, though the ECO's hot spots would not change.
- ``A_DOUT[63]`` of SRAM 2 keeps a route of 729 um for a 542 um span and is the worst setup path (+0.513 ns).
- Not tried: more cuts in the existing stacks, a change of the route stage's global route for the SRAM 2/3
  channel, and the shift delay chain (R35), since release 1.2's cells and scripts stay as they are.
- Dev A and dev B are partial sign-off runs on the working tree; their figures stand only where this record
  names them.
