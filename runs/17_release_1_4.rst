.. ============================================================================
.. 17_release_1_4.rst   Release 1.4: scan patterns and the capture mode
.. ============================================================================

=====================================
Runs 24 and 25: release 1.4
=====================================

Release 1.4 keeps release 1.3's layout and adds what production test needs: the capture cycle of a scan
pattern timed as a mode of its own, stuck-at patterns with their fault coverage from the project's own
generator (``dft/``), and the replay of every pattern on the released netlist. It also writes every GDS with
zero dates, names what the final netlist's proof drops, and corrects two documents (review findings R38 to
R44). Release 1.2's RTL, scripts and settings are unchanged apart from the GDS writer's dates, so ``make``
still builds release 1.2 and the ECO, and the DEF and netlist of both are byte for byte those of release 1.3.
The runs:

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
dev A   working tree at 8b2c17b     ``signoff run signoff/efmd_chip_eco1.toml --only
        with the capture mode       lock,timing,crossings`` on release 1.3's build: the first capture
                                    timing; crossings then passed with two capture entries
dev B   313b3de                     The same on ``signoff/efmd_chip.toml`` (release 1.2's layout)
dev C   9c149f6, b1da35b            ``--only timing --record`` for each configuration; renewed the
                                    timing rows of ``runs/signoff.csv``
dev D   working tree                Generator, pattern replay and fault injection on release 1.3's
                                    final netlist; GDS builds twice; the [frozen] check with TopMetal2
                                    listed; the equivalence proofs
24      3a90ec9                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside
                                    the lock, empty build folder
25      3a90ec9                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, at the
                                    same time as run 24
======  ==========================  ===================================================================

Both runs started together from clean clones of 3a90ec9, with their own empty build folders; run 25 was given
other CPUs for its back end, placement, own checks and pattern runs (the thread counts are the same). Commit
3a90ec9 carries the timing rows of ``runs/signoff.csv`` from dev C; the file that run 24 wrote equals it, so
that commit records run 24. Release 1.2's DEF, the ECO's DEF and the final netlist of both runs are byte for
byte those of release 1.3's build.

1 Capture mode
==============

In test mode the three pad clocks come from one tester clock, so a path between clk_core, clk_fe and clk_hc is
real in a capture cycle that pulses two of them. The patterns pulse exactly one capture clock each (the
generator assigns it, the STIL file gives it in every capture procedure, and the bench's converter refuses a
capture that pulses two), so such a path never launches and captures at one edge. ``constraints/capture.sdc``
therefore keeps ``crossings.sdc``: a setup bound of one 40 ns period and no hold check between the clocks,
with that reason beside it. Within clk_core the host output registers capture behind the test clock mux and its
delay chain (R31, R35), 0.31 ns after their launching registers at fast, and those paths are timed in full.

Dev A's first run failed the crossings check in capture alone::

   fail unlisted/capture: 2088 crossings with no [[crossing]] entry: rst_n (asynchronous) to
   u_core.u_cmd.u_receiver.u_core_run_sync.q (clk_hc), ... and 2 more

In test mode the reset bypass takes ``rst_n`` to every clear without a synchronizer, and ``ho_data[1]`` and
``ho_data[3]`` show the last flops of the clk_fe and clk_hc chains against clk_ho. Both got capture entries with
their reasons, and crossings then passed 15 of 15. The capture slack on release 1.3's layout is given below
(sign-off command in dev A and again in run 24 with the same figures; host output registers by ``make
capture-paths`` on run 24's sign-off folder, which reads the command's layout and parasitics and gives the same
mode-wide worst as the command).

=================  ==================  ==================  ======================  ======================
Corner             Setup, capture      Hold, capture       Host outputs, setup     Host outputs, hold
=================  ==================  ==================  ======================  ======================
slow 1.08 V 125 C  +17.491 ns          +0.219 ns           +35.619 ns              +1.681 ns
typ 1.20 V 25 C    +19.656 ns          +0.133 ns           +36.870 ns              +1.030 ns
fast 1.32 V -40 C  +20.836 ns          +0.081 ns           +37.548 ns              +0.675 ns
=================  ==================  ==================  ======================  ======================

The worst capture hold is a clk_fe scan link (``u_fifo.g_entry[7].value[2]`` to ``g_entry[1].value[16]``),
the same path as in shift and func; the worst setup is the scan input ``fe_bits[4]``. The host output
registers' worst hold path runs from ``u_core/u_host/tx_valid`` through three hold buffers to ``ho_valid``::

   1.11 ^ u_core/u_host/tx_valid$_DFF_PN0_/CLK
   2.03 ^ u_core/u_host/u_output.ho_valid$_DFF_PN0_/D      data arrival
   1.42 ^ u_core/u_host/u_output.ho_valid$_DFF_PN0_/CLK    behind clk_test_delay_2..0 and u_div_mux
   0.68   slack (MET)

No capture miss needed a cell or a mask, so no second ECO stage was made and no pattern masks a register for
timing.

2 Patterns and coverage
=======================

The generator reads the final netlist, the kit's Liberty and the DEF's bond pads, models one capture cycle in
test mode with the SRAM outputs unknown, and puts stuck-at-0 and stuck-at-1 faults on every pin of every
standard cell. Faults are collapsed inside each cell where their faulty functions are identical and across
fanout-free nets. Random patterns with fault dropping come first, then a PODEM search (backtrack limit 1,000,
then 10,000 for the aborted) for each fault left, with compatible test cubes merged, the rest filled at random
and each block fault-simulated, and finally reverse-order compaction (2,834 to 2,181 patterns). The run takes
about a minute on 4 threads and writes the same files at 1 and 4 threads. The totals are given below.

==================  =========  ===========
Quantity            Collapsed  Uncollapsed
==================  =========  ===========
Faults                141,925      232,354
Detected (DT, DI)     126,767      204,470
Fault coverage        89.32 %      88.00 %
Test coverage         95.04 %      92.23 %
==================  =========  ===========

Test coverage leaves out the tied, blocked, spare, unused and redundant faults; the SRAM shadow and the aborted
faults stay in its base. The classes are listed below.

=====  =========  ======================================================================================
Class  Collapsed  Cause
=====  =========  ======================================================================================
DT        90,649  Detected by a pattern in fault simulation
DI        36,118  Detected by the chain test by rule: scan path 16,380, clock network 9,730, scan enable
                  low at a scan flop 5,072, reset held at a scan flop 4,916, scan-out mux select 20
TI         3,762  Tied: held at the stuck value by tie cells, mostly the tie cells on SRAM pins
BL         2,547  Blocked by the test constants: RESET_B stuck-at-1, the functional side of the test
                  muxes, ``ho_clk`` held low
SR         6,464  SRAM shadow: reaches only SRAM inputs (4,403) or needs a known SRAM output (2,061)
SH            64  Acts in shift only or on asynchronous pins (clock gate SCE stuck-at-0, test-mode mux
                  selects), not credited
SP         1,886  Pins of spare cells
UU            64  60 antenna diode pins, 4 pins with no path to an observation point
RE           279  Redundant: no test in a complete search with no unknown value involved
AB            92  Aborted at 10,000 backtracks
=====  =========  ======================================================================================

The figures per unit of the specification follow. Cells that the layout added count with the unit of the cell
that drives their input, and clock tree cells form the clock network.

==============  ======  =======  =======
Unit            Faults  FC %     TC %
==============  ======  =======  =======
fe_capture       3,629     93.6     99.8
wobble_channel  44,900     97.9     99.9
sync_search     13,377     98.0    100.0
efm_decoder      7,949     99.2    100.0
frame_buffer    45,991     79.1     85.2
mbist            3,901     98.1    100.0
host_link        7,538     94.3     99.9
cmd_port         4,405     93.3     99.0
status_regs      1,407     95.2    100.0
clock_reset      1,036     53.4     97.7
top level        4,308     82.1     94.6
clock network    1,598    100.0    100.0
spare            1,886      0.0      0.0
==============  ======  =======  =======

The boxes are counted apart: 192 faults on pad pins (DT 36, DI 146, BL 8, SH 2), 96 on the 48 signal bond pads
(DT 18, DI 73, BL 4, SH 1) and 7,000 on SRAM pins (all SR); the 20 supply bond pads carry no signal fault. The
patterns are 2,110 on clk, 48 on fe_clk and 23 on hc_clk; the test takes 6 + 2,181 x 275 + 273 = 600,054
cycles, 24.0 ms at 25 MHz.

3 Pattern runs on the final netlist
===================================

The bench converts the STIL file into 40 ns tester cycles, drives the netlist with the kit's cell models in four
states from X, and compares every expected bit at the strobe with ``!==``. The runs are listed below.

============================  ========  =======  ==========  ==========  ========
Run                           Patterns  Cycles   Compares    Mismatches  Time
============================  ========  =======  ==========  ==========  ========
All patterns (dev D)          2,181     600,054  7,849,765   0           1,114 s
First 20 (CI subset, dev D)   20        5,779    80,276      0           13 s
Flipped bit (dev D)           20        5,779    80,276      1, as set   10 s
All patterns (run 24)         2,181     600,054  7,849,765   0           1,031 s
All patterns (run 25)         2,181     600,054  7,849,765   0           1,182 s
Flipped bit (runs 24, 25)     20        5,779    80,276      1, as set   10 s
============================  ========  =======  ==========  ==========  ========

The flipped bit is pattern 3's expected ``ho_data[5]`` at shift 0 of its unload (cycle 1,107); the run passes
only because the bench reports exactly that bit. CI runs the generator on the placed netlist, which carries the
same chains (2,149 patterns, test coverage 95.43 %), and replays its first 20 patterns and the flipped bit.

4 Fault injection
=================

The campaign draws faults from the generator's list with seed 1, leaving out undetected faults on the clock,
scan enable and test-mode trees, the chain links, the test muxes and the scan pads. Each fault is a force on
the cell pin in a copy of the netlist in which a forced input pin gets a net of its own, since the simulator
merges an input port with its net and a force would otherwise act on every load. A detected fault runs up to
the unload of the pattern that first detects it and must fail there; an undetected one runs all patterns and
must pass. The results follow.

The table gives each fault's pin, the patterns run and the pattern in which the run first failed (dev D;
runs 24 and 25 drew the same faults with the same seed and gave the same results).

