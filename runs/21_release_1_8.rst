.. ============================================================================
.. 21_release_1_8.rst   Release 1.8: the +R lock rule and its layouts
.. ============================================================================

=====================================
Runs 46 to 57: release 1.8
=====================================

Release 1.8 repairs the lock rule of the wobble channel's unit and frame search (review finding R72), adds a
testbench case that fails on release 1.7, lays the chip out again and clears the hot spots of the new
layout's IR map. Its first layout (runs 49 and 50) left a TopMetal2 shape wider than the slit width and the
hot spots of its own map, so it was laid out a second time (runs 52 to 55). The release run of that layout
failed one own check on a rule of the pattern generator, which was mended and signed off with the same
layout (runs 56 and 57). The runs are listed below.

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
46      c6c3ecd                     Layout to the GDS from a clean clone, sign-off power and ir checks,
                                    IR maps: the map whose hot spots are found
47      3702fae                     Layout with the rail straps, 20 um TopMetal2 straps and rail spread,
                                    sign-off power, ir, timing and clock checks, ``signoff run --record``;
                                    its antenna check failed on one SRAM address net
48      0ba9a2f                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, stopped in
                                    its GDS stage when run 47's antenna failure was found
49      f9835ca on run 47's build   Repair stage with diodes within the antenna margin, sign-off antenna,
                                    power and ir checks, ``signoff run --record`` (``runs/signoff.csv``),
                                    capture paths, gate enables, extra DRC rules
50      5a01c14                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder: SIGNOFF PASS, own spares check FAIL on a
                                    stale list, stopped in its antenna decks
51      7225431 on run 50's build   ``make own-checks``: PASS
52      b0f4582                     Layout with 8 um TopMetal1 straps and the narrowed strap, sign-off
                                    power, ir, timing and clock checks, own clock checks
53      f0d87bc                     Layout with 6 um TopMetal1 straps, the same checks, ``signoff run
                                    --record``, spare list, capture paths, gate enables, extra DRC rules
54      9ddbc81                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder: SIGNOFF PASS, own checks PASS, own
                                    checks of the release FAIL (chain-test campaign)
55      9ddbc81 on run 54's build   Antenna decks and timed runs on a copy of the build
56      9009785                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder: SIGNOFF PASS, own checks PASS, own
                                    checks of the release PASS
57      9009785, run 54's results   ``make own-patterns own-pattern-cases`` on a copy of run 54's routed
                                    results
======  ==========================  ===================================================================

1 The repair
============

On a clean +R disc the unit counter could lock 2 wobbles off the unit grid after a release of the decode
path and then report no good address until the next reset. The search locks on one exact match of nine
polarities, and while the loop still pulls in it can find that match off the grid. Once locked, a unit
counted as bad only when its eight polarities differed from the pattern of its decided symbol in more than 2
places. On a grid 2 wobbles late data 0 reads 0000 1100, which is data 1 without its wobble 0, and data 1
reads 0011 0000, a sync with two places off, so only the sync unit of each word was bad and the fourth bad
unit in a row never came. A check of every whole-wobble offset on clean words of consecutive addresses
showed the same for grids 4, 5 and 7 wobbles late and 4 to 7 early.

A rule that requires an inverted wobble 0 catches every such grid but fails when the filter blurs the single
inverted wobble 0 of a data unit, which the ``wobble`` run's saturating filter does: its first data unit
after the sync reads 0000 0011, and the search never kept a lock. On a grid 2 late the inverted wobble 0
falls on wobble 91 and on a grid 1 late on wobble 92, so ``adip_demodulator`` now holds wobbles 91 and 92 of
the unit before in a 9-bit history. A unit is good when wobble 92 is normal, its eight polarities are within
2 places of its pattern and, where wobble 0 reads normal, that is the one difference and wobble 91 is normal.
Every unit on a grid off by whole wobbles is then bad on a clean disc, except a sync unit on a grid 6 early
(283,220 units checked at every offset). A lock by the search starts with three misses counted, so a bad
first unit unlocks the counter at its wobble 7. ``prepit_decoder`` starts its lock the same way, so after a
-R lock one wobble late one frame instead of up to three is decided from shifted pre-pits. The reference
model follows, and every bench vector regenerates unchanged.

