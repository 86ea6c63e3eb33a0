.. ============================================================================
.. 20_release_1_7.rst   Release 1.7: three RTL repairs and their layout
.. ============================================================================

=====================================
Runs 39 to 45: release 1.7
=====================================

Release 1.7 repairs three faults of release 1.6's RTL, adds a testbench case for each that fails on release
1.6, and lays the chip out again. The clock tree needed two settings changed on the way. The runs are listed
below.

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
39      c142521                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, stopped
                                    after the sign-off command's crossings check failed
40      8850cb5                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: SIGNOFF
                                    PASS, own clock check failed, stopped in the own checks of the
                                    release
41      8850cb5 with the SRAM lead  Layout from the clock tree on, sign-off timing and clock checks
        at 0.25 ns
42      f415926                     Layout from the clock tree on, sign-off timing and clock checks,
                                    ``signoff run --record`` of the recorded checks (``runs/signoff.csv``)
43      255b329                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder: SIGNOFF PASS, fault campaign FAIL
44      b4a953a on run 43's build   Fault campaign, chain-test campaign and its case, the campaign's
                                    undetected faults with the SR class held to pass, timed runs and
                                    their cases
45      b7eb734                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder: SIGNOFF PASS, own checks and own
                                    checks of the release PASS; release 1.7
======  ==========================  ===================================================================

1 The repairs
=============

Each fault is given with its cause, the repair and the testbench case that fails on release 1.6's RTL. The
reference model follows the first two repairs (``model/framebuf.py``, ``model/host.py``), with a self-test
case for each that fails on the model before the change.

1.1 A FULL block lost at a host soft reset (R69)
------------------------------------------------

``block_control`` turned a FULL block into DRAINING as soon as no block drained, whatever the link did. Under
pause the block was DRAINING at once, since its first words are read ahead, and behind another block it became
DRAINING when the row reader's ``block_done`` rose, about 3 transfers before that block's row 207 ended at the
port. A host soft reset empties every DRAINING block, so both lost a block that had sent no row. The block
taken for reading is now held in its own register and stays FULL until ``host_link`` starts its row 0 in a
transfer slot (``block_started``). A host soft reset empties only a DRAINING block and clears the reading
register, so a FULL block is read again from row 0 after the release, in completion order.

The ``drain`` run gives a host soft reset while pause holds the first block, which must drain whole after
pause is cleared. The ``resets`` run holds two blocks by pause, clears it and aims a host soft reset at 5, 4,
2 and 1 transfers before the end of row 207, through one lengthened ``hc_clk`` low phase, with the other block
FULL; after each release that block must drain from row 0. On release 1.6:

.. code-block:: text

   drain:  BENCH FAIL at 2967.655 us: row packet 0, T0 row and flags: model 0010, design 0024 (mask ffff)
   resets: row 207 cut 0: host soft reset aimed at 5 and acting 5 transfers before the end of row 207
           BENCH FAIL at 2834.909 us: row 207 cut 1: host soft reset 4 transfers before the end of row 207,
           the FULL block 2 sent no row in 20 us after the release

Release 1.6 passes at 5 transfers and fails at 4, as the reset then falls after ``block_done``. The
``resets_base`` stream now holds six blocks of three-frame sectors for this case.

1.2 An erased Data ID read as sector 0 (R70)
--------------------------------------------

``sector_control`` computed the IED check from the stored bytes alone, so the 0x00 of six erased ID bytes
formed a good Data ID of sector 0. Rule 3 discarded the open block, the block opened at base 0 was discarded
at the next sector, and an ECC block with six erasures in one row never reached the host. ``row_assembler``
now passes its accepted byte's erasure flag to ``sector_control``, whose check fails when any of bytes 0 to 5
is erased (specification section 4.1). The ``mid_block`` run erases Data ID and IED of sector 030013 inside a
block, which must be counted on with ``ied_error`` and delivered. On release 1.6:

.. code-block:: text

   mid_block: BENCH FAIL at 5186.221 us: row packet 0, T7 data bytes 2,3: model 0010, design 1010 (mask ffff)

