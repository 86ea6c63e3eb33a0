.. ============================================================================
.. 19_release_1_6.rst   Release 1.6: bench, scan enable and timed runs
.. ============================================================================

=====================================
Runs 35 to 38: release 1.6
=====================================

Release 1.6 keeps release 1.5's layout and adds three checks. The testbench derives every figure that stands
for a core rate from the core period, so that it can judge a faster speed grade. ``scan_en`` is timed from its
pad to every SCE pin against the scan procedure's window. The final netlist is simulated with the layout's
delays at the slow and fast corners. The runs are listed below.

======  ==========================  ===================================================================
Run     Commit or tree              What it is
======  ==========================  ===================================================================
35      0ce8916, and the bench's    The testbench on the RTL at 8.0, 8.5, 9.0 and 9.433 ns in both
        commits fb237b5 and         simulators, from random start states, and release 1.5's bench at
        6bd0884                     the same periods; the sign-off command's function checks
36      0ce8916 on run 32's         ``make scan-enable``, ``sdf``, ``timed-sims`` and ``timed-cases``
        layout                      on a copy of run 32's build folder
37      0ce8916                     ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone beside
                                    the lock, empty build folder
38      0ce8916                     ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone beside
                                    the lock, empty build folder, at the same time as run 37
======  ==========================  ===================================================================

1 Testbench for any core period
===============================

Release 1.5's bench failed ``reset_all`` at every faster period, on its own constant:

.. code-block:: text

   8.0 ns: BENCH FAIL at 129.217 us: fe_clk 18.6 ns: fifo_overflow not set (T1 0000)
   8.5 ns: BENCH FAIL at 129.857 us: fe_clk 18.6 ns: fifo_overflow not set (T1 0000)
   9.0 ns: BENCH FAIL at 130.757 us: fe_clk 18.6 ns: fifo_overflow not set (T1 0000)

At 8.0 ns the core takes a word every 16 ns, so an 18.6 ns ``fe_clk`` is below its rate and the overflow that
the check expects cannot happen. Every time constant of the bench was read, and the bench was run at 8.0, 8.25,
8.5, 8.777, 9.0, 9.2, 9.4 and 9.433 ns. The figures that stand for a core rate now follow the core period P,
each as its constant at 9.433 ns times P / 9.433, with clock periods rounded to whole 2 ps. The changed checks
are listed below with their figures at 9.433 ns and 8.0 ns.

============  ================================================  ============  ============
Run           Figure                                            At 9.433 ns   At 8.0 ns
============  ================================================  ============  ============
reset_all     ``fe_clk`` overrun and burst period               12.000 ns     10.178 ns
reset_all     ``fe_clk`` below the word rate, no overflow       19.000 ns     16.114 ns
reset_all     ``fe_clk`` above the word rate, overflow          18.600 ns     15.774 ns
wobble        ``fe_clk`` of the run                             25.000 ns     21.202 ns
commands      Fast ``hc_clk`` and its drive delay               8.000 ns,     6.784 ns,
                                                                2.000 ns      1.696 ns
vector runs,  Row time of the watchdog                          2,000.000 ns  1,696.173 ns
virus
virus         Least idle share                                  1.00 %        16.04 %
============  ================================================  ============  ============

The two FIFO bounds first took a fixed offset from two core periods (2P + 0.134 ns and 2P - 0.266 ns), which
widens their relative margin at faster clocks, so they were changed to the ratio, which keeps 0.71 % and 1.41
% around the word rate at every period. At 9.433 ns each figure equals its old constant, compared with ``==``
in the simulator, and every log of the twelve runs is the same line for line as release 1.5's but for the new
``note:`` lines that print the figures. At 8.0 ns they read:

.. code-block:: text

   note: core word period 16.000 ns (two core cycles of 8.000 ns)
   note: fe_clk overrun bound 16.000 ns (two core cycles): no overflow at 16.114 ns (1.0071 of it), overflow at 15.774 ns (0.9859 of it)
   note: fe_clk overrun and burst period 10.178 ns (0.6361 of two core cycles)
   note: wobble run fe_clk 21.202 ns (1.3251 of two core cycles, 24.5 % of core cycles idle)
   note: fast hc_clk 6.784 ns (0.8480 core cycles), drive delay 1.696 ns
   note: row packet time in the watchdog 1696.173 ns (106.01 clk_div cycles, 98 per row packet)
   note: virus idle share at least 16.04 % (at most 2.0046 busy core cycles per 19.1 ns fe_clk word)

