.. ============================================================================
.. 07_correlation.rst   Sign-off correlation, shift hold and the routed ECO
.. ============================================================================

====================================================
Run 7: parasitics as at sign-off, and the routed ECO
====================================================

Run 7 is the back end of the working tree (``flow/cts.tcl``,
``route.tcl``, ``eco.tcl``, ``finish.tcl``, ``backend.mk``) on the
placement of run 6, the first 3.58 mm layout with the decoder change,
whose back end ran the committed scripts. It ran with 4 threads on CPUs 8
to 11, with the wire values of section 3 given to the scripts as a
settings override; a second build from an empty folder gave the same final
DEF. The sign-off command ran its slack, electrical, clocks,
routing, antenna and placement checks on the final DEF of run 7 and its
slack, electrical and clocks checks on that of run 6; no decks, power,
gate-level or function runs were made on either.

1 Extraction and timing at sign-off
-----------------------------------

Sign-off reads the DEF into OpenROAD with the technology LEF, sets each cut
layer to the LEF's resistance, extracts with the kit's
``IHP_rcx_patterns.rules`` at model 0 and writes one SPEF, whose
capacitance unit it then sets to 1.12 pF at the slow corner and 0.88 pF at
the fast one; resistance is not scaled. Each mode and corner is then timed
in a session of its own, with propagated clocks, on-chip variation and the
5 % derates and 3 % setup uncertainty of ``constraints/clocks.sdc``. The
SRAM is read from a copy of its Liberty in which the output load limit,
written ``"6.4e-14"`` in a library whose unit is the pF, reads 0.064 pF.

The flow's own session, given sign-off's SPEF of run 6, read sign-off's
setup slack to within 2 ps on the 200 worst endpoints, so its timer,
derates and constraints agree with sign-off, and the gap lay in the
parasitics alone.

2 Causes of the gap
-------------------

The flow and sign-off differed as listed below.

============================= ================================= ====================
Item                          Flow of run 5 and run 6           Sign-off, extracted
============================= ================================= ====================
Cut resistance (Via1 to 4)    2 ohm, set by the platform's      20 ohm (LEF)
                              RC script and kept in the
                              database
Capacitance at slow, fast     nominal at both                   x1.12, x0.88
Wire estimate, per um         Metal2 2.5 ohm, 0.169 fF;         0.45 ohm, 0.20 fF;
                              Metal5 0.68 ohm, 0.086 fF         0.44 ohm, 0.17 fF
SRAM output load limit        6.4e-14 pF                        0.064 pF
============================= ================================= ====================

On run 5's decode path the committed extraction read +0.076 ns where
sign-off read -0.383 ns; the extraction of section 3 reads -0.471 ns
there. The estimate's Metal5 capacitance, half the extracted, hid the
capacitance miss of run 5: the net of
``u_core/u_fb/_07403_/Y`` (an ``inv_1`` driving one load about 850 um
away) had 319 fF at sign-off, and a net of the same kind in run 6
(``u_core/u_fb/_07397_/Y``, net ``_02728_``) read 0.10 pF and 1.79 ns at
global route, under the 2.507 ns limit, so repair_design left it; sign-off
read 2.88 ns. With the fitted values below it reads 0.16 pF and 2.81 ns at
global route and is repaired. The SRAM limit kept every SRAM output on the
``buf_1`` that repair put next to it, which then drove about 200 fF to the
capture registers; a first try of run 7 without the SRAM copies missed
setup by 0.141 ns there (``gen_capture[8].captured[16]``).

3 Changes
---------

The wire values for estimates were fitted to sign-off's slow-corner SPEF of
run 5: per-layer capacitance against the global routes of the same
placement, per-layer resistance against the detailed wires, and the signal
and clock wire values against the placement's Steiner lengths. One set
serves both corners, since values given per corner switched the router's
estimate to another model, which read short nets at up to 15 times their
extracted capacitance. The values and the extraction settings stand in
``flow/settings.tcl`` (section Parasitics).

The tree and global-route stages set those values and the LEF's cut
resistance in place of the platform's RC script, and keep a setup margin of
0.10 ns in place of 0.40 ns. The ECO and final stages extract as sign-off
does: the rules at model 0, one SPEF, its capacitance unit rewritten to
1.12 and 0.88, and ``read_spef -corner`` for each. ``backend.mk`` makes
run-time copies of the SRAM's slow and fast Liberty with the output limit
in pF, and gives them to every back-end stage.

4 Correlation
-------------

The table below gives, for the 200 worst func setup endpoints at the slow
corner of each layout, the flow's slack less sign-off's.

================================== ========== ======== ======= ============ ============
Flow reading                       Layout     Mean     SD      Worst above  Worst below
================================== ========== ======== ======= ============ ============
Committed extraction               run 6      +0.015   0.044   +0.563       -0.033
Committed extraction               run 7      +0.016   0.083   +0.476       -0.030
Extraction of run 7                run 6      -0.018   0.040   +0.039       -0.145
Extraction of run 7                run 7      -0.018   0.041   +0.040       -0.141
Global route, platform values      run 6      +0.085   0.160   +1.158       -0.423
Global route, fitted values        run 6      +0.033   0.092   +0.469       -0.566
================================== ========== ======== ======= ============ ============

All figures are in ns. The global-route rows route run 6's database of
that stage once more, with the stage's layer adjustments, and time it on
the estimate. Hold at the fast corner, over the 200 worst hold
endpoints of run 7, read +0.002 ns on average (SD 0.007, worst +0.033).
The largest differences left are on the ``u_wob/u_pll.integral`` paths,
which the flow reads up to 0.14 ns worse than sign-off.

The 20 worst func setup endpoints at slow of run 6 are listed below, with
the committed flow's slack and sign-off's.

======================================================= ========== =============
Endpoint (run 6)                                        Flow (ns)  Sign-off (ns)
======================================================= ========== =============
``u_fb/u_sram_read_pipe.gen_capture[8].captured[17]``   +0.227     +0.118
``u_fb/u_sram_read_pipe.gen_capture[8].captured[14]``   +0.471     +0.433
``u_fb/u_sram_read_pipe.gen_capture[1].captured[0]``    +0.437     +0.437
``u_wob/u_pll.integral[0]``                             +0.507     +0.463
``u_wob/u_pll.integral[11]``                            +0.528     +0.492
``u_wob/u_pll.integral[2]``                             +0.538     +0.499
``u_wob/u_pll.integral[9]``                             +0.558     +0.521
``u_wob/u_pll.integral[4]``                             +0.567     +0.524
``u_wob/u_pll.integral[5]``                             +0.575     +0.536
``u_wob/u_pll.integral[1]``                             +0.580     +0.538
``u_wob/u_pll.integral[10]``                            +0.573     +0.538
``u_wob/u_pll.integral[3]``                             +0.587     +0.545
``u_wob/u_pll.integral[12]``                            +0.588     +0.551
``u_wob/u_pll.integral[6]``                             +0.595     +0.558
``u_wob/u_pll.integral[7]``                             +0.596     +0.558
``u_wob/u_pll.integral[8]``                             +0.605     +0.563
``u_fb/u_sram_read_pipe.gen_capture[9].captured[63]``   +0.642     +0.571
``u_wob/u_pll.integral[13]``                            +0.619     +0.580
``u_fb/u_sram_read_pipe.gen_capture[8].captured[19]``   +0.667     +0.605
``u_fb/u_sram_read_pipe.gen_capture[4].captured[4]``    +0.620     +0.619
======================================================= ========== =============

The 20 worst of run 7 follow, with the slack of the final stage's
extraction and sign-off's.

======================================================= ========== =============
Endpoint (run 7)                                        Flow (ns)  Sign-off (ns)
======================================================= ========== =============
``u_fb/u_sram_read_pipe.gen_capture[8].captured[16]``   +0.547     +0.561
``u_fb/u_sram_read_pipe.gen_capture[5].captured[63]``   +0.597     +0.597
``u_fb/u_sram_read_pipe.gen_capture[8].captured[19]``   +0.575     +0.633
``u_fb/u_sram_read_pipe.gen_capture[1].captured[0]``    +0.632     +0.655
``u_fb/u_sram_read_pipe.gen_capture[8].captured[14]``   +0.615     +0.662
``u_wob/u_pll.integral[2]``                             +0.541     +0.677
``u_wob/u_pll.integral[0]``                             +0.553     +0.689
``u_wob/u_pll.integral[4]``                             +0.565     +0.700
``u_wob/u_pll.integral[3]``                             +0.578     +0.711
``u_wob/u_pll.integral[1]``                             +0.581     +0.715
``u_wob/u_pll.integral[8]``                             +0.583     +0.724
``u_wob/u_pll.integral[5]``                             +0.594     +0.726
``u_fb/u_sram_read_pipe.gen_capture[1].captured[63]``   +0.741     +0.727
``u_wob/u_pll.integral[12]``                            +0.603     +0.736
``u_wob/u_pll.integral[7]``                             +0.601     +0.740
``u_fb/u_sram_read_pipe.gen_capture[8].captured[32]``   +0.704     +0.752
``u_fb/u_sram_read_pipe.gen_capture[3].captured[63]``   +0.769     +0.754
``u_wob/u_pll.integral[6]``                             +0.621     +0.754
``u_wob/u_pll.integral[13]``                            +0.621     +0.758
``u_wob/u_pll.integral[10]``                            +0.625     +0.758
======================================================= ========== =============

Endpoint names drop the ``u_core/`` prefix and the register's pin and
suffix. The flow figures come from a session that loads the final database
and extracts it as its final stage does, committed for run 6 and new for
run 7; run 7's own final summary reads 0.541 ns as its worst without
``scan_en``, where sign-off reads 0.561 ns.

5 Shift mode and limits
-----------------------

The ECO stage rebuilds scan-shift output hold at the fast corner from the
functional timing: the test clock mux and scan mux arcs from the delay
calculator, and the way from each mux to its port from the functional
paths, which share it. Where a port reads under 0.15 ns, a
``dlygate4sd3_1`` goes in front of its scan mux's A1. On run 6 this
estimate read 0.073, 0.110 and 0.208 ns at ``ho_data[5]``, ``[9]`` and
``[0]``, where sign-off read 0.080, 0.118 and 0.211 ns; on run 7 it read
the other ports within 0.06 ns of sign-off. It reads the host output
registers, whose clock comes through the test clock mux in shift, by their
functional clock, and so up to 0.28 ns (run 6) better than sign-off; the
ports behind them kept 0.32 ns or more at sign-off in both layouts.

The table below compares the sign-off items of shift mode and the limits.

================================== ================ ============ =============
Item                               Run 5            Run 6        Run 7
================================== ================ ============ =============
Setup, func slow                   -0.383 ns        +0.118 ns    +0.561 ns
Hold, registers, fast              +0.052 ns        +0.037 ns    +0.076 ns
Output hold, shift fast            -0.036 ns        +0.080 ns    +0.320 ns
Port skew, shift slow (1.2 ns)     passes           0.114 ns     0.575 ns
Capacitance                        319 of 300 fF    passes       passes
Slew                               passes           2.88 of      passes
                                                    2.507 ns,
                                                    SRAM address
                                                    at typ, fast
================================== ================ ============ =============

The port skew of run 7 is larger because the tree stage put four coarse
delay cells in front of the test clock mux where run 6 had three; the
host output registers now arrive 0.58 ns after the core's mean in shift.

6 Routed ECO
------------

The router's own repair on routed wires stopped with an internal error on
run 5. ``flow/eco.tcl`` stands in for it as stage ``8_eco.odb`` between
detailed route and the final stage: it extracts the routed layout as above,
runs repair_design, setup and hold repair and the shift hold step, locks
every cell that kept its master and place around detailed_placement,
destroys the wires of every net whose pins changed or whose cells moved,
and routes them by incremental global route and detailed route, with up to
three rounds of antenna repair, before the fill cells go back in. Paths
from ``scan_en``, which every sign-off mode holds constant, are left out
of this stage.

The ECO figures of run 7 are listed below.

============================= ============ ============
Figure                        Routed       After ECO
============================= ============ ============
Setup, slow, no ``scan_en``   +0.540 ns    +0.541 ns
Hold, fast                    +0.002 ns    +0.072 ns
Pins over a limit             5            0
Cells new or resized          --           683
Nets routed again             --           1,158
Shift delay cells             --           1
============================= ============ ============

The ECO stage took 20 s, of which 6 s in detailed route, against 181 s
for the detailed-route stage. Of the new cells, 579 are
hold buffers. The estimates give the fast corner the maximum RC as well, so
hold misses at its minimum RC are first seen here; the endpoints also take
in the host outputs and the ``u_host`` registers on clk_div, whose
fast-corner latency a session of two corners can mix, which was not
checked.

7 Open and unchecked
--------------------

- Placement (``flow/place.tcl``) takes the fitted wire values from run 8
  on, but still the kit's SRAM Liberty.
- The typical corner is not loaded in the flow; run 6's SRAM address slew
  at typ (0.487 of 0.476 ns) would not be seen by it.
- The flow's detailed check reports one Metal spacing marker between VDD
  and VSS on TopMetal1 at x = 1813 um, from the power grid, as in run 6;
  sign-off's routing check passed.
- The antenna rounds of ``eco.tcl`` were not reached in run 7, whose ECO
  route left no antenna fault.
- The fitted values come from run 5 alone. The check of ``backend.mk``
  on the SRAM copies was seen to fail on a Liberty without the expected
  limit line; the SPEF unit checks of ``eco.tcl`` and ``finish.tcl`` were
  not tried on a bad file.

8 Run 8, the whole layout of commit 61d9ba4
-------------------------------------------

Run 8 rebuilt synthesis and every layout stage from the scripts of commit
61d9ba4, which add the reset bypass cells of finding R23 and the fitted
wire values at placement, with 4 threads for placement and 8 for the back
end. The sign-off command ran its slack, clocks, electrical, crossings,
equivalence and structure checks on it.

=============================== ============
Item                            Run 8
=============================== ============
Setup, func and bist slow       +0.199 ns
Hold, fast                      +0.049 ns
Output hold, shift fast         +0.275 ns
Electrical                      28 of 28
Crossings, reset rule           passes
Equivalence                     passes
Cells, standard-cell area       34,690, 0.557 mm2
=============================== ============

The worst setup endpoint is again an SRAM read capture
(``gen_capture[3].captured[12]``). The same back end at 4 threads on CPUs 8
to 11 gave the same final figures as at 8 threads.