1.3 Stale front-end words after a decode soft reset (R71)
---------------------------------------------------------

The decode soft reset cleared the FIFO's read side at once but its write pointer only through the flush, at a
rising ``fe_clk`` edge. A reset that no ``fe_clk`` edge fell into left the old write pointer against a read
pointer of 0, so the core took the 8 entries from before the reset again and stayed 8 entries out of step with
the writer. The write side's reset now comes from the flush synchronizer's output behind a test-mode bypass
(``reset_mux``): it clears the pointer and its read pointer synchronizer as the reset asserts, and releases
them at the second ``fe_clk`` edge after the release, as the flush does. In test mode the bypass gives
``rst_fe_n``, as before. The first version of the repair took ``decode_rst_n`` to the pointer's clear
directly, which the sign-off command's crossings check refused in run 39:

.. code-block:: text

   FAIL  crossings    14 of 15 items passed, 163 s
         fail reset/u_core.u_clk.decode_run: u_core.u_clk.decode_run to u_core.u_fe.u_fifo.write_bin[0]: stage 1
         of 2 (u_core.u_fe.u_fifo.write_bin[0]) must feed one flip-flop of its own clock and nothing else, ...

The ``reset_all`` run gives a RESET pair between two edges of a 1.0 us and a 1.2 us ``fe_clk``, and one with
``fe_clk`` stopped from before the reset until after its release, then running at 19.1 ns. The words taken
between two status snapshots must be exactly 2 x (``fe_clk`` edges less 1 or 2) core cycles of
``cycle_count`` less ``idle_count``, none while ``fe_clk`` stands, and ``fifo_overflow`` must stay 0. On
release 1.6:

.. code-block:: text

   reset_all: BENCH FAIL at 143.499 us: decode soft reset, fe_clk at 1000 ns: idle_count grew by 594 in 634
              cycles, so 20 words were taken for 6 fe_clk edges, 4 or 5 expected
              BENCH FAIL at 164.419 us: decode soft reset, fe_clk stopped, before fe_clk runs: ... 7 words were
              taken for 1 fe_clk edges, 1 expected
              BENCH FAIL at 178.099 us: ... fifo_overflow set (T1 0001)

The later failures of that run follow from the first, since the FIFO stays out of step.

1.4 Testbench results
---------------------

On the RTL of release 1.7 the twelve runs pass in Verilator and in the four-state simulator, and 48 of 48
from random start states (seeds 1 to 4). The resets, reset_all, drain and mid_block runs also pass at 8.0,
8.5 and 9.0 ns. The simulated time grows by about 2.0 ms, in ``resets`` (1,664 to 3,611 us) and
``reset_all`` (134 to 178 us). The sign-off command's bench check noted 56 s for the twelve runs in run 40
(the bench of release 1.6) and 61 s in run 43, on a loaded machine.

2 Lock time from reset
======================

``scripts/lock_sweep.py`` drives the chip at its ports with the probe testbench ``tests/lock/lock_probe.sv``
and a clean wobble from the reference model, and releases the decode path from a decode soft reset or from
``rst_n`` at 512 release points, one at every 1/512 of a wobble, spread over the unit or frame
(``tests/lock/README.rst``). A unit or frame counts as decided when the word assembler takes its own symbol,
decided from its own wobbles. The figure is the least N from which every unit or frame that starts later is
decided. The RTL of release 1.6 and that of 8850cb5 gave the same figures at a 9.433 ns core and 19.1 ns
``fe_clk``:

======  =====  ==========  ==============================================================
Format  Ampl.  Reset       Worst N over 512 release points
======  =====  ==========  ==============================================================
+R      40     soft        19 at 507 points, 381 and 383 at 2, not locked at 3
+R      40     ``rst_n``   17 at 509 points, 385 at 1, not locked at 2
+R      127    soft        19 at 507 points, 383 at 2, not locked at 3
+R      127    ``rst_n``   17 at 508 points, 385 at 1, not locked at 3
-R      40     soft        42
-R      40     ``rst_n``   51
-R      127    soft        40
-R      127    ``rst_n``   53
======  =====  ==========  ==============================================================