===  ========================================================================  =====  ==============  =====  ========  ============  ======
Run  Pin                                                                       Stuck  Unit            Class  Patterns  Result        Agrees
===  ========================================================================  =====  ==============  =====  ========  ============  ======
00   u_core/u_bist/_2073_/B1                                                   SA0    mbist           DT     2         fails in 1    yes
01   u_core/u_sync/_4385_/A2                                                   SA1    sync_search     DT     855       fails in 854  yes
02   u_core/u_wob/_12725_/Y                                                    SA1    wobble_channel  DT     105       fails in 104  yes
03   u_core/u_status/_251_/A                                                   SA1    status_regs     DT     40        fails in 39   yes
04   u_core/u_host/rebuffer5015/X                                              SA1    host_link       DT     231       fails in 230  yes
05   u_core/u_fe/_499_/B1                                                      SA0    fe_capture      DT     1         fails in 0    yes
06   u_core/u_clk/u_decode_bypass.u_cell/S                                     SA0    clock_reset     DT     1         fails in 0    yes
07   u_core/u_fb/_06029_/A1                                                    SA0    frame_buffer    DT     39        fails in 38   yes
08   u_core/u_cmd/_0841_/A2                                                    SA1    cmd_port        DT     2         fails in 1    yes
09   rebuffer7324/Y                                                            SA1    top level       DT     1         fails in 0    yes
10   u_core/u_efm/_3534_/B                                                     SA0    efm_decoder     DT     572       fails in 571  yes
11   u_core/u_bist/_1266_/A                                                    SA1    mbist           DT     182       fails in 181  yes
12   u_core/u_sync/_4683_/Y                                                    SA1    sync_search     DT     438       fails in 437  yes
13   u_core/u_wob/_11161_/Y                                                    SA0    wobble_channel  DT     40        fails in 39   yes
14   u_core/u_status/_245_/A                                                   SA0    status_regs     DT     1         fails in 0    yes
15   u_core/u_host/_1287_/Y                                                    SA1    host_link       DT     2         fails in 1    yes
16   u_core/u_fe/u_fifo.g_entry[0].value[13]$_DFF_P_/D                         SA0    fe_capture      DT     13        fails in 12   yes
17   u_core/u_clk/_24_/X                                                       SA0    clock_reset     DT     1         fails in 0    yes
18   u_core/u_fb/_08796_/A1                                                    SA1    frame_buffer    DT     201       fails in 200  yes
19   u_core/u_cmd/_0492_/X                                                     SA0    cmd_port        DT     121       fails in 120  yes
20   rebuffer13163/Y                                                           SA1    top level       DT     1         fails in 0    yes
21   u_core/u_efm/_2771_/A                                                     SA0    efm_decoder     DT     321       fails in 320  yes
22   u_core/u_bist/_1127_/A                                                    SA0    mbist           DT     303       fails in 302  yes
23   u_core/u_sync/_6011_/A1                                                   SA1    sync_search     DT     73        fails in 72   yes
24   u_core/u_fb/u_sram_read_pipe.gen_capture[3].captured[32]$_DFF_P_/RESET_B  SA1    frame_buffer    TI     2181      passes        yes
25   u_core/u_fb/u_sram_read_pipe.gen_capture[7].captured[13]$_DFF_P_/D        SA0    frame_buffer    SR     2181      passes        yes
26   u_core/u_clk/rebuffer6636/X                                               SA1    clock_reset     BL     2181      passes        yes
27   u_core/u_sync/_3668_/B2                                                   SA1    sync_search     RE     2181      passes        yes
28   u_core/u_wob/_09069_/A                                                    SA0    wobble_channel  AB     2181      passes        yes
29   u_core/u_fb/gen_sram[8].u_sram.u_macro_11280/L_HI                         SA1    frame_buffer    TI     2181      passes        yes
===  ========================================================================  =====  ==============  =====  ========  ============  ======

