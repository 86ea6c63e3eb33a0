.. ============================================================================
.. 15_release_1_2.rst   Release 1.2: the kit's extra DRC rules and IR round 3
.. ============================================================================

=====================================
Runs 15 to 21: release 1.2
=====================================

Release 1.2 makes the layout clean under the kit's extra DRC rules, which the locked limits now run on every
sign-off but a release of this size, repeats one round of IR hot spots on the new layout, and traces three
figures of release 1.1. The RTL is unchanged. The runs:

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
15      5f18955 (release 1.1)       ``signoff run --only drc -j 8`` with the extra rules on run 14's GDS
16      d7b88fd with the fill and   Development layout with the new fill, split pad links and no vias
        pad-link changes            under the bond pads; sign-off without bench, coverage and mutants
17      run 16 with 16 um           Development layout; power, IR, timing, clocks only
        TopMetal2 straps and the
        0.40 ns ECO margin
18      run 17 with the new scan    The same placement with the scan order of section 5; power, IR,
        order                       timing, clocks only
19      run 18 with clock buffer    The same placement with three free sites beside each clock buffer;
        padding of three sites      power, IR, timing, clocks only
20      0ecc0ba                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside
                                    the lock, empty build folder; wrote ``runs/signoff.csv``
21      700009f                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
======  ==========================  ===================================================================

Commit 700009f differs from 0ecc0ba in ``runs/signoff.csv`` and the spare list of ``doc/integration.rst``
only. Runs 16 to 21 place with 4 threads on CPUs 8 to 11 and run the back end with 8 threads on CPUs 0 to 7.
Run 20's final DEF and netlist are byte for byte those of run 19, so run 19's maps and partial sign-off
describe the release layout too.

1 The extra rules before and after
==================================

Run 15 ran the extra rules on release 1.1's GDS. They found the same five rules with the same counts as the
single run on release 1.0's GDS (``runs/13_release_1_1.rst`` section 4):

.. code-block:: text

   run 15 (release 1.1 GDS), 2459 s with -j 8
   FAIL  drc          3 of 8 items passed
     fail rule/GFil.j: 285344 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
     fail rule/Pad.gR: 1486 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40'
     fail rule/Pad.kR: 10092 of 'TopVia2 under Pad not allowed (...)'
     fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
     fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00'
     note: not counted: 851 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

Run 16, the first layout with all three fixes, and the recording run 20 pass the whole deck:

.. code-block:: text

   run 16, 2955 s with -j 6 beside other runs
   PASS  drc          3 of 3 items passed
   run 20, 2342 s
   PASS  drc          3 of 3 items passed
     ran 863 KLayout rules, density; 0 shapes of the database are missing from the GDS
     note: not counted: 851 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

The command splits the extra deck into six parts. In run 20 the largest part took 1,759 s and the others 298 to
1,078 s; run 15's largest part used 4.7 GB. The extra rules took 2.8 hours on one core in the first run on
release 1.0's GDS.

2 Cause and fix of each rule
============================

============  ===============================================  =================================================
Rule          Cause                                            Fix
============  ===============================================  =================================================
GFil.j        Activ and GatPoly fill were drawn on two         One tile on one 5 um raster: a 3.4 um Activ
              rasters in ``flow/gds.py``, so GatPoly strips    square with a 4.0 x 2.4 um GatPoly plate across
              began flush with Activ squares: no end cap       it, 0.3 um past two sides and 0.5 um inside the
                                                               others (commit 60a0c1f)
Pad.kR,       The grid's last pass joined TopMetal1 and        Every via that meets a bond pad is removed after
Pad.gR        TopMetal2 where the bond pads' pin shapes        the grid is built; the bond pad and its pad cell
              overlap: a 70 x 70 um TopVia2 array under each   join their own layers (commit 644c904)
              of the twelve core supply pads
Slt.c.TM1,    The south and north pad links were 65 um of      Each link is straps of 16 to 22 um, 6 um apart,
Slt.c.TM2     TopMetal2 (VDD) and up to 66 um of TopMetal1     with no gap on a strap of the link's own net and
              (VSS) wide                                       a via array under each VSS strap (commit 644c904)
============  ===============================================  =================================================