After ``rst_n`` the -R settings are written while the channel decodes, so those figures include the writes
(CTRL acts about 12 wobbles after the release). The +R runs that do not lock matched a unit pattern 2 wobbles
late while the loop still pulled in. On that grid data 0 reads as data 1 and data 1 as a sync, within 2
polarities of their patterns, so only the sync unit counts as bad and the counter never unlocks on a clean
disc (still on that grid after 10,230 wobbles). A lock 6 or 7 wobbles late unlocks after 381 to 385 wobbles
here, and after about 2,615 in a denser sweep of the release points from 64 to 93 wobbles into the unit. The
RTL and the reference model decide the same symbols in every run compared, so this is the lock rule as
specified; it stands open as review finding R72. The -R figures are larger than the 16 and 34 wobbles that the
specification gave: at about half the release points the loop starts half a turn away and the frame grid
settles one wobble late, and up to three frames are then decided from shifted pre-pits before the decoder
unlocks. The sweep used one address (0x012345), and a copy of the RTL whose -R decoder unlocks after 2 misses
made its model comparison fail. The full sweep took about 6 minutes on 12 workers.

3 Layout
========

3.1 Run 40
----------

Run 40 gave SIGNOFF PASS (29 checks, the kit's extra DRC rules run and clean in 3,227 s) with setup +0.531 ns,
hold +0.066 ns and 14.54 mW of core power. Two own checks failed. The spare list of the integration notes
came from release 1.6's layout (it was regenerated in 7d8f188), and the clock check found the skew 4 ps over:

.. code-block:: text

   mode    corner            regs  reg min  reg max spread srams sram min sram max   lead   skew insert  result
   func    slow_1p08V_125C   3789    2.767    3.086  0.319    20    2.482    2.612  0.364  0.604  3.086  MISS
     func slow_1p08V_125C: skew 0.604 > 0.6 (earliest u_core/u_fb/gen_sram[8].u_sram.u_macro/A_BIST_CLK,
     latest u_core/u_fb/u_sram_read_pipe.gen_capture[8].captured[19]$_DFF_P_/CLK)

The latest sinks are the read capture flops of SRAMs 6 and 8, behind their clock gates, at 3.05 to 3.09 ns.
The balance brings each group's mean latency to the target, so a group's own spread stays, and the register
spread of 0.319 ns exceeded the 0.3 ns that the specification left for tree variation beside a 0.3 ns SRAM
lead. The lead was aimed at 0.25 ns instead, which moves the SRAM pins later and leaves 0.35 ns for the tree
(specification section 13). The read data lose 0.05 ns of the lead and the SRAM input hold gets 0.05 ns less
from the clock, which the hold repair covers.

3.2 Runs 41 and 42
------------------

Run 41 had a skew of 0.513 ns, but the own transition check found the ``ho_clk`` pad's core-side input at
0.325 ns at slow against 0.30 ns, on a route of the same 1.4 mm from the test clock mux as run 40's, which had
0.286 ns. The buffer that drives it is placed at the mux and sized as a trunk buffer (``sg13g2_buf_8``), so
the pin had 14 ps of margin in run 40 and none once the route took another track. Run 42 drives it with a
``sg13g2_buf_16``. The figures are given below.

==========================================  =========  =========  =========
Figure (slow corner unless named)           Run 40     Run 41     Run 42
==========================================  =========  =========  =========
Setup slack, sign-off                       +0.531 ns  +0.559 ns  +0.659 ns
Hold slack, sign-off, fast                  +0.066 ns  +0.074 ns  +0.080 ns
Core skew, registers and SRAM clock pins    0.604 ns   0.513 ns   0.497 ns
Register spread                             0.319 ns   0.303 ns   0.292 ns
Insertion from ``clk``                      3.086 ns   2.899 ns   2.915 ns
Worst clock pin transition                  0.286 ns   0.325 ns   0.238 ns
Flow's ``wns_no_scan_ns``                   +0.468 ns  +0.470 ns  +0.661 ns
==========================================  =========  =========  =========

Run 42's figures were recorded into ``runs/signoff.csv`` by ``signoff run --record`` with the checks that
give them (lock, design, bench, size, placement, routing, power, goals, slack, exceptions, constrained, sdc,
corners, parasitics, clocks, electrical). Its spare list was regenerated, since the clock taps beside which
the spares stand have new names.

4 Release run
=============

Run 43 is a single call from a clean clone of 255b329 beside the lock with an empty build folder. It rebuilt
run 42's layout byte for byte (final DEF ``50adfe55f2d5c607fab84bf3aceb3894``, netlist
``8be708a14acd8edc163896cf08c34a3f``, GDS ``85c3f07daad069046e939054a0728447``), since every stage runs at a fixed thread count.

