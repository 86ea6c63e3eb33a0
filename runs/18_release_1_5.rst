.. ============================================================================
.. 18_release_1_5.rst   Release 1.5: power recovery on the virus workload
.. ============================================================================

=====================================
Runs 26 to 34: release 1.5
=====================================

Release 1.5 is a new layout of the chip that recovers power in the virus workload. Release 1.4's sign-off
power showed 86 % of the core's 19.41 mW in registers and the clock network, with 1,722 registers on the free
clock that mostly do not load. The power plan (``specification.rst`` section 15, reviewed in R45 to R49) put
the rarely loading groups behind 11 new clock gates (P1 to P7). The layout gains the half-pitch TopMetal1
straps that release 1.3 reached by an ECO, now drawn by the grid script, and a clock balance on global-route
parasitics. The strap ECO and its configuration are gone, so ``make signoff`` signs off ``efmd_chip`` alone.
The runs:

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
26      1981714                     Gates P1 to P7 on release 1.4's grid; ``signoff run --only`` power,
                                    then slack, clocks, electrical, ir, grid, routing and the rest of
                                    the layout checks (``build/signoff/p15a`` and ``t15a``)
dev A   780d39d                     ``make signoff`` from a clean clone on run 26's layout: failed rtl,
                                    crossings and record, and the own check of the spare list
dev B   working tree at 6dd353d     The half-pitch grid on the new netlist: skew 0.658 ns at slow
27      8547a91                     Release layout: grid and balance on global-route parasitics;
                                    ``signoff run --only`` layout and timing groups (``t15f``) and
                                    ``--record`` of the figures (``rec15``), own checks, views
28      ce38edd                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside
                                    the lock, empty build folder; stopped during the kit's DRC deck
29      ce38edd                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, at the
                                    same time as run 28; stopped during the pattern replay
30      ce38edd                     Clean clone, ``make gds``, then ``signoff run --record`` and ``make
                                    own-checks-release`` side by side, then ``make own-checks``
31      c46d5e0                     Run 30's clone checked out at the commit that carries its
                                    ``runs/signoff.csv``; ``signoff run --release``
32      e384131                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside
                                    the lock, empty build folder; ``runs/signoff.csv`` unchanged
33      e384131                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, empty
                                    build folder, at the same time as run 32
34      3a90ec9                     Release 1.4 rebuilt: ``make gds`` and ``make eco-gds`` from a clean
                                    clone with an empty build folder (checksums only, section 6)
======  ==========================  ===================================================================

Runs 27 to 33 use the same final DEF (MD5 bb5b15a2...) and netlist (MD5 99bea7f1...), and runs 30, 32
and 33 the same GDS as run 27's views (MD5 8c82d845...), since every stage runs at a fixed thread count.

1 Power
=======

The sign-off power of the virus window, by kind, is given below for release 1.4 (run 24) and release 1.5 (run
27); run 26 gave 14.52 mW in the core.

=================  ============  ============  ======
Kind (mW)          Release 1.4   Release 1.5   Change
=================  ============  ============  ======
Sequential         9.82          6.56          -3.26
Clock network      6.89          5.33          -1.55
Combinational      2.68          2.76          +0.08
SRAM               0.02          0.02
Core               19.41         14.67         -4.74
Pads               4.07          4.07
=================  ============  ============  ======

By unit the sequential power falls most in the frame buffer (3.82 to 1.59 mW) and the wobble channel (3.32 to
2.46 mW). In the clock network the tree buffers fall from 2.62 to 1.93 mW and the leaf buffers from 2.05 to
1.28 mW, since the free clock now drives 690 registers in 10 taps; the balance delay cells fall from 1.08 to
0.93 mW. Each change's register power, from ``scripts/power_changes.py`` between run 24's and run 27's sign-off
folders, is listed below.

==  ==========================================  =====  =========  ========  =======
No  Change                                      Bits   Before mW  After mW  Gain mW
==  ==========================================  =====  =========  ========  =======
P1  Row-written flags, a gate for each block    416    1.600      0.002     1.598
P2  Row status and PI syndromes, byte gate      157    0.674      0.206     0.468
P3  Address checker, symbol and result gates   104    0.469      0.001     0.468
P4  Data ID registers, byte gate                40     0.177      0.001     0.176
P5  EFM held codeword and decoded byte          59     0.255      0.071     0.184
P6  Wobble loop, step A and step B gates        199    0.980      0.673     0.307
P7  ADIP demodulator, step B gate               57     0.207      0.112     0.095
==  ==========================================  =====  =========  ========  =======