The board's clocks (``fe_clk`` 19.1 ns, ``hc_clk`` 40 ns), their phases and drive delays, the reset lengths
(100 ns covers the rule of section 6.2 at any core period up to 50 ns), the ``fe_clk`` pause of 60 ns (it must
outlast about five core cycles, which a faster core shortens), the FIFO test durations, the channel rate bar
and the power window, the time-outs and the checks already counted in core cycles or clock edges were read and
left as they are. ``make bench-rate-cases`` derives the figures for another period than ``clk`` runs at
(``+rates_period_ns``); each case passes only where its run fails with the expected message:

.. code-block:: text

   rate case 1 FAILS AS EXPECTED  BENCH FAIL at 129.217 us: fe_clk 18.600 ns: fifo_overflow not set (T1 0000)
   rate case 2 FAILS AS EXPECTED  BENCH FAIL at 99.877 us: fe_clk 16.114 ns: fifo_overflow set (T1 0001)
   rate case 3 FAILS AS EXPECTED  BENCH FAIL at 1077.437 us: idle share 1.22 % below 16.04 %
   rate case 4 FAILS AS EXPECTED  BENCH FAIL at 0.000 us: rates for a 9.600 ns core, outside 8.000 to 9.433 ns, ...

The fast ``hc_clk``, the wobble run's ``fe_clk`` and the row time have no bad-input case: the first two still
pass with rates derived for another period, and the row time is a watchdog.

1.1 The bench at 8.0 ns
-----------------------

Run 35 ran the whole bench of 0ce8916 on the RTL in zero delay. Every run passes at every period in Verilator,
and at 8.0 ns in the four-state simulator as well, so no run at 8.0 ns fails on a limit of the design. At 8.0
ns the virus run still measures 418.85 Mb/s, with 16.23 % of the core's cycles idle in 385,049 cycles.

=========  ======  ======  ======  =======
Run        8.0     8.5     9.0     9.433
=========  ======  ======  ======  =======
plus_r     pass    pass    pass    pass
minus_r    pass    pass    pass    pass
sync_loss  pass    pass    pass    pass
mid_block  pass    pass    pass    pass
drain      pass    pass    pass    pass
commands   pass    pass    pass    pass
resets     pass    pass    pass    pass
reset_all  pass    pass    pass    pass
bist       pass    pass    pass    pass
virus      pass    pass    pass    pass
blocks     pass    pass    pass    pass
wobble     pass    pass    pass    pass
=========  ======  ======  ======  =======

This shows the bench and the RTL only. It says nothing of the layout's timing at 8.0 ns, where release 1.5
misses setup by far (it has +0.531 ns at 9.433 ns), nor of the SRAM access, whose 7.27 ns at the slow corner
leaves little of an 8.0 ns period.

1.2 Run time
------------

The simulated activity at 9.433 ns is the same as release 1.5's, so the run time is too. Run one after the
other on one idle core, release 1.5's bench and that of fb237b5, run by run, gave the times below; the later
change of the start-up (section 1.3) keeps the same simulated time.

=========  ===========  ===========
Run        Release 1.5  Release 1.6
=========  ===========  ===========
plus_r       4.44 s       4.33 s
minus_r      2.59 s       2.63 s
sync_loss    2.53 s       2.51 s
mid_block    7.12 s       7.10 s
drain        4.88 s       4.97 s
commands     0.33 s       0.39 s
resets       1.97 s       1.95 s
reset_all    0.16 s       0.16 s
bist         1.94 s       1.99 s
virus        3.69 s       3.62 s
blocks       3.55 s       3.54 s
wobble       4.90 s       4.90 s
Total       38.11 s      38.06 s
=========  ===========  ===========

The sign-off command's bench check reported 41 to 60 s for release 1.5's bench and 42 to 80 s for the new one,
on a machine shared with other runs. Only shorter vectors would bring it under the design file's 40 s.

1.3 Random start states
-----------------------