1.1 Testbench case
------------------

Part 4 of the ``wobble`` run plays a clean +R disc at amplitude 127 with the reset settings and releases the
decode path with a decode soft reset pair 15 samples (3.59 wobbles) into unit 49 of a word. The two whole
words after it must be good. The stream then loses 2 whole wobbles from the monotone part of unit 1 of the
third word, which leaves a locked counter 2 wobbles late, and the fifth word must be the one good word after
that. On release 1.7's RTL, with the vectors of the repaired model:

.. code-block:: text

   wobble, 8.0 ns:   BENCH FAIL at 6100.277 us: missing packets: 0 of 0 row, 9 of 10 address, 17 of 17 status packets
   wobble, 8.5 ns:   BENCH FAIL at 6431.467 us: missing packets: 0 of 0 row, 9 of 10 address, 17 of 17 status packets
   wobble, 9.0 ns:   BENCH FAIL at 6762.134 us: missing packets: 0 of 0 row, 9 of 10 address, 17 of 17 status packets
   wobble, 9.433 ns: BENCH FAIL at 6189.628 us: address packet 7, T2 {address[7:0], aux}: model 7100, design 7400

At 9.433 ns release 1.7's search locks off the grid at the release and no word follows, and at the other
periods the release point falls on another sample, the lock is right and the slip leaves the counter off the
grid for good. At 9.433 ns the slip moves release 1.7's counter from 2 to 4 wobbles late, a grid that its miss
test leaves, so each period fails through one part only. The release locks off the grid from one sample and
a span of sampling phases about 0.03 wobbles wide, so the release command stands at a word index where the
testbench's command latency with the 9.433 ns core is the model's 14 words. The generator now runs a case's
own checks before it compares the three command timings, and with release 1.7's model it stops with
``wobble: words 045671 and 045672 not good after the decode release, none reported``. The wobble stream grows
by 79,600 fe words (about 2 ms at 25 ns), and every other vector is unchanged. On the repaired RTL the twelve
runs pass, the wobble run also at 8.0, 8.5 and 9.0 ns and in the four-state simulator.

2 Lock time from reset
======================

``scripts/lock_sweep.py`` ran on the RTL of release 1.7 and of c6c3ecd at a 9.433 ns core and 19.1 ns
``fe_clk``, 512 release points each. The figure is the least N from which every unit or frame that starts
later is decided from its own wobbles.

======  =====  ==========  ====================================  ====================================
Format  Ampl.  Reset       Release 1.7                           c6c3ecd
======  =====  ==========  ====================================  ====================================
+R      40     soft        19 at 507, 381 and 383 at 2, not      19 at 507, 102 to 110 at 5
                           locked at 3
+R      40     ``rst_n``   17 at 509, 385 at 1, not locked at 2  17 at 509, 103 to 108 at 3
+R      127    soft        19 at 507, 383 at 2, not locked at 3  19 at 507, 104 to 110 at 5
+R      127    ``rst_n``   17 at 508, 385 at 1, not locked at 3  17 at 508, 90 to 106 at 4
-R      40     soft        42                                    42
-R      40     ``rst_n``   51                                    51
-R      127    soft        40                                    40
-R      127    ``rst_n``   53                                    53
======  =====  ==========  ====================================  ====================================

The late points of c6c3ecd are the releases at which release 1.7 locked late or never: the search locks 2, 6
or 7 wobbles off the grid, and the first unit after it unlocks the counter. Every unit that starts 110 or more
wobbles after the release is decided, so the first whole word after a release is good at every point. A
denser sweep of 512 release points from 64 to 93 wobbles into the unit gave 109 at the worst, where release
1.7 had locks that stayed off the grid. The -R figures are unchanged; the decisions from a shifted pre-pit
history after ``rst_n`` fell from 529 to 88 at amplitude 40 and from 651 to 327 at 127. The model matched
the RTL in every run compared. Each sweep took about 3.5 minutes on 8 workers.

3 Noise margin
==============