Every detected fault fails first in exactly the pattern that the fault list names, and no undetected fault
changes a compared bit. The 24 detected faults come from 11 units; the six undetected ones are two tied
faults, one each in the SRAM shadow, blocked by the test constants, redundant and aborted. The campaign took
59.5 minutes on 3 jobs in dev D. An earlier campaign on the first random pattern set, before the bench gave a
forced input pin its own net, had nine detected faults fail before their listed pattern, all on input pins of
nets with more loads; after the change all 24 failed at their listed pattern.

5 Findings of the review of release 1.3
========================================

GDS dates (R41). The GDS writer stamped the write time, so the ECO's GDS changed checksum between builds of
the same DEF. ``flow/gds.py`` now writes without time stamps and ``flow/gds_dates.py`` zeroes the seal ring's
dates after the kit's script. Two builds gave these checksums:

============================  ================================  ================================
File                          Build 1                           Build 2
============================  ================================  ================================
be/results/sealring.gds       6c5fd600bcd924630dc6ddf150fa9272  6c5fd600bcd924630dc6ddf150fa9272
be/results/final.gds          2046c8adc7848b247b15fa8b8e1bfdbb  2046c8adc7848b247b15fa8b8e1bfdbb
eco1/results/final.gds        83cae5c12f937066482a46a33a059781  83cae5c12f937066482a46a33a059781
============================  ================================  ================================

