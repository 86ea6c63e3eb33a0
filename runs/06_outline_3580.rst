.. ============================================================================
.. 06_outline_3580.rst   First layout on the 3.58 mm outline, full sign-off
.. ============================================================================

==================================================
Run 6: the 3.58 mm outline and the decoder change
==================================================

Run 6 is the first layout on the 3.58 mm die that the 53 % target gives. It
carries the decoder change of finding R22 (the EFMPlus table looked up as a
word arrives) and the back-end scripts of commit 75873dd, which are those of
run 5. Synthesis and layout ran from the working tree of that commit's
parent with the die changed, at 4 threads for placement and 8 for the back
end on CPUs 0 to 7; the GDS took the committed fill. The sign-off command
then ran every check on it, from a clean checkout of commit 75873dd whose
build folder held this layout. The lock check had no lock folder beside
that checkout and read N/A; it passes in the project's own folder.

The layout's figures are listed below.

===========================  ===========================================
Figure                       Value
===========================  ===========================================
Cells (no fill)              35,459
Standard-cell area           0.555 mm2
Die area                     12.82 mm2 (3.58 mm edge)
Utilization over the L       53.2 % (final stage)
Wire length                  2.79 m
Setup, func slow             +0.118 ns (SRAM 8 read data to its capture)
Hold, fast                   +0.037 ns
Output hold, shift fast      +0.080 ns
Port skew, shift             0.114 ns (limit 1.2)
Power, virus run             22.83 mW (14.03 internal, 8.78 switching)
IR drop at 1.25x power       VDD 4.11 mV, VSS 3.33 mV
Coverage                     98.9 % lines, 97.9 % branches
Mutants                      26 of 30, 18 of 20
===========================  ===========================================

The sign-off command passed design, size, structure, bench, placement,
antenna, coverage, grid, parasitics, corners, exceptions, constrained, sdc,
routing, macros, power, gatesim (24 items), ir, rtl, mutants, lvs (24
items) and goals (die area 12.82 mm2 against at most 12.84 mm2). The
decode path's setup miss is gone: sign-off's worst setup endpoint is now
an SRAM read capture, and the pending rows for setup, shift output hold and
shift port skew, and for the bond pads' equivalence, read "nothing fails
under the pending row". It failed on:

- electrical: slew at the slow corner on 9 pins (worst
  ``u_core/u_fb/u_sram_read_pipe.rd_data[44]`` 2.88 ns against 2.507 ns),
  driven by an ``inv_1`` over about 850 um, and SRAM 3's ``A_ADDR[9]`` at
  the typical and fast corners (0.487 and 0.418 ns against 0.476 and 0.38);
- crossings, reset rule: as in run 4, 1,785 registers read as first stages
  of ``rst_n`` (finding R23);
- drc: TopMetal1 space (TM1.b, 8 markers at x = 1813.7 um) and TopMetal2
  space (TM2.bR, 1 marker at (1085.5, 1778.2) um), where a mesh strap falls
  inside the supply ring's band along the reserved corner at this die;
  M1.e, 1 marker at (3012.5, 2679.8) um; M1Fil.h, the windows at
  (800, 800) and (2800, 800) um;
- record: no runs/signoff.csv yet.

The slew misses come from the placement's wire estimate, whose Metal5
capacitance was half the extracted, and from the SRAM Liberty's output
limit, which the flow read in the wrong unit; run 7 fixes both. The
TopMetal misses are new at this die and belong to the grid script.