The plan expected 3.33 mW from the registers and got 3.30 mW. P8, the balance delay behind the gates, was not
made. The core power goal of the configuration, ``power_mw - pad_power_mw`` at most 16.5 mW, gives 14.67 mW.
The testbench passes on the RTL and both netlists, and synthesis and the final netlist are proved equal to the
RTL.

2 Layout
========

Run 26's tree stage stopped on the trunk: with 59 gates only 690 registers stay on the free clock, so taps of
160 sinks gave five trunk nodes, whose branch buffers at a fanout of 8 could not take the 60 gates, SRAM heads
and other loads (R57)::

   Error: cts.tcl, 486 key "" not known in dictionary

The tap count now follows the branch loads as well, which gives 10 taps. Run 26 then met every timing target
at +0.576 ns setup and +0.077 ns hold. The spare groups, planned at the taps of the free registers, would have
fallen to five; they are now planned over every clk_core register (R48), which keeps 23 groups and 437 cells.

Dev B added the half-pitch TopMetal1 straps (``specification.rst`` section 12). The own clock check then
failed at slow::

   func slow_1p08V_125C  3786  2.502  2.877  0.375  20  2.219  2.500  0.319  0.658  2.877  MISS
     func slow_1p08V_125C: skew 0.658 > 0.6 (earliest u_core/u_fb/gen_sram[0].u_sram.u_macro/A_BIST_CLK,
     latest u_core/u_fb/u_sram_read_pipe.gen_capture[4].captured[39]$_DFF_P_/CLK)

The tree stage's group report had the groups balanced on placement estimates (SRAM groups 2.41 to 2.44 ns,
register groups up to 2.77 ns), but extracted, read capture 4 came out 0.16 ns later and SRAMs 0 and 1 0.12 ns
earlier: the comb's routes detour around the new via stacks. Two tries that changed nothing were taken back:
six balance rounds (the target ratchets by 0.017 ns a round, as a fine cell of 0.1 ns overshoots the 0.04 ns
tolerance) and keeping the clock cells from the repair after the tree (same layout, byte for byte). Reading the
balance on global-route parasitics cured it (R59): the register spread fell to 0.205 ns and the skew to 0.523
ns at slow in run 27.

3 Before and after
==================

The figures of release 1.4 (run 24) and release 1.5 (run 27) are given below; sign-off's unless named.

===================================  ================  ================
Figure                               Release 1.4       Release 1.5
===================================  ================  ================
Core power, virus window             19.41 mW          14.67 mW
Setup slack, func, slow              +0.513 ns         +0.531 ns
Hold slack, every mode and corner    +0.081 ns         +0.075 ns
Capture setup, hold                  +17.49, +0.081    +17.85, +0.075
Host output registers, capture hold  +0.675 ns         +0.830 ns
Core skew, slow (own)                0.540 ns          0.523 ns
Insertion from ``clk``, slow (own)   3.08 ns           2.75 ns
Clock transition, worst (own)        0.212 ns          0.289 ns (clk_div at the ho_clk pad)
Static drop at 1.25 x, VDD / VSS     1.59 / 1.47 mV    1.41 / 1.01 mV
The same with SRAM accesses (own)    2.08 / 2.40 mV    1.52 / 1.22 mV
Placed cells                         35,380            34,574
Standard-cell area                   566,995 um2       556,473 um2
Utilization over the L               53.4 %            53.2 %
Synthesized cells                    24,541            24,777
Clock gates                          48                59
Test coverage, collapsed             95.04 %           98.36 %
Patterns                             2,181             2,102
===================================  ================  ================

Release 1.4's figures are those of its hand-off layout, the strap ECO on release 1.2 (run 24), whose power
is release 1.2's. The clock gates' enables have +2.74 ns of
setup (slow) and +0.25 ns of hold (fast) in func and capture (``make gate-enables``, R46).

4 IR hot spots
==============

Run 26's map, on release 1.4's grid, had three VDD and one VSS hot spot in the comb channel beside SRAM 4, at
the tap 4 trunk node, branch and sharpening buffers (2.15 and 1.93 mV at 1.25 times power). The half-pitch
straps and the rebalanced tree cleared all four on run 27's map, and no rail's worst drop rose. The last map's
hot spots and causes are in ``doc/ir_report.rst`` section 13; the maps are ``runs/ir/run26_*.png`` and
``runs/ir/run27_*.png``.

5 Test
======