The release 1.3 GDS files give the same checksums once their dates are zeroed, so the dates were the only
difference. Runs 24 and 25 gave the same three checksums from their own empty build folders, with release
1.2's and the ECO's DEF and netlist byte for byte release 1.3's (``daa94e78...``, ``51d8ab29...``,
``1b921239...``). ``make views`` in run 25's build folder gave the checksums listed in ``doc/integration.rst``
section 7.1.

TopMetal2 and the [frozen] table (R42). With ``layers = ["TopMetal2"]`` the check failed (dev D)::

   fail layer/TopMetal2: 2 changes: VDD (via6_7_4000_10000_5_2_1960_1960 new at 1898 1778.48),
   VSS (via6_7_4000_16000_8_2_1960_1960 new at 1482.2 760.88)

The check reads a via as a point shape on each layer from its bottom to its top, without the via's
rectangles, and names the first new shape of each net. In its own dumps of the two DEFs TopMetal2 gains 143
VDD and 33 VSS via shapes (every new TopVia2 array) and loses none, and no TopMetal2 wire or patch is new or
gone. Read from the DEF's VIAS section, an array of 8 x 2 cuts has a TopMetal2 part of 3.86 x 16.0 um and one
of 5 x 2 cuts 3.86 x 10.0 um; all 176 lie inside a TopMetal2 strap of their net in the start DEF, the two named
ones flush with a 16 um strap's edges. A GDS XOR of release 1.2 and the ECO is empty on TopMetal2 (134/0, 439
polygons), its pins (134/2) and its fill (134/22), while TopVia2 differs by 2,798 cuts. Since any new TopVia2
array counts, listing TopMetal2 cannot pass for a strap ECO, and ``layers`` stays empty with that reason in the
configuration. The own check ``eco-top-metal`` holds the three TopMetal2 layers by XOR, and
``eco-top-metal-case`` shows that the same comparison fails on TopMetal1.

R33's figures (R43). R33 now gives the router's lengths of run 22 from ``runs/16_release_1_3.rst`` section 5,
186 to 729 um.