The repaired rule adds wobbles 91 and 92 to what can make a unit bad, and a bad first unit now unlocks a
fresh lock. ``scripts/wobble_performance.py`` ran both reference models on 8 start phases of 30 words each:

==================================  =====================  =====================
Case                                Release 1.7 model      c6c3ecd model
==================================  =====================  =====================
+R clean, amplitude 40 and 127      224 of 224 words       224 of 224 words
+R sigma 16, amplitude 40           224 of 224             224 of 224
+R sigma 32, amplitude 40           193 of 224, 0 wrong    191 of 224, 0 wrong,
                                                           3 unlocks
-R clean and sigma 48               224 of 224             224 of 224
+R last lock at 1 % off, ampl. 40   up to 1,104 wobbles    up to 375 wobbles
+R last lock at 1 % off, ampl. 127  up to 106 wobbles      up to 106 wobbles
-R last lock at 1 % off             up to 57 wobbles       up to 57 wobbles
Full-scale noise, 300,000 samples   no event, resumes      no event, resumes
==================================  =====================  =====================

Two words in 224 are lost at sigma 32, where wobble errors now and then unlock the counter, and no noise
case reports a wrong good address. Under a frequency error the old rule kept locks off the grid for up to
four units, so the new one settles sooner. The -R figure of 57 wobbles measures the last lock, where the
specification's former figure of 35 measured another event that is not recorded; both models give 57.

4 Layout and IR hot spots
=========================

Run 46 is c6c3ecd laid out from a clean clone with release 1.7's grid and clock tree (25 minutes to the GDS
on 8 threads). Its map at 1.25 times the virus power has 35 hot spots on VDD and 3 on VSS, with a worst drop
of 1.10 and 1.14 mV: the sync search and the trunk nodes of the south arm, and the comb's pin channels, where
rails that start at an SRAM halo run about 40 um to their first via stack. Run 47 adds three changes to the
layout scripts: a TopMetal1 strap with its via stacks in every Metal1 rail segment of the south arm longer than
40 um (79 straps), TopMetal2 straps of 20 um instead of 16 um, and a rail segment of each net to itself for
every large clock buffer (16 of 246 moved). Every one of run 46's 38 hot spots lies under its threshold on run
47's map, the worst drops fall to 0.92 and 0.77 mV, and every timing target holds. Two other grids were tried
on the way and are described with the spot table in ``doc/ir_report.rst`` section 15: a third TopMetal1 set
over the whole core missed the 0.6 ns skew target (0.638 ns), and the rail straps with 16 um TopMetal2 left two
spots above their thresholds.

==========================================  ==========  ==========
Figure                                      Run 46      Run 47
==========================================  ==========  ==========
Worst drop VDD, VSS (1.25x, sign-off)       1.10, 1.14  0.92, 0.77
                                            mV          mV
Run 46's hot spots under their thresholds   0 of 38     38 of 38
Setup, worst (slow)                         +0.451 ns   +0.407 ns
Hold, worst (fast)                          +0.050 ns   +0.058 ns
Core skew, registers and SRAM clock pins    0.559 ns    0.453 ns
Insertion from ``clk``                      3.186 ns    3.206 ns
Core power, virus window                    14.63 mW    14.89 mW
Flow's ``wns_no_scan_ns``                   +0.432 ns   +0.412 ns
==========================================  ==========  ==========

4.1 An antenna net found by the sign-off command
-------------------------------------------------

Run 47's layout was recorded with ``signoff run --record`` (16 of 16 checks), and a run of the sign-off
command's lvs and antenna checks on it then failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 87 s
         fail nets: 1 nets break an antenna rule: net7435 on Metal5 at
         u_core/u_fb/gen_sram[8].u_sram.u_macro/A_ADDR[3] (ratio 209.97, at most 200.00)

The net is the address bit 3 of SRAMs 6 to 8. The router's own check gave it 166.9 on Metal5 at that pin and
passed it. Its Metal2 area below the pin counts 21.8 there and 64.0 in the sign-off command's check, which
accounts for the difference. The repair stage gave diodes only when the router's check failed, so its margin of
30 % (a repair from 140 of 200 on) never acted. ``flow/eco.tcl`` now runs the repair with the margin in every
round until a round adds no diode. Run 48, the release call at 0ba9a2f, was stopped in its GDS stage. Run 49 is
run 47's build with that stage and the final stage run again (35 s): 3 diodes in the first round and none in
the second, and the sign-off command's antenna check passes (1 of 1).