.. code-block:: text

   run 43, make signoff SIGNOFF_FLAGS=--release at 255b329 (3 h 10 min, exit status 2)
   PASS  drc          3 of 3 items passed, 1983 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 3176 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1123 s              (27 of 30 and 19 of 20)
   PASS  goals        3 of 3 items passed, 0 s                 (core_power_mw 14.391)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_tree: skew over registers and SRAM clock pins within 0.6 ns and insertion within 3.5 ns in 12 mode and corner pairs
   PASS  clock_slew: 82284 clock pin transitions within the limit in 4 modes at 3 corners
   PASS  scan-enable: 4108 SCE pins timed at slow and fast in the 64 ns window
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.44 %, fault coverage 92.23 %, 2154 patterns
   PASS  pattern_run: 2154 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 592629 cycles,
         7885844 compares, 0 mismatches, 1592 s (0.74 s per pattern)
   FAIL  pattern_run: runs 27 disagree with the generator; 24 detected faults in 11 units and 6 undetected ones
         injected, 2736 s on 6 jobs, table build/own/patsim/injection/fault_injection.txt
   PASS  antenna decks: 0 markers unexplained
   FAIL  timed_bench: scan data net net11074 of \u_core/u_fb/u_sram_read_pipe.gen_capture[4].captured[21]$_DFF_P_
         has other loads: [('\\u_core/u_fe/captured[12]$_DFF_P_', 'D')]
   timed-sims FAIL: timed-bist
   FAIL  sdf-case: no net net1316 in build/signoff/efmd_chip/parasitics/slow_1p08V_125C.spef
   FAIL  timed-landing-case: no instance renamed
   timed-cases FAIL: timed-bist-case sdf-case timed-landing-case
   own checks of the release FAIL: own-pattern-cases timed-sims timed-cases

The fault campaign's run 27 is the one disagreement:

.. code-block:: text

   run  fault  pin                                                 stuck  unit          class  result
   27   48736  u_core/u_fb/gen_sram[9].u_sram.u_macro_11553/L_HI   SA0    frame_buffer  SR     fail at pattern 92
        (ho_data[9] got 0, unload of pattern 92 shift 128), expected pass

The tie cell holds one bit of SRAM 9's ``A_BM`` high. Stuck at 0, that bit is not written at the last shift edge,
so the SRAM shows its stored bit, which the generator takes as unknown (class SR, not credited) but the
simulated SRAM holds. Here it differed from the written bit. The class says that the generator cannot count the
fault, not that no pattern sees it, so the campaign's expectation was wrong for it (review finding R73). Since
the pattern cases stop at the first failure, the chain-test campaign and its case did not run in run 43.

The timed runs failed on two other faults of the checks. In run 43's netlist the scan input of one chain head
is the ``fe_wob[4]`` pad net itself, which also drives the D pin of ``u_fe/captured[12]``, so the BIST bench,
which holds every chain head's scan data pin low and so its whole net, refused it; the flush and pattern runs
passed at both corners. The decode path is in soft reset throughout the BIST, so nothing reads that capture
flop. ``sdf-case`` and ``timed-landing-case`` named ``u_core/rebuffer1316`` and ``net1316`` of release 1.6's
netlist, which the new one does not have, and ``timed-bist-case`` follows the BIST bench.

