.. ============================================================================
.. 04_route_signoff.rst   Routed layout with GDS and the sign-off run
.. ============================================================================

==============================================
Run 4: routed layout, GDS and sign-off pass 2
==============================================

The layout of run 3 was rebuilt with the changes that pass 1 called for:
port budgets at the clock pins, signal ports on the bond pads' TopMetal1,
tree nets named apart from their buffers, and the registers behind the test
clock mux stitched last in their chains. The layout stages ran at commit
28fe955 with 7 threads on CPUs 8 to 14. The clock tree and routing scripts
were the working copies of that time; the versions committed in e89c0cf
came a little later, so a rebuild from that commit can differ in detail. The GDS
took the kit's seal ring and a metal fill by the kit's density rules (22
minutes in KLayout). The sign-off command ran on it at commit 075b059 in two
parts, the function, logic, timing, layout and project groups in one run
and the decks in a second run of their own.

The layout's figures are listed below.

===========================  ===========================================
Figure                       Value
===========================  ===========================================
Cells (no fill)              35,129
Standard-cell area           0.551 mm2
Macro area                   2.639 mm2
Die area                     12.60 mm2 (3.55 mm edge)
Core box, L                  7.99 mm2, 5.88 mm2
Utilization over the L       54.3 % (project script)
Wire length                  2.71 m
Router violations            0
Antenna violations           0
Core clock skew              0.194 ns slow, 0.152 typical, 0.130 fast
Insertion from ``clk``       2.95 ns slow, 1.88 typical, 1.28 fast
SRAM clock lead              0.355 ns slow, 0.154 ns fast
Power, virus run             22.9 mW (14.1 internal, 8.9 switching)
IR drop at 1.25x power       VDD 4.35 mV (0.36 %), VSS 3.26 mV (0.27 %)
===========================  ===========================================

Skew and insertion come from the project's own script, over the 3,776
core registers ahead of the test clock mux, in every mode; the sign-off
command's figures (1.59 ns and 3.84 ns) take in the host output registers
on the clk_div tree as well.

The sign-off command passed lock, design, size, structure, antenna,
placement, bench (12 runs), coverage (98.9 % of lines, 97.9 % of branches),
grid, parasitics, electrical, corners, exceptions, constrained, sdc,
routing, power, gatesim (24 items: every run on the synthesized and the
final netlist, from three random starts and all ones), ir and mutants (26
of 30 and 18 of 20; the pending row for them was then removed). BIST
passes on the final netlist as the bench's bist run. It failed on:

- setup, func and bist, slow corner: -0.126 ns on two endpoints through the
  EFMPlus decode table (``u_efm.held_word[11]`` to ``u_efm.data[1]``). A
  ``sg13g2_nor4_1`` drives 43 fF there with 1.16 ns of delay, so a sizing
  ECO is the fix rather than the RTL;
- output hold in shift at the fast corner: -0.022 ns at ``ho_data[1]``;
- port skew in shift: 1.49 ns against 1.2 ns, from the host output
  registers on the shorter clk_div tree;
- crossings: the reset rule still reads registers behind clock gates as
  reached by ``rst_n``;
- equiv: the bond pads exist in the final netlist only;
- macros: the bond pad's views had its pin as an inout where the LEF reads
  as an input (mended in commit 6331363, after the run).

The decks ran on the GDS in a run of their own. LVS passed all 24 items
(the SRAMs, pads, corner, fillers and bond pads as the kit's black boxes).
DRC, without the kit's extra rules, found one Metal1 spacing marker (M1.e
at 2302.39, 1321.95), two 800 um windows under the 25 % local Metal1
density (M1Fil.h), and metal fill shapes off the 5 nm drawing grid on
Metal1, Metal3, Metal4 and Metal5 (about 485,000 markers), which came from
fill rasters started at each piece's own corner. The GDS script now snaps
the metal fill to the grid and keeps 5 nm more from the wires. The GDS of
the same DEF was streamed again with it and the decks run once more: LVS
passed all 24 items again, and DRC was left with the M1.e marker and the
two M1Fil.h windows, with no fill off the grid.

Hold in shift, which missed by 0.67 ns in pass 1, now passes after the
stitching change and the tester's 4 ns of input hold. The project's own
checks passed on the final netlist and layout: scan shift of all 16
chains (4,036 registers), the reset X check on RTL and netlist, clock skew
and insertion, utilization, the IR maps and the clock slew note.

.. image:: route_run4.png
.. image:: ir/run4_VDD_ir.png
.. image:: ir/run4_VSS_ir.png