The gates took 1,029 hold multiplexers and their detected faults out of the netlist, and the back end's hold
buffers on the SRAM inputs add 748 collapsed faults to the SRAM shadow, so the generator of release 1.4 gave
94.74 % test coverage on run 27's netlist, below the 95 % target (R45, R63). Twenty times the backtrack limit
gave 94.75 %. The generator now takes the SRAMs' write-through at the last shift edge: where that edge writes
with the read enable high, the SRAM's output in the capture cycle is the data written, a function of the state
one shift before the end of the load. Faults in the fan-in of the SRAM inputs get their own shift cycle, and
faults that can act on the shift keep the outputs unknown. Coverage rose to 98.36 % (fault coverage 92.10 %),
and the SRAM shadow fell from 6,648 to 1,920 collapsed faults, most of them on the tied bit masks. The replay of
all 2,102 patterns on the final netlist found 0 of 7,678,006 compares wrong; a model that takes the values after
the edge gave 705 mismatches in the first 20 patterns, so the replay tells the two orders apart. A small
netlist with one SRAM is a new case of the generator.

The findings of release 1.4's review are closed as follows. ``equiv-final-case`` now inverts ``ho_valid`` and
passes only on the checker's counterexample (R60). ``make fault-chain-injection`` forces three faults of each
chain-test rule and three shift-only faults into the final netlist (R61); on release 1.4's netlist all 15
chain-test faults failed both the chain flush and the first 20 patterns, two shift-only faults (clock gate
SCE stuck at 0) failed and one (a reset buffer that acts only in function) passed. The own clock checks read
capture (R62).

6 Sign-off verdicts
===================

Runs 28 and 29 started together from clean clones of ce38edd. Run 29's sign-off ended after about 60
minutes:

.. code-block:: text

   run 29, make signoff SIGNOFF_FLAGS=--release at ce38edd
   PASS  bench        17 of 17 items passed, 133 s
   PASS  slack        78 of 78 items passed
   PASS  mutants      2 of 2 items passed, 1183 s     (27 of 30, 19 of 20)
   PASS  drc          3 of 3 items passed, 2196 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        3 of 3 items passed, 0 s            (core_power_mw 14.674)
   FAIL  record       20 of 21 items passed, 0 s
     fail excepted_endpoints: 9072, recorded as 9068 (within 0.02)
   SIGNOFF FAIL efmd_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels,
   faults
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.36 %, fault coverage 92.10 %, 2102 patterns

The partial ``--record`` of run 27 renewed the rows of the checks that it ran, but the count of excepted
endpoints belongs to a check that it left out, so ``runs/signoff.csv`` kept release 1.4's 9,068; a release
run fails on that. Run 29 was then stopped during the pattern replay of ``own-checks-release``, and run 28,
which ran in the same process group, was stopped with it while the kit's DRC deck with the extra rules was
running; every check that run 28 had finished passed. Run 30 repeats the recording run in a clean clone of
the same commit: ``make gds``, then the sign-off command with ``--record`` and ``make own-checks-release`` side
by side, and ``make own-checks`` once the sign-off had written its folder.

.. code-block:: text

   run 30, signoff run signoff/efmd_chip.toml --record at ce38edd
   PASS  rtl          7 of 7 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 2394 s            (extra rules run)
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.36 %, fault coverage 92.10 %, 2102 patterns
   PASS  pattern_run: 2102 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 578329 cycles,
         7678006 compares, 0 mismatches, 942 s (0.45 s per pattern)
   PASS  pattern_run: the bench reports exactly the flipped bit, ho_data[5] in cycle 1107 (pattern 3)

Run 30 rewrote ``runs/signoff.csv``, whose only changes are the two endpoint counts (46,880 timed and 9,072
excepted); commit c46d5e0 carries it, and the open item of the stale row leaves ``tb/pending``.
Run 31 checked the same clone out at c46d5e0 and ran the sign-off command with the release bars, while
``make own-checks-release`` of run 30 went on beside it:

.. code-block:: text

   run 31, signoff run signoff/efmd_chip.toml --release at c46d5e0 (26 minutes)
   PASS  drc          3 of 3 items passed, 1309 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1556 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

   run 30, make own-checks-release (58 minutes)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and
         6 undetected ones injected, 1733 s on 6 jobs
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15 chain-test
         faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced, 59 s on 6 jobs
   PASS  fault-chain-case: the fault that changes nothing is reported as a miss and fails the campaign
   PASS  antenna decks: 0 markers unexplained
   own checks of the release PASS