4.2 Run 49
----------

Run 49's figures were recorded into ``runs/signoff.csv`` by ``signoff run --record`` with the same 16 checks
(16 of 16 passed in 642 s on a loaded machine). They lie within 0.01 % of run 47's: setup +0.407 ns, hold
+0.058 ns, core power 14.889 mW, wire length 2.811 m. The sign-off command's power and ir checks give 0.92 mV
on VDD and 0.77 mV on VSS, and run 46's 38 hot spots all lie under their thresholds on run 49's map
(``scripts/ir_spot_table.py`` with ``runs/ir/run46_spots.json``; VDD-1 at 0.88 mV). ``make capture-paths`` and
``make gate-enables`` on run 49's sign-off folder gave capture +17.119 ns setup at slow and +0.058 ns hold at
fast, the host output registers +0.287 ns hold at fast, and the clock gates' enables +1.814 ns setup at slow
and +0.216 ns hold at fast. The kit's extra DRC rules failed on its GDS (section 6.1).

5 Run 50
========

Run 50 gave SIGNOFF PASS (30 checks, record 21 of 21) and rebuilt run 49's layout byte for byte. Its own
spares check failed on the stale spare list, which 7225431 regenerates; run 51, ``make own-checks`` from a
checkout of 7225431 on a copy of run 50's build, passed every own check. Of its own checks of the release, the
2,120 patterns replayed with 0 of 7,765,608 compares wrong, and the fault campaign (24 detected and 6
undetected faults) and the chain-test campaign (15 and 3) agreed with the generator. The run was stopped in
its antenna decks, so the decks and the timed runs of that layout never ended.

6 The second layout
===================

6.1 A TopMetal2 shape without a slit
------------------------------------

The kit's extra DRC rules, which the sign-off command leaves out in a release of over 10,000 cells, ran with
``signoff run --only drc`` on run 50's GDS (4,385 s) and failed on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4379 s
         fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1092.00,
         1748.84) in efmd_chip

The 20 um VSS strap at y 1743.7 um ended 0.32 um below the inner ring's new edge along the reserved corner,
closer than the layer's spacing, and the grid script filled every such gap, so strap and ring formed one
TopMetal2 shape 30.3 um wide. With release 1.7's 16 um straps the gap had been 2.3 um. The grid script now
judges every strap of either net on TopMetal1 and TopMetal2 against every parallel ring edge of its net: it
fills a gap under the layer's spacing only where strap, gap and ring stay within 30 um, and otherwise narrows
the strap along the edge, and a spacing past its ends, to keep the 5 um of TM2.bR, with the strap's pin box
and its TopVia2 arrays redrawn to match. A new own check, ``make slit-widths``, merges each layer's shapes of
the GDS, closes gaps under the spacing and fails on any shape wider than 30 um outside the pads. On run 50's
GDS it fails on the same shape in 6 s:

.. code-block:: text

   TopMetal2  wider than 30.00 um at (1092.00, 1748.84) um, box 1468.00 x 30.32 um
   FAIL  slit_widths: 1 TopMetal1/TopMetal2 shapes of .../final.gds wider than 30.00 um without a slit

``make slit-widths-case`` builds small layouts of a 20 um strap beside a 10 um ring edge, which must fail at
gaps of 0.32 and 1.0 um and pass at 5 um. Both are own checks.

The first layout with the mend drew a full-size TopVia2 array past the narrowed edge at each TopMetal1 strap
that crosses it, since the via pass reads the nets' pin boxes, and the router reported 11 TopMetal2 width
faults. The strap's pin box is now cut with it. That layout also had 0 rail straps, since the rail strap pass
found the via stacks of the mesh by their width, which falls one cut pitch short of an 8 um strap, and a strap
that straddled the inner edge beside the reserved corner at the 20 um offset; both were mended before runs 52
and 53, which route clean.

6.2 Round 2 of the hot spots
----------------------------