4.1 Run 44
----------

Commit 6780dfb lets an SR fault pass or fail and labels a failure as seen through stored SRAM bits; faults of
the other undetected classes must still pass. Commit b4a953a lets the BIST bench hold a chain head's scan data
net that also feeds front-end capture D pins (any other load still stops it), and makes the two cases take the
first repair buffer of ``u_core`` from the netlist. Run 44 ran, from a clone of b4a953a on run 43's netlist,
patterns and sign-off folder, the fault campaign with the same seed, the chain-test campaign and its case,
the campaign's six undetected faults again with ``--sram-classes`` empty, which must fail on the SR fault,
and ``make timed-sims`` and ``make timed-cases``:

.. code-block:: text

   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and 6
         undetected ones injected, 2675 s on 10 jobs
         27  48736  u_core/u_fb/gen_sram[9].u_sram.u_macro_11553/L_HI  SA0  SR  fail in pattern 92, through
             stored SRAM bits (ho_data[9] got 0, unload of pattern 92 shift 128)  expected: pass or fail
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15 chain-test
         faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced, 197 s on 4 jobs
   PASS  fault-chain-case: the fault that changes nothing is reported as a miss and fails the campaign
   FAIL  pattern_run: runs 03 disagree with the generator; 0 detected faults in 0 units and 6 undetected ones
         injected, 2257 s on 6 jobs                       (--sram-classes empty: the SR fault, as it must)
   timed bench: 18 synchronizer first stages in 10 synchronizers, 16 scan data pins held (1 front-end capture
         D pins on their nets), probe on u_core/u_fb/gen_sram[0].u_sram.u_macro
   TIMED slow checks: 895 violations, 783 at synchronizer first stages (4 of 18 flops), 112 before the reset
         release at 101.000 ns, 0 others
   TIMED fast checks: 270 violations, 270 at synchronizer first stages (4 of 18 flops), 0 before the reset
         release at 101.000 ns, 0 others
   PASS  timed_check patterns-slow: SDF landed in full, outputs settled by every strobe, no timing check
         violation outside the exempt list
   timed-sims wall times: timed-bist 210 s, timed-scan-slow 15 s, timed-scan-fast 9 s, timed-patterns-slow
         242 s, timed-patterns-fast 239 s on CPUs 11-14
   timed-sims PASS
   PASS  timed-bist-case: the run at 7.0 ns fails with a BIST miscompare and timing violations
   PASS  sdf-case: the writer stops on a net without parasitics
   PASS  timed-landing-case: the summary fails on an SDF instance that the netlist lacks
   timed-cases wall times: timed-bist-case 225 s, sdf-case 11 s, timed-landing-case 7 s, timed-scan-case 16 s,
         timed-check-case 9 s, timed-summary-case 12 s on CPUs 11-14
   timed-cases PASS

Every check that failed in run 43 passes in run 44 on the same build, and the held-to-pass campaign shows that
the campaign still fails on a detected fault of a class that must pass. The other own checks of the release
(pattern replay, both antenna decks) passed in run 43 itself.

The kit's extra DRC rules ran on run 42's GDS, which is run 43's, with ``signoff run --only drc`` outside the
release bars: PASS, 3 of 3 items, 3,303 s. ``make capture-paths`` and ``make gate-enables`` on run 42's sign-off
folder gave the README's figures: capture +18.129 ns setup at slow and +0.080 ns hold at fast, the host output
registers +0.644 ns hold at fast, and the clock gates' enables +2.201 ns setup at slow and +0.239 ns hold at
fast. The testbench of 255b329 passes all twelve runs at 8.0, 8.5, 9.0 and 9.433 ns on the RTL.

4.2 Run 45, the release run
---------------------------