From random register and memory values (Verilator's ``+verilator+rand+reset+2``, seeds 1 to 10) release 1.5's
bench passed 98 of 120 runs on the RTL (review finding R68):

=====  ==================================================================================================
Seed   Failures
=====  ==================================================================================================
1      plus_r, sync_loss, drain, mid_block: ``address packet 0, T2 {address[7:0], aux}: model 0000, design
       0100`` at 740.807 us
3      reset_all: assertion ``bist_switch_before`` of ``sram_1024x64`` at the first clk edge
4      Every run but reset_all: ``transfer without ho_start outside a packet`` at 0.203 us
7      reset_all: assertion ``ports_exclusive``
8      The four runs of seed 1, and reset_all
=====  ==================================================================================================

In seed 1 ``rst_core_n`` and ``decode_rst_n`` start at 0. The RTL's asynchronous reset acts on a falling edge
in simulation, so the fall of ``rst_n`` at 1 ns never reached them, and the wobble channel's registers behind
step gates that stay closed in reset kept their start values (``u_adip.history``, ``u_pll.polarity`` and
``flip``): the channel locked one address word late. Clearing ``u_adip.history`` alone, or the PLL's polarity
and flip alone, made the run pass. Seed 4 is the same on ``host_rst_n`` and the host link's ``busy``. The
cells clear on the level, and sign-off's netlist runs give every flop a power-on evaluation, which is why the
netlist runs from random starts always passed. In seeds 3, 7 and 8 the run's first random phase comes before
any reset, the core reset starts at 1, and the assertions, disabled only by a low or unknown reset, judged
random enables.

The bench now starts ``test_mode`` high, so that every derived reset follows ``rst_n`` through its bypass and
falls with it, and drops it before the first clk edge; ``reset_all`` holds the assertions off until ``rst_n``
first falls. The new bench passes 120 of 120 from seeds 1 to 10. ``make bench-random`` (seeds 1 to 4, in CI)
and its case:

.. code-block:: text

   random case FAILS AS EXPECTED  BENCH FAIL at 740.807 us: address packet 0, T2 {address[7:0], aux}: model 0000, design 0100 (mask ffff)

1.4 Sign-off function checks
----------------------------

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` at 0ce8916's bench, with run 32's
synthesized and final netlists:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  bench        17 of 17 items passed, 123 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 476 s
   figures: bench_channel_mbps=418.85 bench_idle_percent=1.22 bench_power_from_ns=1.2172e+05 bench_power_to_ns=3.0772e+06 bench_cycles=3.2662e+05

Coverage is 98.92 % of lines and 97.92 % of branches, and the mutants 27 of 30 over all modules and 19 of 20
in control logic, with the survivors of release 1.5. The five bench figures are release 1.5's.

2 Scan enable timing
====================

``make scan-enable`` reads the sign-off run's DEF and SPEF of each corner in the layout tool, with
``constraints/checks/scan_enable.sdc`` (specification section 9.4). The layout tool refuses the sign-off
database itself (``ORD-0054``, schema 0.129 against 0.139), so the DEF serves; the same script on the
database in OpenROAD gave every pin's slack within 1.1 ps (setup) and 16.5 ps (hold) at slow. Run 36 on run
32's layout:

.. code-block:: text

   SCAN_ENABLE slow SCE pins 4105 in the layout, 4105 in the netlist (sg13g2_sdfrbpq_1 3743 sg13g2_sdfrbpq_2 303 sg13g2_slgcp_1 59)
   SCAN_ENABLE slow scan_en tree nets 1261, 0 of them without parasitics
   SCAN_ENABLE slow setup worst +60.747 ns at u_core/u_cmd/u_receiver.u_shift_gate.u_cell/SCE over 4105 pins
   SCAN_ENABLE slow hold worst +13.901 ns at u_core/u_host/u_output.ho_data[4]$_DFF_PN0_/SCE over 4105 pins
   SCAN_ENABLE slow arrival from the pad latest 3.007 ns at u_core/u_fb/u_sram_read_pipe.gen_capture[8].captured[14]$_DFF_P_/SCE, earliest 0.562 ns at ...
   SCAN_ENABLE fast setup worst +61.464 ns at u_core/u_fe/u_fifo.g_entry[0].u_gate.u_cell/SCE over 4105 pins
   SCAN_ENABLE fast hold worst +15.109 ns at u_core/u_host/u_output.ho_data[4]$_DFF_PN0_/SCE over 4105 pins
   PASS  scan-enable: 4105 SCE pins timed at slow and fast in the 64 ns window

The worst setup endpoints are clock gates with short trees, and the worst hold endpoint is a host output
register, which has the latest clock (2.866 ns through the test clock mux) and the earliest ``scan_en``. The
46 spare flops have no SCE pin. ``make scan-enable-case`` runs the check in a 1 ns window, which must fail on
setup slack alone with every pin timed:

.. code-block:: text

   SCAN_ENABLE slow FAIL setup slack -2.253 ns at u_core/u_cmd/u_receiver.u_shift_gate.u_cell/SCE
   SCAN_ENABLE fast FAIL setup slack -1.536 ns at u_core/u_fe/u_fifo.g_entry[0].u_gate.u_cell/SCE
   PASS  scan-enable-case: a 1 ns window fails on setup slack alone at slow and fast

The multicycle rests on the scan procedure, which the scan pattern bench now asserts. A replay of all 2,102
patterns of release 1.5 on its final netlist with the assertions gave no ``SCAN_EN`` line and 0 of 7,678,006
compares wrong. ``make scan-enable-bench-case`` runs a copy of ``tiny.stil`` whose clk capture drops
``scan_en`` in its pulse vector:

.. code-block:: text

   ERROR: tb/scan_pattern_tb.sv:82: SCAN_EN changed at 480.0 ns in a vector that pulses clocks 100
   FATAL: tb/scan_pattern_tb.sv:88: SCAN_EN clock edge at 504.0 ns, 24.0 ns after scan_en changed, under 64.0 ns
   PASS  scan_en_case: tiny.stil runs without a scan enable message, and scan_en dropped in its capture pulse stops the bench on both assertions

2.1 The layout flow's headline slack
------------------------------------

The flow's final report of release 1.5 (``build/be/reports/final_summary.rpt``) reads ``wns_slow_ns
-0.808``, ``tns_ns -166.253``, ``wns_no_scan_ns 0.504`` and ``tns_no_scan_ns 0.000``. Its worst path:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_core/u_fe/u_fifo.g_entry[7].value[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_fe)
      4.716    7.387 v input external delay
      1.499    8.886 v u_pad_scan_en/p2c (sg13g2_IOPadIn)
      0.004    9.893 v u_core/u_fe/u_fifo.g_entry[7].value[8]$_DFF_P_/SCE (sg13g2_sdfrbpq_2)
      9.433    9.433   max_delay
     -0.348    9.085   library setup time
     -0.808   slack (VIOLATED)

``constraints/flow.sdc`` gives ``scan_en`` half a core period of input delay against clk_core, so that the
layout buffers it, and on the paths into clk_fe and clk_hc registers the crossing bound of one core period
without clock latency applies, which pad (1.5 ns), tree (1.0 ns) and setup (0.35 ns) do not fit. All of the
TNS comes from such paths, and the design's own setup in that report is +0.504 ns (sign-off: +0.531 ns). The
procedure asks for nothing of the kind, and the flow's constraint moves to its window with the next layout.

3 Timed simulation
==================

``make sdf`` writes the SDF in OpenROAD from the sign-off run's database and SPEF, one corner a session. The
layout tool refuses that database, and from the DEF it wrote the reset tree without slews (``tools/README.rst``
section 8). The writer times the asynchronous clear arcs, leaves the 68 bond pads out, drops the conditions of
the SRAM's check rows (the Liberty puts them on both events, the kit's model on the clock alone) and copies the
SRAM's ``A_CLK`` read arcs to ``A_BIST_CLK``, which shares its net; without the copy the model's default of 1.0
ns acted on BIST reads. It stops on a driven net without parasitics. Run 36:

.. code-block:: text

   SDF slow_1p08V_125C instances 33179 iopaths 111411 checks 81086 interconnects 81579 conditions_dropped 11200 bist_read_paths 640
   SDF LANDING efmd_chip_slow.sdf (max): cells 33180/33180, IOPATH 111411/111411, TIMINGCHECK 81086/81086,
     INTERCONNECT 81560/81579 (19 to ports at 0 ns), every instance fully annotated, negative-limit pairs infeasible 10 of 10 RM_IHPSG13_1P_1024x64_c2_bm_bist
   TIMED slow probe: A_DOUT[0] of u_core/u_fb/gen_sram[0].u_sram.u_macro falls 7.205 ns, rises 7.320 ns ... after A_CLK (SDF rise 7.3198, fall 7.2050 ns)

The 19 wires not counted run from the output pads to the ports and are 0 ns. The results at each corner are
listed below (run 36, 0ce8916's bench).

=======================  ======  ==================================  ===========  ===========  ============
Run                      Corner  Result                              Violations   Exempt       Wall time
=======================  ======  ==================================  ===========  ===========  ============
BIST at 9.433 ns         slow    BENCH PASS                          877          877          247 s
BIST at 9.433 ns         fast    BENCH PASS                          267          267          (parallel)
Chain flush              slow    4,914 bits as shifted in            251          251          16 s
Chain flush              fast    4,914 bits as shifted in            75           75           7 s
60 patterns              slow    235,260 compares, 0 wrong           5,714        5,714        209 s
60 patterns              fast    235,260 compares, 0 wrong           3,386        3,386        184 s
=======================  ======  ==================================  ===========  ===========  ============

At slow the BIST's violations are 779 at 4 of the 18 synchronizer first stages (``u_fe/u_fifo.u_write_ptr_sync``)
and 98 at clock edges before the first release of ``rst_n``; at fast 266 and 1. Every violation of the flush
and the patterns is a setup check on D of a front-end register that reads the FIFO entries at a shift edge,
where SCE selects SCD. In the flush ``ho_data`` follows a rising clock by 7.978 to 10.222 ns at slow and
settles 18.946 ns before the strobe at the least (2.990 to 4.269 ns and 22.898 ns at fast). The 60 patterns
are clk patterns 0, 1, 41 to 44, 66 to 75 and 86 to 89, fe_clk patterns 2 to 21 and hc_clk patterns 27 to 40,
61 to 65 and 85 of the STIL. Each bad input fails:

.. code-block:: text

   timed-bist-case (7.0 ns):  BENCH FAIL at 92.697 us: after BIST: fail map 03ff, 53,904 violations on 17 flops
   sdf-case:                  no parasitics on the net of u_core/rebuffer1316/X
   timed-landing-case:        FAIL  sim_timed_log: cells not matched: 1 (1 not found, 0 of another type)
   timed-scan-case (x4):      FAIL  scan_shift: 1730 of 4914 scan-out bits wrong or unknown
                              ho_data changes up to 39.841 ns after a rising clock, past the next strobe 36 ns after it
   timed-check-case (+0.2):   7,119 hold violations, 6,634 of them outside the exempt list
   timed-summary-case:        timed-sims FAIL: timed-scan-slow
   timed-cases PASS

The hold case shows that some shift paths hold with less than 0.2 ns to spare at the fast corner. At 7.0 ns
the BIST fails in its compare logic, and no read capture flop reports a violation, since the reads seldom
change the SRAM outputs.

4 Release runs
==============

Runs 37 and 38 are single calls, each from its own clean clone of 0ce8916 beside the lock with an empty build
folder, started at the same time in their own process groups. Run 38 pinned its stages to other cores
(``BACKEND_CPUS=7-14 LAYOUT_CPUS=0-3 OWN_CPUS=4-6 ATPG_CPUS=7-10 OWN_PATTERN_CPUS=7-14 GDS_CPUS=7-14
TIMED_CPUS=11-14``), which leaves the layout unchanged at the fixed thread counts. Both rebuilt release 1.5's
layout byte for byte: final DEF ``bb5b15a25aff777ff337356bf10e0a47``, netlist
``99bea7f1a9a817120800aece8386698d`` and GDS ``8c82d845197c7c0b683a0c2a562e1a9b``, the checksums of runs 27 to
33. Between e384131 and 0ce8916 no file that synthesis or the layout reads changed; only
``constraints/checks/scan_enable.sdc`` was added. Run 37's ``--record`` left ``runs/signoff.csv`` as
committed, so 0ce8916 is a commit that records it.

.. code-block:: text

   run 37, make signoff SIGNOFF_FLAGS=--record at 0ce8916 (2 h 59 min, 13.0 GB at most)
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  lvs          24 of 24 items passed, 2162 s
   PASS  rtl          7 of 7 items passed, 2181 s
   PASS  drc          3 of 3 items passed, 3067 s            (extra rules run)
   PASS  goals        3 of 3 items passed, 0 s               (core_power_mw 14.674)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  scan-enable: 4105 SCE pins timed at slow and fast in the 64 ns window
   own checks PASS
   PASS  pattern_run: 2102 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 578329 cycles,
         7678006 compares, 0 mismatches, 1522 s (0.72 s per pattern)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and
         6 undetected ones injected, 2824 s on 6 jobs
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15 chain-test
         faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced, 72 s on 6 jobs
   PASS  antenna decks: 0 markers unexplained
   timed-sims wall times: timed-bist 237 s, timed-scan-slow 20 s, timed-scan-fast 10 s, timed-patterns-slow 227 s, timed-patterns-fast 179 s on CPUs 7-10
   timed-sims PASS
   timed-cases wall times: timed-bist-case 247 s, sdf-case 8 s, timed-landing-case 4 s, timed-scan-case 13 s, timed-check-case 6 s, timed-summary-case 13 s on CPUs 7-10
   timed-cases PASS
   own checks of the release PASS

   run 38, make signoff SIGNOFF_FLAGS=--release at 0ce8916 (2 h 40 min, 12.8 GB at most)
   PASS  drc          3 of 3 items passed, 1962 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed, 2157 s
   PASS  rtl          7 of 7 items passed, 2179 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  scan-enable: 4105 SCE pins timed at slow and fast in the 64 ns window
   own checks PASS
   PASS  pattern_run: 2102 patterns of build/own/atpg/efmd_chip.stil on build/be/results/final.v: 578329 cycles,
         7678006 compares, 0 mismatches, 1107 s (0.53 s per pattern)
   PASS  pattern_run: every fault injection agrees with the generator; 24 detected faults in 11 units and
         6 undetected ones injected, 2827 s on 6 jobs
   PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; 15 chain-test
         faults (flush and patterns 15, flush 0, patterns 0, missed 0) and 3 others forced, 79 s on 6 jobs
   PASS  antenna decks: 0 markers unexplained
   TIMED slow checks: 877 violations, 779 at synchronizer first stages (4 of 18 flops), 98 before the reset release at 101.000 ns, 0 others
   TIMED fast checks: 267 violations, 266 at synchronizer first stages (4 of 18 flops), 1 before the reset release at 101.000 ns, 0 others
   PASS  timed_check scan-slow: SDF landed in full, outputs settled by every strobe, no timing check violation outside the exempt list
   PASS  timed_check patterns-fast: SDF landed in full, outputs settled by every strobe, no timing check violation outside the exempt list
   timed-sims wall times: timed-bist 269 s, timed-scan-slow 18 s, timed-scan-fast 6 s, timed-patterns-slow 214 s, timed-patterns-fast 251 s on CPUs 11-14
   timed-sims PASS
   timed-cases PASS
   own checks of the release PASS

Both logs also hold ``FAIL`` lines of cases that must fail: ``fault-chain-case``'s campaign on a fault that
changes nothing, each followed by its PASS, and the converter's nine faulty STIL copies. ``make capture-paths``
and ``make gate-enables`` on run 38's sign-off folder gave the README's figures again: the host output
registers +0.830 ns hold at fast, capture +17.847 ns setup at slow and +0.075 ns hold at fast, and the clock
gates' enables +2.736 ns setup at slow and +0.254 ns hold at fast. Run 38 is the release run of release 1.6.

5 What failed or went unchecked
===============================

- Nothing failed in runs 37 and 38. The sign-off command's bench check noted 55 s for the twelve runs in both,
  over the design file's 40 s.

- No run of the bench at 8.0 ns failed, so the run gives the speed grade no design limit from the RTL; the
  layout's timing and the SRAM access at 8.0 ns were not judged.
- The timed runs leave out the typical corner, crosstalk, on-chip variation derates, the other testbench
  runs, the 2,042 other patterns and the exempted checks (specification section 16.2). The simulator names
  ten negative-limit check pairs of the SRAMs as infeasible at slow without naming them.
- The two scan enable assertions of the pattern bench fire together, since the converter fixes every change
  at 0 ns and every edge at 24 ns; the 16 ns hold side has no assertion of its own.
- The typical corner of ``scan_en`` is not timed.
- The bench's run time stays about 38 s on an idle core.
- Release 1.5 was not rebuilt from its own commit e384131 in this release; its layout sources are those of
  0ce8916, whose runs 37 and 38 gave its checksums.