On release 1.5's netlist the three shift-only faults drawn are clock gate SCE pins stuck at 0, and all three
failed both the chain flush and the patterns, since the gated flops then load unknown values in shift. The six
undetected faults came from BL (2), RE (2), AB and SR, and each passed every pattern. Release 1.5 is signed off
by runs 30 and 31: they are the steps of ``make signoff`` in one clean clone, run side by side to finish in
the time left after runs 28 and 29 were stopped, and not one ``make signoff SIGNOFF_FLAGS=--release`` call
from an empty build folder.

Runs 32 and 33 are those single calls. Each started from its own clean clone of e384131 (whose
``runs/signoff.csv`` is c46d5e0's) with an empty build folder, at the same time, each in its own process
group; run 33 pinned its stages to other cores (``BACKEND_CPUS=7-14 LAYOUT_CPUS=0-3 OWN_CPUS=4-6
ATPG_CPUS=7-10 OWN_PATTERN_CPUS=7-14 GDS_CPUS=7-14``), which leaves the layout unchanged at the fixed thread
counts. Run 32's ``--record`` left ``runs/signoff.csv`` as committed, so e384131 is a commit that records it.

.. code-block:: text

   run 32, make signoff SIGNOFF_FLAGS=--record at e384131 (2 h 16 min, 12.6 GB at most)
   PASS  power        5 of 5 items passed, 736 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 877 s
   PASS  lvs          24 of 24 items passed, 1716 s
   PASS  rtl          7 of 7 items passed, 1760 s
   PASS  drc          3 of 3 items passed, 2557 s            (extra rules run)
   PASS  goals        3 of 3 items passed, 0 s               (core_power_mw 14.674)
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks PASS
   PASS  pattern_run: 2102 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 578329 cycles,
         7678006 compares, 0 mismatches, 1168 s (0.56 s per pattern)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and
         6 undetected ones injected, 2486 s on 6 jobs
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15 chain-test
         faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced, 57 s on 6 jobs
   PASS  antenna decks: 0 markers unexplained
   own checks of the release PASS

   run 33, make signoff SIGNOFF_FLAGS=--release at e384131 (2 h 1 min, 12.2 GB at most)
   PASS  drc          3 of 3 items passed, 1537 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 1724 s
   PASS  rtl          7 of 7 items passed, 1772 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS
   PASS  coverage_report: build/own/atpg/coverage.rst, test coverage 98.36 %, fault coverage 92.10 %, 2102 patterns
   PASS  pattern_run: 2102 patterns ... 578329 cycles, 7678006 compares, 0 mismatches, 972 s (0.46 s per pattern)
   PASS  pattern_run: every fault injection agrees with the generator; ... 2421 s on 6 jobs
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; ... 88 s on 6 jobs
   PASS  antenna decks: 0 markers unexplained
   own checks of the release PASS

Both logs also hold one ``FAIL  pattern_run`` line: it is ``fault-chain-case``, the campaign run on a fault
that changes nothing, which must fail, followed by its PASS. Run 33 is the release run of release 1.5.

Release 1.4 stays buildable from its commit. Run 34 checked out 3a90ec9 in a clean clone with an empty build
folder and ran ``make gds`` and ``make eco-gds`` (about 25 minutes): the seal ring, the release 1.2 layout's
GDS and the ECO's GDS came out with the checksums of release 1.4's record (``6c5fd600...``,
``2046c8ad...``, ``83cae5c1...``), and the final DEF and netlist of both layouts with its ``daa94e78...``,
``1b921239...`` and ``51d8ab29...``. The sign-off of release 1.4 was not run again.


7 What failed or went unchecked
===============================

- Run 26 and dev B failed as described in section 2; dev A failed the rtl check on the FIR's 414 registers of
  two-dimensional arrays, which it left unpaired although their names are kept (R64), the capture crossing on
  the new chain ends (R58), the record on the new figures and the spare list on the new group names.
- The rtl check's FIR registers are listed under ``[[retimed]]``; the 52 points that they feed rest on its
  random runs, and ``make equiv-final`` proves the whole final netlist.
- The worst clock transition is 0.289 ns against 0.30 ns, at the ``ho_clk`` pad's core-side input (clk_div,
  slow); the tree's own pins stay at 0.21 ns.
- Runs 28 and 29 were stopped or failed (section 6); runs 32 and 33 repeat them as single calls and pass.
  The write-through model leaves the
  SRAM outputs unknown for the 12 faults that act on the shift, rather than simulating them; the deterministic
  search still takes the SRAM outputs as unknown, so the faults it made known are found by random fill alone.
- The pattern replay runs without delays; the clock gate latches and the test clock's delay chain act in zero
  delay.