Run 50's map has 52 hot spots on VDD and 37 on VSS by the 80 % rule. The sign-off solver, run on run 50's
layout and power with one layer's resistance near zero at a time, put the largest share of the drop in
TopMetal1 (0.92 to 0.51 mV on VDD, 0.77 to 0.31 mV on VSS at 1.25 times the power), and straps of 8 um on
TopMetal1 alone, vias unchanged, cleared 77 of the 89 spots. Two layouts were routed to the GDS with wider
TopMetal1 straps, with their via stacks and TopVia2 arrays, and judged on the sign-off command's power, ir,
slack, clocks, electrical, antenna and routing checks and the own clock checks (``doc/ir_report.rst``
sections 15.4 to 15.7).

==========================================  ==============  ==============  ==============
Figure                                      Run 50          Run 52 (8 um)   Run 53 (6 um)
==========================================  ==============  ==============  ==============
Worst drop VDD, VSS (1.25x, sign-off)       0.92, 0.77 mV   2.13, 0.69 mV   0.80, 0.69 mV
Run 50's hot spots under their thresholds   0 of 89         41 of 89        80 of 89
Setup, worst (slow)                         +0.407 ns       +0.377 ns       +0.455 ns
Hold, worst (fast)                          +0.058 ns       +0.083 ns       +0.071 ns
Core skew, registers and SRAM clock pins    0.453 ns        0.541 ns        0.518 ns
Insertion from ``clk`` (slow)               3.206 ns        3.615 ns        3.348 ns
Test clock delay cells                      4               9               6
Port skew, shift                            0.729 ns        0.477 ns        0.624 ns
Flow's ``wns_no_scan_ns``                   +0.412 ns       +0.373 ns       +0.436 ns
Wire length                                 2.811 m         3.019 m         2.920 m
==========================================  ==============  ==============  ==============

Run 52 misses the 3.5 ns insertion target, and its VDD map has a spot of 2.13 mV at a group of clock buffers in
the pin channel of SRAMs 4 and 5, whose cause was not traced. Run 53 holds every target, and the rounds end
with it, since the next step of the same change cost the insertion target. Its own 44 VDD and 33 VSS hot
spots are listed with their causes in ``doc/ir_report.rst`` section 15.6. Run 52 was built with 7 threads on
CPUs 0 to 6 and run 53 on CPUs 7 to 13 (``make gds BACKEND_CPUS=... BACKEND_THREADS=7 LAYOUT_CPUS=...``); each
took 22 to 25 minutes to the GDS.

Run 53 was built from a commit whose settings file differs from f0d87bc's in its comments alone, so its
layout is f0d87bc's. It recorded ``runs/signoff.csv`` (``signoff run --record`` with the 16 recorded checks,
16 of 16 passed in 423 s), and ``make spares`` regenerated the spare list of the integration notes from it.
``make capture-paths`` and ``make gate-enables`` on its sign-off folder gave capture +17.167 ns setup at slow and +0.071 ns hold at fast, the host output registers +0.417 ns hold at
fast, and the clock gates' enables +2.208 ns setup at slow and +0.223 ns hold at fast. The kit's extra DRC
rules ran on its GDS with ``signoff run --only drc`` and a configuration that includes the project's and
switches them on: they passed in 3,813 s, against one marker on run 50's GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3813 s

7 Release run
=============

Run 54, ``make signoff SIGNOFF_FLAGS=--release BACKEND_CPUS=7-13 BACKEND_THREADS=7 LAYOUT_CPUS=7-13`` from a
clean clone of 9ddbc81 beside the lock with an empty build folder, rebuilt run 53's layout byte for byte (MD5
of the final DEF c22815bd5fbd2f689f679a9468e4e11d, GDS b93d41b5a78281b32d9b51c17fcf4e3e, netlist
9325a266d896527c0cf71109216bcdb9) and gave SIGNOFF PASS under the release bars:

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 4396 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks passed, the slit widths and their case among them:

.. code-block:: text

   PASS  slit_widths: no TopMetal1 or TopMetal2 shape of build/be/results/final.gds wider than 30.00 um
         (3138 merged shapes, gaps under the spacing closed, pads left out)
   own checks PASS

Of its own checks of the release, the pattern generator gave 98.17 % test coverage (fault coverage 91.90 %,
2,106 patterns), and the replay of every pattern on the final netlist found 0 of 7,690,914 compares wrong
(1,893 s). The fault campaign agreed with the generator on all 24 detected and 6 undetected faults
(2,782 s), both antenna decks found 0 markers (18 minutes each, side by side), and the timed runs passed at
slow and fast with every bad-input case failing as it must. The chain-test campaign failed, and with it the
own checks of the release:

.. code-block:: text

   08   scan enable low at a scan flop  19297   u_core/u_clk/u_rst_fe.released$_DFF_PN0_/SCE  SA0  DI  pass  pass  miss
   FAIL  pattern_run: runs 08 missed; 15 chain-test faults (flush and patterns 14, flush 0, patterns 0,
         missed 1) and 3 others forced, 97 s on 6 jobs
   own checks of the release FAIL: own-pattern-cases

The chain stitch feeds the scan input of ``u_rst_fe.released``, the second stage of the fe_clk reset
synchronizer, from its first stage, which also drives its data input, so the scan enable selects between two
copies of one net and its faults change nothing. The generator credits every scan enable fault of a scan flop
to the chain test by rule. 26 scan flops of run 54's netlist and 31 of run 50's have their scan and data
inputs on one net, so up to 52 credited faults are redundant. Run 50's campaign drew none of them. The fix
belongs to the generator's rule and changes its coverage, after which every pattern has to be replayed and
the campaigns run again (section 8). The call ended with exit status 2 after 13,014 s (3 h 37
min), with the kit's extra DRC rules on run 53's GDS, run 55 and a CI run beside it for part of the time.

Run 55 ran ``make antenna-decks`` and ``make timed-sims timed-cases`` from a clone of 9ddbc81 on a copy of run
54's build, taken once its own checks had passed, on CPUs of their own, so that their results were in before
run 54 reached them. Both antenna decks found 0 markers (1,319 s). The timed runs passed at slow and fast: the
BIST at 9.433 ns, the chain flush and the first 20 patterns of each capture clock (60 patterns, 0 mismatches),
with the SDF landed in full and no timing check violation outside the exempt list, and every bad-input case
failed as it must (1,238 s for both targets).

8 The chain-test rule mended
============================

Commit 9009785 mends the generator's rule (``dft/README.rst`` section 4.1): a scan flop whose scan and data
inputs carry one value, on one net or on one net through buffers and inverters of equal parity, starts no
scan enable trace, since its scan enable selects between two copies of one bit. The generator then classes
that flop's own scan enable faults: stuck-at 0 as BL (held at the stuck value by the test constants) and
stuck-at 1 as RE, as before. The campaign's own trace of the rules leaves out the same flops. The small
netlist of ``make atpg-case`` gained two such synchronizer stages, chain 9's on one net and chain 10's with
a delay cell on the scan input; the generator of 9ddbc81 fails the case on both scan enable stuck-at-0
faults (class DI where BL is expected), and the campaign's new trace stops on run 54's fault list, where a
fault on ``rebuffer12758``, an inverter that feeds only such flops, is credited:

.. code-block:: text

   u_core/u_fe/ff_9_1 SCE stuck-at-0: class DI, expected BL
   u_core/u_fe/ff_10_1 SCE stuck-at-0: class DI, expected BL
   FAIL  atpg case: 2 of 38 faults in another class than expected

   RunError: fault 6286 (rebuffer12758/Y SA0) is credited to the chain test, but no member lies on a
   traced chain, clock or tree