Run 45 is a single call, ``make signoff SIGNOFF_FLAGS=--release``, from a clean clone of b7eb734 beside the
lock with an empty build folder, on 15 cores with nothing else running. It took 2 h 52 min and ended with exit
status 0. It rebuilt run 43's layout byte for byte: final DEF ``50adfe55f2d5c607fab84bf3aceb3894``, netlist
``8be708a14acd8edc163896cf08c34a3f``, GDS ``85c3f07daad069046e939054a0728447``. Its figures are run 43's: setup
+0.659 ns, hold +0.080 ns, core power 14.391 mW, core skew 0.497 ns, IR 1.61 mV on VDD and 0.95 mV on VSS.

.. code-block:: text

   run 45, make signoff SIGNOFF_FLAGS=--release at b7eb734 (2 h 52 min, exit status 0)
   PASS  bench        17 of 17 items passed, 140 s
     note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1930 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 2927 s
   PASS  rtl          7 of 7 items passed, 1417 s
   PASS  mutants      2 of 2 items passed, 1056 s              (27 of 30 and 19 of 20)
   PASS  goals        3 of 3 items passed, 0 s                 (core_power_mw 14.391)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_tree: skew over registers and SRAM clock pins within 0.6 ns and insertion within 3.5 ns in 12 mode and corner pairs
   PASS  clock_slew: 82284 clock pin transitions within the limit in 4 modes at 3 corners
   PASS  scan-enable: 4108 SCE pins timed at slow and fast in the 64 ns window
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.44 %, fault coverage 92.23 %, 2154 patterns
   PASS  pattern_run: 2154 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 592629 cycles,
         7885844 compares, 0 mismatches, 1306 s (0.61 s per pattern)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and 6
         undetected ones injected, 2093 s on 6 jobs
         27  48736  u_core/u_fb/gen_sram[9].u_sram.u_macro_11553/L_HI  SA0  SR  fail in pattern 92, through
             stored SRAM bits (ho_data[9] got 0, unload of pattern 92 shift 128)  expected: pass or fail
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15 chain-test
         faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced, 80 s on 6 jobs
   PASS  fault-chain-case: the fault that changes nothing is reported as a miss and fails the campaign
   PASS  antenna decks: 0 markers unexplained
   TIMED PASS fast
   TIMED PASS slow
   PASS  timed_check patterns-slow: SDF landed in full, outputs settled by every strobe, no timing check
         violation outside the exempt list
   PASS  timed_check patterns-fast: SDF landed in full, outputs settled by every strobe, no timing check
         violation outside the exempt list
   timed-sims PASS
   timed-cases PASS
   own checks of the release PASS

The FAIL lines between these in the log belong to the bad-input cases, each of which must fail and is
reported PASS by its case. Release 1.7 is signed off at b7eb734 by this run. ``make capture-paths``, ``make
gate-enables`` and the kit's extra DRC rules are not part of ``make signoff``; their figures come from run 42,
whose layout is this run's.

5 What failed or went unchecked
===============================

- Runs 39 and 40 failed as described above and were stopped; run 40's own checks of the release (pattern
  replay, fault campaigns, antenna decks, timed runs) did not finish, and run 39's sign-off did not finish.
- Run 43's fault campaign failed on its own expectation for an SR fault (section 4), and its chain-test
  campaign did not run; both ran with the correction in run 44, and run 45 ran every check in one call.
- The kit's extra DRC rules are not run in a release of over 10,000 cells. They ran clean on run 40's layout
  and on run 42's, which is run 43's and run 45's, with ``signoff run --only drc`` (3,303 s).
- The sign-off command's bench check noted 57 s for the twelve runs in run 45, over the 40 s of the design
  file.
- The +R lock can settle 2 wobbles late and stay there (R72); the repair changes the lock rule and is left for
  a later release.
- The flow's constraint on ``scan_en`` is unchanged, so its headline slack stays on ``scan_en`` paths
  (``make scan-enable`` times them against the procedure).
- Case B of the host soft reset aims at 5, 4, 2 and 1 transfers, not every transfer, since each aim takes a
  whole drain; the last aim leaves no visible cut and rests on the calibrated aim. The erased Data ID case
  uses one sector. The hold-back of a reset in the idle slots after row 207 is not covered.