The final netlist's proof (R44). The synthesis stages instance the signal pads, which no stage defined, so
eqcheck left the ladder out (``ladder left out: no stage is read``). Each staged file now gets the pad models,
and a log with that line fails the run; with the stages read the proof took 7.4 s against 16.7 s. Its pass line
(run 24, as in dev D) reads::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; the golden powers
   up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off
   (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 10; instances
   dropped: 20 in the golden, 361 in the candidate; cells of the candidate that only load a net let off: 30

The dropped instances, found from the job's inputs by ``tools/eqcheck_dropped.py``, are listed below.

=========  ========  ===============  =============================================================  =====
Design     Action    Kind             Cells                                                          Count
=========  ========  ===============  =============================================================  =====
golden     dropped   supply pad       IOPadVdd 6, IOPadVss 6, IOPadIOVdd 4, IOPadIOVss 4                20
candidate  dropped   supply pad       the same                                                          20
candidate  dropped   pad ring filler  Filler200 18, Filler400 66, Filler1000 52, Filler2000 48,        337
                                      Filler4000 74, Filler10000 79
candidate  dropped   pad ring corner  sg13g2_Corner                                                      4
candidate  let off   antenna diode    sg13g2_antennanp                                                  30
=========  ========  ===============  =============================================================  =====

No tie, spare or scan cell is dropped. Paired registers (``make equiv-final-strict``, with ``golden_x: free``,
which paired matching requires) end with exit 2 after 34 s: ``unmatched-registers _14849_[0]:clear or preset
differs, with registers that no name pairs``. That register is ``u_core.u_clk.phase``, which resets to 1 in the
RTL and is stored inverted in a flop that resets to 0; the 46 spare flops have no partner, and 221 data points
stay undecided, the first ``u_core.u_efm.held_single``, a register without reset. With the spares removed from a
copy the paired proof is still undecided. The released check keeps free registers.

6 Sign-off verdicts
===================

Run 24 took 183 minutes from an empty build folder beside the lock and run 25 took 149; they ran at the same
time on the 15 cores.

.. code-block:: text

   run 24, make signoff SIGNOFF_FLAGS=--record at 3a90ec9
   PASS  drc          3 of 3 items passed, 3189 s            (efmd_chip, extra rules run)
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 265 s
   PASS  drc          3 of 3 items passed, 2906 s            (efmd_chip_eco1, extra rules run)
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS efmd_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks PASS
   PASS  coverage_report: build/own_eco1/atpg/coverage.rst, test coverage 95.04 %, fault coverage 89.32 %, 2181 patterns
   PASS  pattern_run: 2181 patterns of build/own_eco1/atpg/efmd_chip.stil on build/eco1/results/final.v:
         600054 cycles, 7849765 compares, 0 mismatches, 1031 s (0.47 s per pattern)
   PASS  pattern_run: the bench reports exactly the flipped bit, ho_data[5] in cycle 1107 (pattern 3)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units
         and 6 undetected ones injected, 1434 s on 6 jobs
   PASS  antenna decks: 0 markers unexplained
   own checks of the ECO PASS

   run 25, make signoff SIGNOFF_FLAGS=--release at 3a90ec9
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS efmd_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   own checks PASS
   own checks of the ECO PASS

Both configurations are timed in the modes func, shift, bist and capture at the three corners (slack 78 of 78
items in each). Run 24 wrote ``runs/signoff.csv`` equal to the committed file, and run 25's record check passed 20
of 20 items for each configuration. The own ECO checks of run 24 took about 45 minutes for the patterns (the
generator 17 s plus its build, the replay 17 minutes, the cases and the injection campaign 24 minutes) and 16
for the antenna decks.

7 What failed or went unchecked
===============================

- Dev A failed the crossings check in capture until the two capture entries were added (section 1).
- The [frozen] check with TopMetal2 listed fails on every new TopVia2 array (section 5); TopMetal2 is held by
  the own check instead.
- The paired equivalence proof ends without an answer (section 5).
- The chain-test class (36,118 faults) is assigned by rule from traced pins, not by fault simulation of the
  shift; its evidence is the shift run of every chain and the load and unload of every pattern on the final
  netlist. The 64 SH faults are not credited.
- The 279 redundant faults rest on the generator's own search; two of them (one in the campaign, one on the
  generator's own small netlist) were forced in simulation and passed every pattern.
- The pattern replay runs without delays; the clock gate latches and the test clock's delay chain act in zero
  delay. SRAM outputs stay unknown in the replay as in the generator's model, which the full run confirms for
  this set.
- Two of the six undetected faults drawn are tied faults, which cannot fail by construction; SH and DI faults
  were not drawn.
- The own checks of clock skew and clock transition (``own-clocks``, ``own-clock-slew``) still read the func,
  shift and bist modes only. The capture mode's clock network is the shift mode's, since both hold
  ``test_mode`` high, and the sign-off command's clocks and electrical checks cover capture.
- The metal fill's work file ``metal_fill.gds`` still carries dates; it is read back and never handed off.
- The changed-gate case of the final netlist's proof ends with exit 2 (no answer) on 2 CPUs, where it ended
  with exit 1 and a trace on 4 before; the case passes on any exit but 0.