Before the fill change, the kit's maximal deck was run on two clips of 60 x 60 um: one cut from release 1.0's
GDS gave 189 GFil.j markers, and the new tile on a 30 x 30 um array gave none, while copies of the tile with
the GatPoly plate flush with the square or 0.1 um past it gave 36 and 72 markers. No other rule of the deck
marked anything on run 16 or run 20; the Slt.c rules of Metal1 to Metal5 pass too, since no other shape is over
30 um wide (ring 10 um, mesh 4 and 16 um, SRAM straps 3 um). The densities of run 20 against run 15: Activ
39.19 % (39.32 %), GatPoly 22.93 % (20.21 %), TopMetal2 48.43 % (40.34 %), the others within 0.2 points.
The kit's antenna deck and its strict reading (``make antenna-decks``) found no marker on run 20's GDS.

3 Figures before and after
==========================

=========================================  ==================  ==================
Figure                                     Run 14 (1.1)        Run 20 (1.2)
=========================================  ==================  ==================
DRC markers, extra rules                   296,928 (run 15)    0
DRC markers, main rules                    0                   0
LVS                                        24 of 24            24 of 24
Setup, func and bist, slow                 +0.317 ns           +0.436 ns
Hold, every mode and corner                +0.075 ns           +0.081 ns
Shift port skew, clk_core, slow            0.660 ns            0.478 ns
Core skew, registers and SRAMs, slow       0.515 ns            0.543 ns
Register spread, slow                      0.252 ns            0.254 ns
Insertion delay, slow                      2.93 ns             3.08 ns
Sign-off clock_skew_ns / clock_latency_ns  0.776 / 3.79 ns     0.589 / 3.98 ns
Worst clock pin transition, slow           0.207 ns            0.213 ns
Placed cells (437 spare and tie)           34,335              35,380
Cell area                                  557,752 um2         566,995 um2
Utilization over the L                     53.2 %              53.4 %
Virus run power                            23.23 mW            23.48 mW
IR at 1.25x, sign-off, VDD / VSS           2.39 / 2.92 mV      2.00 / 1.84 mV
IR at 1.25x, own with SRAMs, VDD / VSS     2.88 / 2.94 mV      2.30 / 2.47 mV
Mutants, all and control                   26/30, 18/20        26/30, 19/20
Coverage, lines and branches               98.9 / 98.0 %       98.9 / 98.0 %
Bench time on RTL (sign-off's note)        42.6 s              43 s
=========================================  ==================  ==================

The cell count rose by 1,045, mostly hold and repair buffers of the tree stage (its count was 32,679 in run 14
and 34,034 in run 17 before the ECO); the placement differs from run 14's from the grid change on, since the
grid is an input of placement. The insertion delay and the sign-off command's latency rose by 0.15 and 0.19 ns
with it; both stay within their limits (3.5 ns for insertion). The bench time note of the sign-off command
(over 40 s) stands as in release 1.1: the runs ended at the same simulated times, and the bench took 39.4 to
40.0 s alone on this machine.

4 IR hot-spot round
===================

The round is recorded in ``doc/ir_report.rst`` section 11, with the maps of runs 16, 17, 19 and 20 in
``runs/ir/``. In short: run 16's broad hot spot of the south arm (VDD 2.19 mV, VSS 2.06 mV at 1.25x) went with
16 um TopMetal2 straps (run 17 cleared 48 of run 16's 50 hot spots); three free sites beside each clock buffer
brought the worst VDD drop from 2.23 to 2.00 mV on one placement (runs 18 and 19). The hot spots left are
clock buffer groups 0.3 to 0.8 mV over their surroundings, listed there with their causes; the rounds end
there, since the next change, TopMetal1 straps at half the pitch, would move the whole layout for under 0.5
mV.

5 Scan order and the divider (runs 17 and 18)
=============================================

Run 17, the first layout with 16 um TopMetal2 straps, came out of placement with a new scan order. One
clk_core chain ended its core registers on the clock divider, whose output is the clock of the host output
registers, and continued into those registers, which go last in a chain. The ECO found the miss and inserted
312 hold buffers elsewhere but left this one (RSZ-0064), since the divider's output net is a clock:

.. code-block:: text

   run 17
   FAIL  slack        51 of 60 items passed
     fail hold/func/slow_1p08V_125C: -0.44012 ns (at least 0), u_core/u_clk/divider$_DFF_PN0_/Q to
          u_core/u_host/u_output.ho_data[6]$_DFF_PN0_/SCD; 1 of 9619 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.090793 ns (at least 0), ... the same path

``flow/place.tcl`` now puts a register whose output reaches a clock pin within four cells at the head of its
chain, behind the scan input, where the register after it shares its clock (review finding R29). Run 18 has
run 17's placement with that order and passes every hold check (+0.081 ns). The layout check of the chains
passes on run 19's placement.

6 The setup slack of release 1.1
================================

Release 1.1 lost 0.083 ns of setup against release 1.0 (+0.317 against +0.400 ns, func at slow). The worst
paths of the two layouts were read side by side from the sign-off command's own timing sessions; both are an
SRAM read (SRAM 2, ``A_DOUT`` to a capture flop of the read pipe), and both had the same shape:

=====================================  =====================  =====================  ========
Item (ns)                              Run 11, bit 53         Run 14, bit 54         Change
=====================================  =====================  =====================  ========
Launch latency at ``A_CLK``            2.3536                 2.4835                 +0.1299
SRAM clock to ``A_DOUT``               7.7350 (29.7 fF)       7.7481 (34.7 fF)       +0.0131
Buffer (``sg13g2_buf_2``)              0.5004 into 181.5 fF   0.5612 into 209.4 fF   +0.0608
Wire to D                              0.0767                 0.0887                 +0.0120
Capture latency at the flop            2.3448                 2.4922                 +0.1474
Library setup                          0.4978                 0.5125                 +0.0147
Slack                                  0.4005                 0.3173                 -0.0832
=====================================  =====================  =====================  ========

The cause is the route, not the clock or the SRAM Liberty. In both layouts placement left a ``sg13g2_buf_2`` at
the SRAM pin, and the router took its net about 1,000 um round (977 um in run 11, 1,000 um in run 14, 700 um of
it on Metal5) to a flop about 250 um to the south. In run 14 the net carries 28 fF more, which costs 0.101 ns
on the data side; the clock tree changes of release 1.1 delay launch and capture alike and give 0.018 ns back.
Commit 0ed891b (every layout stage reads the kit's SRAM Liberty) only changed which of the 640 SRAM outputs
placement buffered; the back end read the same 64 fF limit in both releases, and the sign-off SRAM Liberty is
the same file. In run 14 all six func endpoints below 0.6 ns are SRAM 2 and SRAM 3 read nets behind a
``sg13g2_buf_2`` on such a detour; on the same database, changing those six buffers to ``sg13g2_buf_8`` gave
+0.715 ns (a timing session on run 14's parasitics, not a layout).

The global route estimate read the path at +0.757 ns in run 14, so only the ECO, on extracted wires, sees the
detour, and it repaired to zero slack. The ECO now repairs to 0.40 ns (review finding R30). On run 16's routed
layout this gives +0.417 ns out of the ECO in place of +0.230 ns, with 6 more resized cells; the sign-off
command reads +0.443 ns on run 18 and +0.436 ns on runs 19 and 20.

7 The sign-off command's clock figures
======================================

The sign-off command reports ``clock_skew_ns`` and ``clock_latency_ns`` beside the project's own skew and
insertion. From its timing scripts: for each register clock pin it takes the midpoint of the early and late
arrival, leaves out the SRAM pins and any register whose output is a clock (the divider), and gives as skew
the largest spread (latest less earliest) over every clock, mode and corner, and as latency the largest
mean. Recomputed from its own arrival tables, this gives exactly 0.775811 ns and 0.374408 ns for runs 14 and
11.

- Release 1.1's 0.776 ns is clk_core in shift mode at slow, from ``u_sram_pin_stage.group_din[46]`` (2.506
  ns) to ``u_output.ho_data[5]`` (3.282 ns). Release 1.0's 0.374 ns was clk_fe, the front-end FIFO; its
  clk_core spread in shift was 0.311 ns.
- In shift the host output registers take clk_core through a chain of delay cells in front of the test clock
  mux. ``flow/cts.tcl`` sizes it as ceil(need / 0.55 ns), and each cell gives about 0.59 ns at slow. Release
  1.1's deeper core tree (+0.128 ns) took the need from about 0.99 to about 1.10 ns, just over two cells, so a
  third cell put those 18 registers 0.66 ns after the core mean, against 0.21 ns in release 1.0. That is the
  shift port skew of the README (limit 1.2 ns).
- ``clock_latency_ns`` 3.79 ns is the mean of clk_div in func and bist at slow, which includes the core tree
  to the divider (+0.118 ns against release 1.0), not the core insertion (2.62 ns by the same measure).

The late end is behind the test clock mux and is outside the core skew set of the specification (section 13),
which holds the core registers ahead of that mux and the SRAM clock pins; the early end is in the set. The
tree is therefore not changed for it (review finding R31). On run 20 the figures are 0.589 ns, again
clk_core in shift at slow, from a read capture flop of SRAM 1 (2.643 ns) to ``ho_data[12]`` (3.232 ns) behind
three delay cells, and 3.98 ns, the clk_div mean; the shift port skew is 0.478 ns and the project's core skew
0.543 ns. Ending the test clock's chain with fine delay cells would bring those registers within about 0.1 ns
of the core mean; it was not tried.

8 Mutant survivors
==================

The bench caught 26 of 30 mutants of the whole design and 18 of 20 of the control logic in run 14. Each of the
six survivors was read against the RTL, the bench and the model:

=====  =========================================  ==========================================================
No.    Mutant                                     Why no run catches it
=====  =========================================  ==========================================================
110    ``prepit_decoder.sv:81``, the symbol       The only pre-pit misses in the bench were four in a row in
       strobe of a miss and of the last miss      a bad word, whose unlock clears the word. Caught now: the
       swapped                                    minus_r vectors have one, two and three unmatched frames in
                                                  words 1, 3 and 5, which still decode good (the generator
                                                  checks this); with the mutant, minus_r finds 8 of 11
                                                  address packets.
10     ``efm_decoder.sv:46``, ``held_valid``      The first word after any reset is word 0 of frame 0, which
       never reset                                follows a held word only if that was word 92 of frame 25;
                                                  the one byte it would release is dropped by the row
                                                  assembler, reset by the same reset. No output changes.
18     ``adip_demodulator.sv:82``, ``misses``     Read only while locked, and set to 0 on every entry to
       never reset                                lock: redundant.
29     SRAM 4's address bit 2 inverted at         The same address register drives reads and writes, so every
       ``A_ADDR``                                 access of that bank is remapped alike, and a row reaches the
                                                  host only when all its words were written in that fill.
                                                  No output changes.
31     ``sync_2ff.sv:17``, first stage of the     Its input is tied high, so ``core_run`` rises one hc_clk
       ``core_run`` synchronizer never reset      edge earlier (edge 3 against 4 after reset); it is read
                                                  only when a packet completes, at edge 10 at the earliest.
107    ``cmd_receiver.sv:68``, shift enable       The nibble register also shifts in idle cycles, but the
       stuck at 1                                 held packet samples it only after six shifts that both
                                                  versions make alike; the commands run cuts packets after 1
                                                  to 5 nibbles and passes with the mutant.
=====  =========================================  ==========================================================

Run 20 caught 26 of 30 and 19 of 20; the survivors are the five above without a test. The score of the whole design stays at the least that passes (26 of 30, against 85 %), since
its four remaining survivors cannot be caught; a new survivor in a later draw would fail the check.

9 Recording and release runs
============================

Run 20 passed the sign-off command with the extra rules, and wrote ``runs/signoff.csv``. Its own checks failed
on one item: the spare list committed in 0ecc0ba had been generated from run 19's DEF in a development
folder, and its header named that folder, so ``make spares-check`` found it out of date, although run 19's
and run 20's DEFs are the same file byte for byte. The list was generated again from run 20's
``build/be/results/final.def`` (commit 700009f). Every other own check passed. The run took 50 minutes.

.. code-block:: text

   run 20
   PASS  drc          3 of 3 items passed, 2342 s
   PASS  lvs          24 of 24 items passed, 1277 s
   PASS  ir           2 of 2 items passed, 602 s
   PASS  slack        60 of 60 items passed, 97 s
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  spare_list: 1 faults in the spares of build/be/results/final.def or their list

Run 21 passed under the release bars, with the figures of run 20, and every own check passed. By the
command's design a release of this size leaves the extra rules out, so run 20 is the run that holds release
1.2's GDS to them; runs 20 and 21 have the same final DEF and netlist byte for byte. The target took 31
minutes.

.. code-block:: text

   run 21
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS

