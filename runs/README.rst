.. ============================================================================
.. README.rst   Table of layout runs
.. ============================================================================

=====================
efmd_chip Layout Runs
=====================

Each run below reached the stage named and was judged there. Slack is the
worst setup slack at the slow corner (slow_1p08V_125C) in func mode with 5 %
derates and the SDC's uncertainties; hold is the worst hold slack of any
mode and corner. Runs 1 and 2 are judged at placement with ideal clocks and
estimated parasitics, so their hold misses at the SRAM inputs belong to the
tree stage. Runs 3 to 8 are the sign-off command's figures on the routed
layout with extracted parasitics. Run 7 is the back end of commit 61d9ba4
on the placement of run 6; run 8 is that commit's whole layout with the
reset bypass of finding R23, whose record is the closing part of run 7's.
Run 9 is commit 3912c40 with the grid of run 10 in the working tree, and
run 10 the closing run, ``make signoff`` from a clean checkout. Run 11 is
the release run of version 1.0 with the sign-off command's release bars.
Run 12 ran the kit's antenna decks on run 11's GDS and on a layout of
commit d9a8f16, with a partial sign-off. Run 13 is the recording run of
version 1.1 and run 14 its release run. Run 15 ran the kit's extra DRC rules on
run 14's GDS; runs 16 to 19 are development layouts of release 1.2 with a
partial sign-off (their trees are described in the record), run 20 is its
recording run and run 21 its release run. Run 22 is the recording run of
version 1.3, the supply strap ECO on release 1.2, which signs off both
configurations, and run 23 its release run; their figures are the ECO's
layout's, and its development runs are described in the record. Run 24 is
the recording run of version 1.4, which adds the capture mode and the scan
patterns on release 1.3's unchanged layout, and run 25 its release run, made
at the same time from the same commit. Run 26 is the first layout of release
1.5, with the clock gates of the power plan on release 1.4's grid, run 27 its
release layout with the half-pitch straps and the balance on global-route
parasitics (both with a partial sign-off), run 28 its recording run, stopped,
run 29 its release run, made at the same time from the same commit, run 30
the recording run again and run 31 the release sign-off of the commit that
records it, both as steps in one clone. Runs 32 and 33 are the single
``make signoff`` calls with ``--record`` and ``--release`` from clean clones
of e384131, made at the same time. Run 34 rebuilt release 1.4's GDS from
3a90ec9 and compared checksums only, so it has no row. Release 1.6 keeps
release 1.5's layout: run 35 ran the testbench at other core periods and
from random start states on the RTL, and run 36 the scan enable timing and
the timed netlist runs on run 32's layout, so neither has a row. Runs 37
and 38 are the single ``make signoff`` calls with ``--record`` and
``--release`` from clean clones of 0ce8916, made at the same time. Release
1.7 repairs the RTL and has a new layout: run 39 is a recording run of its
first repair, stopped at the crossings check, run 40 the recording run of the
repaired RTL (SIGNOFF PASS, its own clock check failed), runs 41 and 42
layouts of the clock tree's two changes with a partial sign-off, run 42 also
recording ``runs/signoff.csv``, and run 43 the single ``make signoff`` call
with ``--release`` from a clean clone of 255b329, whose fault campaign failed
on its own expectation. Run 44 ran the corrected campaigns on run 43's build,
so it has no row. Run 45 is the release run of version 1.7, the single
``make signoff`` call with ``--release`` from a clean clone of b7eb734.
Release 1.8 repairs the RTL and has a new layout: run 46 is its first
layout, whose IR hot spots are found, and run 47 the layout with the grid
and clock changes that clear them, on which the sign-off command's antenna
check failed. Run 48, a release call at 0ba9a2f, was stopped in its GDS
stage, so it has no row. Run 49 is run 47 with the repair stage that adds
antenna diodes within the margin, which recorded ``runs/signoff.csv``, and
run 50 the release run of version 1.8's first layout, the single ``make
signoff`` call with ``--release`` from a clean clone of 5a01c14; run 51 ran
the own checks on its build, so it has no row. Release 1.8 was laid out
again for a TopMetal2 shape wider than the slit width and a second round of
hot spots: run 52 is a layout with 8 um TopMetal1 straps, which missed the
insertion target, run 53 the layout with 6 um straps, which recorded
``runs/signoff.csv``, and run 54 a release call from a clean clone of
9ddbc81, which failed the chain-test campaign on a rule of the pattern
generator. Run 55 ran the antenna decks and the timed runs on a copy of run
54's build, so it has no row. Run 56 is the release run, the single ``make
signoff`` call with ``--release`` from a clean clone of 9009785, which
mends that rule and builds the same layout; run 57 ran the pattern checks
at 9009785 on a copy of run 54's results, so it has no row. Release 1.9
removes six via arrays from release 1.8's layout: run 58 rebuilt run 53's
layout from 54b6291 for the kit's decks at the pad cells, run 59 is the
layout without the arrays, which run 61 rebuilt byte for byte, and run 60 a
release call at fddbdf5 stopped in its sign-off checks, so none of them has
a row. Run 61 is the release run, the single ``make signoff`` call with
``--release`` from a clean clone of 1ff50e2. Release 1.10 narrows the VDD
ring on TopMetal2: run 63, a release call at 1feb4a1 with the rings 5 um
apart, moved the placement and failed its sign-off, and run 64 is the
release run, the single ``make signoff`` call with ``--release`` from a
clean clone of 5304469.
Area is the standard-cell area. Each run that decided something has its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Die
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 3967847
     - 3.40 mm
     - placement
     - +0.47
     - 0.00
     - -0.61
     - n/a
     - n/a
     - 31,208
     - 511,062
     - ``01_place_3400.rst``
   * - 2
     - 5795584
     - 3.55 mm
     - placement
     - +0.51
     - 0.00
     - -0.69
     - n/a
     - n/a
     - 30,945
     - 504,530
     - ``02_place_3550.rst``
   * - 3
     - 95fc342
     - 3.55 mm
     - routing
     - -0.006
     - -0.01
     - -0.67 (shift)
     - 0
     - 1
     - 35,268
     - 553,136
     - ``03_route_pass1.rst``
   * - 4
     - 28fe955
     - 3.55 mm
     - GDS, sign-off
     - -0.126
     - -0.20
     - -0.022 (shift)
     - 0
     - 0
     - 35,129
     - 551,398
     - ``04_route_signoff.rst``
   * - 5
     - e89c0cf
     - 3.55 mm
     - GDS, partial sign-off
     - -0.383
     - n/a
     - -0.036 (shift)
     - 0
     - 0
     - 34,302
     - 546,463
     - ``05_route_shift_delays.rst``
   * - 6
     - 75873dd
     - 3.58 mm
     - GDS, sign-off
     - +0.118
     - 0.00
     - +0.037
     - 0
     - 0
     - 35,459
     - 555,206
     - ``06_outline_3580.rst``
   * - 7
     - 61d9ba4
     - 3.58 mm
     - routing, ECO, timing sign-off
     - +0.561
     - 0.00
     - +0.076
     - 0
     - 0
     - 34,908
     - 555,395
     - ``07_correlation.rst``
   * - 8
     - 61d9ba4
     - 3.58 mm
     - routing, ECO, timing sign-off
     - +0.199
     - 0.00
     - +0.049
     - 0
     - 0
     - 34,690
     - 556,981
     - ``07_correlation.rst``
   * - 9
     - 3912c40
     - 3.58 mm
     - routing, IR and timing sign-off
     - +0.428
     - 0.00
     - +0.074
     - 0
     - 0
     - 34,843
     - n/a
     - ``09_ir_hotspots.rst``
   * - 10
     - 132041a
     - 3.58 mm
     - make signoff, SIGNOFF PASS
     - +0.400
     - 0.00
     - +0.085
     - 0
     - 0
     - 34,842
     - 560,221
     - ``10_closing.rst``
   * - 11
     - 4e6c3a6
     - 3.58 mm
     - release 1.0, SIGNOFF PASS
     - +0.400
     - 0.00
     - +0.085
     - 0
     - 0
     - 34,842
     - 560,221
     - ``11_release_1_0.rst``
   * - 12
     - d9a8f16
     - 3.58 mm
     - antenna decks, partial sign-off
     - +0.198
     - 0.00
     - +0.048
     - 0
     - 0
     - 33,669
     - n/a
     - ``12_antenna_decks.rst``
   * - 13
     - 92ec49a
     - 3.58 mm
     - make signoff --record, SIGNOFF PASS
     - +0.317
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,335
     - 557,752
     - ``13_release_1_1.rst``
   * - 14
     - 5f18955
     - 3.58 mm
     - release 1.1, SIGNOFF PASS
     - +0.317
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,335
     - 557,752
     - ``13_release_1_1.rst``
   * - 15
     - 5f18955
     - 3.58 mm
     - extra DRC rules on run 14's GDS, FAIL
     - as run 14
     - as run 14
     - as run 14
     - as run 14
     - 296,928
     - 34,335
     - 557,752
     - ``15_release_1_2.rst``
   * - 16
     - d7b88fd + tree
     - 3.58 mm
     - sign-off without bench, coverage and mutants; every layout check PASS
     - +0.294
     - 0.00
     - +0.085
     - 0
     - 0
     - 35,116
     - 562,546
     - ``15_release_1_2.rst``
   * - 17
     - d7b88fd + tree
     - 3.58 mm
     - power, IR, timing; hold FAIL
     - +0.412
     - 0.00
     - -0.440
     - 0
     - not run
     - 35,749
     - not kept
     - ``15_release_1_2.rst``
   * - 18
     - d7b88fd + tree
     - 3.58 mm
     - power, IR, timing, PASS
     - +0.443
     - 0.00
     - +0.081
     - 0
     - not run
     - 35,416
     - 568,272
     - ``15_release_1_2.rst``
   * - 19
     - d7b88fd + tree
     - 3.58 mm
     - power, IR, timing, PASS
     - +0.436
     - 0.00
     - +0.081
     - 0
     - not run
     - 35,380
     - 566,995
     - ``15_release_1_2.rst``
   * - 20
     - 0ecc0ba
     - 3.58 mm
     - make signoff --record, SIGNOFF PASS
     - +0.436
     - 0.00
     - +0.081
     - 0
     - 0
     - 35,380
     - 566,995
     - ``15_release_1_2.rst``
   * - 21
     - 700009f
     - 3.58 mm
     - release 1.2, SIGNOFF PASS
     - +0.436
     - 0.00
     - +0.081
     - 0
     - 0
     - 35,380
     - 566,995
     - ``15_release_1_2.rst``
   * - 22
     - 9f4a859
     - 3.58 mm
     - make signoff --record, ECO, SIGNOFF PASS
     - +0.513
     - 0.00
     - +0.081
     - 0
     - 0
     - 35,380
     - 566,995
     - ``16_release_1_3.rst``
   * - 23
     - ca085ea
     - 3.58 mm
     - release 1.3, SIGNOFF PASS
     - +0.513
     - 0.00
     - +0.081
     - 0
     - 0
     - 35,380
     - 566,995
     - ``16_release_1_3.rst``
   * - 24
     - 3a90ec9
     - 3.58 mm
     - make signoff --record, ECO, SIGNOFF PASS
     - +0.513
     - 0.00
     - +0.081
     - 0
     - 0
     - 35,380
     - 566,995
     - ``17_release_1_4.rst``
   * - 25
     - 3a90ec9
     - 3.58 mm
     - release 1.4, SIGNOFF PASS
     - +0.513
     - 0.00
     - +0.081
     - 0
     - 0
     - 35,380
     - 566,995
     - ``17_release_1_4.rst``
   * - 26
     - 1981714
     - 3.58 mm
     - routing, partial sign-off
     - +0.576
     - 0.00
     - +0.077
     - 0
     - 0
     - 34,596
     - 558,639
     - ``18_release_1_5.rst``
   * - 27
     - 8547a91
     - 3.58 mm
     - routing, partial sign-off
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``18_release_1_5.rst``
   * - 28
     - ce38edd
     - 3.58 mm
     - make signoff --record, stopped in DRC
     - +0.531
     - 0.00
     - +0.075
     - 0
     - n/a
     - 34,574
     - 556,473
     - ``18_release_1_5.rst``
   * - 29
     - ce38edd
     - 3.58 mm
     - release 1.5, SIGNOFF FAIL (record)
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``18_release_1_5.rst``
   * - 30
     - ce38edd
     - 3.58 mm
     - signoff --record, SIGNOFF PASS
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``18_release_1_5.rst``
   * - 31
     - c46d5e0
     - 3.58 mm
     - release 1.5, SIGNOFF PASS
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``18_release_1_5.rst``
   * - 32
     - e384131
     - 3.58 mm
     - record 1.5, SIGNOFF PASS
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``18_release_1_5.rst``
   * - 33
     - e384131
     - 3.58 mm
     - release 1.5, SIGNOFF PASS
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``18_release_1_5.rst``
   * - 37
     - 0ce8916
     - 3.58 mm
     - record 1.6, SIGNOFF PASS
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``19_release_1_6.rst``
   * - 38
     - 0ce8916
     - 3.58 mm
     - release 1.6, SIGNOFF PASS
     - +0.531
     - 0.00
     - +0.075
     - 0
     - 0
     - 34,574
     - 556,473
     - ``19_release_1_6.rst``
   * - 39
     - c142521
     - 3.58 mm
     - crossings FAIL, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 34,337
     - 561,666
     - ``20_release_1_7.rst``
   * - 40
     - 8850cb5
     - 3.58 mm
     - SIGNOFF PASS, own clock check FAIL
     - +0.531
     - 0.00
     - +0.066
     - 0
     - 0
     - 33,873
     - 555,127
     - ``20_release_1_7.rst``
   * - 41
     - 8850cb5, lead 0.25 ns
     - 3.58 mm
     - routing, timing and clock checks
     - +0.559
     - 0.00
     - +0.074
     - 0
     - 0
     - 33,535
     - n/a
     - ``20_release_1_7.rst``
   * - 42
     - f415926
     - 3.58 mm
     - routing, timing and clock checks, record
     - +0.659
     - 0.00
     - +0.080
     - 0
     - 0
     - 34,083
     - 556,642
     - ``20_release_1_7.rst``
   * - 43
     - 255b329
     - 3.58 mm
     - SIGNOFF PASS, fault campaign FAIL
     - +0.659
     - 0.00
     - +0.080
     - 0
     - 0
     - 34,083
     - 556,642
     - ``20_release_1_7.rst``
   * - 45
     - b7eb734
     - 3.58 mm
     - release 1.7, SIGNOFF PASS
     - +0.659
     - 0.00
     - +0.080
     - 0
     - 0
     - 34,083
     - 556,642
     - ``20_release_1_7.rst``
   * - 46
     - c6c3ecd
     - 3.58 mm
     - GDS, power, IR, timing checks
     - +0.451
     - 0.00
     - +0.050
     - 0
     - n/a
     - n/a
     - n/a
     - ``21_release_1_8.rst``
   * - 47
     - 3702fae
     - 3.58 mm
     - GDS, IR, timing and clock checks, record
     - +0.407
     - 0.00
     - +0.058
     - 0
     - 0
     - 35,184
     - 565,717
     - ``21_release_1_8.rst``
   * - 49
     - f9835ca
     - 3.58 mm
     - repair stage, antenna, IR, timing and clock checks, record
     - +0.407
     - 0.00
     - +0.058
     - 0
     - 0
     - n/a
     - 565,734
     - ``21_release_1_8.rst``
   * - 50
     - 5a01c14
     - 3.58 mm
     - release 1.8, SIGNOFF PASS
     - +0.407
     - 0.00
     - +0.058
     - 0
     - 0
     - 35,187
     - 565,734
     - ``21_release_1_8.rst``
   * - 52
     - b0f4582
     - 3.58 mm
     - GDS, IR, timing and clock checks
     - +0.377
     - 0.00
     - +0.083
     - 0
     - 0
     - 35,939
     - 571,667
     - ``21_release_1_8.rst``
   * - 53
     - f0d87bc
     - 3.58 mm
     - GDS, IR, timing and clock checks, record
     - +0.455
     - 0.00
     - +0.071
     - 0
     - 0
     - 35,679
     - 569,107
     - ``21_release_1_8.rst``
   * - 54
     - 9ddbc81
     - 3.58 mm
     - release 1.8, SIGNOFF PASS, chain-test campaign FAIL
     - +0.455
     - 0.00
     - +0.071
     - 0
     - 0
     - 35,679
     - 569,107
     - ``21_release_1_8.rst``
   * - 56
     - 9009785
     - 3.58 mm
     - release 1.8, SIGNOFF PASS, own checks of the release PASS
     - +0.455
     - 0.00
     - +0.071
     - 0
     - 0
     - 35,679
     - 569,107
     - ``21_release_1_8.rst``
   * - 61
     - 1ff50e2
     - 3.58 mm
     - release 1.9, SIGNOFF PASS
     - +0.455
     - 0.00
     - +0.071
     - 0
     - 0
     - 35,679
     - 569,107
     - ``22_release_1_9.rst``
   * - 63
     - 1feb4a1
     - 3.58 mm
     - rings 5 um apart, SIGNOFF FAIL (rtl, record), stopped
     - +0.396
     - 0.00
     - +0.066
     - 0
     - 0
     - 35,765
     - 576,814
     - ``23_release_1_10.rst``
   * - 64
     - 5304469
     - 3.58 mm
     - release 1.10, SIGNOFF PASS
     - +0.455
     - 0.00
     - +0.071
     - 0
     - 0
     - 35,679
     - 569,107
     - ``23_release_1_10.rst``

RTL freeze
==========

The RTL is frozen at commit d17109f. Every later change of a file in rtl/
names the report, review finding or failing test that calls for it. The
areas measured on run 4 and the outline that 53 % utilization over the L
gives are listed below.

===============================  ============
Figure                           Value
===============================  ============
Standard-cell area               0.551 mm2
Macro area (ten SRAMs)           2.639 mm2
L area at the 3.55 mm die        5.878 mm2
Die area                         12.60 mm2
Utilization over the L           54.3 %
L area for 53 %                  6.02 mm2
Die edge for 53 %                3.58 mm
Core box edge for 53 %           2.86 mm
===============================  ============

The L for 53 % is (0.551 + 2.639) / 0.53 = 6.02 mm2. The L is three
quarters of the core box less the 40 um band kept around the reserved
corner (0.13 mm2 at this size), and the core box edge is the die edge less
2 x 360 um of pad ring, which gives a 3.58 mm die. The next layout run
uses that outline.