On the release netlist the mended rule moves 26 collapsed faults (34 uncollapsed) from DI to BL. The
generator writes the same 2,106 patterns (the STIL file is byte for byte run 54's); the test coverage stays
98.167 % and the fault coverage goes from 91.904 % to 91.886 %.

Run 57 ran ``make own-patterns own-pattern-cases`` from a clone of 9009785 on a copy of run 54's routed
results, on CPUs 0 to 6 beside run 56, so that the result was in early: every check passed in 3,053 s, the
replay with 0 of 7,690,914 compares wrong, the fault campaign agreeing on 24 detected and 6 undetected
faults, and the chain-test campaign catching all 15 of its chain-test faults.

Run 56, ``make signoff SIGNOFF_FLAGS=--release BACKEND_CPUS=7-13 BACKEND_THREADS=7 LAYOUT_CPUS=7-13`` from a
clean clone of 9009785 beside the lock with an empty build folder, rebuilt run 53's layout byte for byte a
second time (final DEF c22815bd5fbd2f689f679a9468e4e11d, GDS b93d41b5a78281b32d9b51c17fcf4e3e, netlist
9325a266d896527c0cf71109216bcdb9) and gave SIGNOFF PASS under the release bars, with every own check and
every own check of the release passing:

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2820 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.17 %, fault coverage 91.89 %,
         2106 patterns
   PASS  pattern_run: 2106 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 579429
         cycles, 7690914 compares, 0 mismatches, 1091 s (0.52 s per pattern)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and
         6 undetected ones injected, 1848 s on 6 jobs
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15
         chain-test faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced,
         47 s on 6 jobs
   PASS  antenna decks: 0 markers unexplained
   timed-sims wall times: timed-bist 161 s, timed-scan-slow 9 s, timed-scan-fast 6 s, timed-patterns-slow
         153 s, timed-patterns-fast 138 s on CPUs 7-10
   timed-sims PASS
   timed-cases PASS
   own checks of the release PASS

The chain-test campaign drew three faults of each rule, the scan enable rule's at
``u_core/u_host/snapshot[29]``, ``u_core/u_fb/u_sram_read_pipe.gen_capture[3].captured[14]`` and
``u_core/u_cmd/u_config.cmd_dropped``; each failed the chain shift run (103 to 259 wrong bits) and the
patterns. The sign-off command's bench took 50 s (85 s in run 54) against the 40 s that the design file
gives. The call ended with exit status 0 after 8,308 s (2 h 18 min), with run 57 and a CI run (.ci/run on a
clean clone of 9009785 with an empty HOME, passed in 715 s) beside it for part of the time.

9 What failed or went unchecked
===============================

- The wobble run's release part catches release 1.7's fault at the 9.433 ns core only and its slip part at
  8.0 to 9.0 ns only (section 1.1). The lock sweep measures units for 24 units after each release and not
  whole words; that the first whole word is good follows from every unit from 110 wobbles on being decided.
- No -R case fails on release 1.7: the models differ only at single release samples, where the three command
  timings of the generator do not agree.
- The noise rows of specification 5.5 come from 8 start phases of the reference model, not from the RTL. The
  -R figure under a frequency error (57 wobbles, last lock) replaces a former figure of 35 wobbles whose
  measurement is not recorded; release 1.7's model gives 57 by the same measure.
- The hot-spot margins on run 47's map are small: VDD-1 of run 46 at 0.879 mV against its 0.884 mV threshold.
  The TopMetal2 density with 20 um straps (63.0 %) was computed from the fill rule and judged by the DRC decks
  of the release runs.
- Nine of run 50's 89 hot spots stay over their thresholds on run 53's map (VDD-1, 2, 3, 5 and 35, VSS-1, 2,
  3 and 5), the sync search and wobble channel among them, and run 53 has 44 VDD and 33 VSS hot spots of its
  own. More rail straps, or the sync search's cells spread over more area, were not tried.
- Run 52's 2.13 mV VDD spot, 1.19 mV over the tiles around it, was not traced.
- The sign-off command's ``clock_skew_ns`` is 0.777 ns on run 53 (0.892 ns on run 50); it has no bar.
- The chain-test campaign of run 54 failed on a redundant scan enable fault that the generator credited to
  the chain test (section 7); the rule was mended (section 8). The mended rule finds only scan and data
  inputs that carry one value through buffers and inverters; a flop whose two inputs agree through other
  logic would still have its scan enable faults credited. The other chain-test rules credit by rule as
  before, and the campaign forces 15 of their 36,302 collapsed faults.
- The kit's extra DRC rules ran on run 53's GDS beside the release run and are not part of ``make signoff``;
  the own slit check in ``make signoff`` holds the one rule that had failed.
