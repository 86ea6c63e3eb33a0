.. ============================================================================
.. 01_place_3400.rst   First placement on the 3.4 mm trial die
.. ============================================================================

=========================================
Run 1: placement on the 3.4 mm trial die
=========================================

The first full netlist (24,096 cells at 16 FIR taps, 4,035 registers, 10
SRAMs and 68 pads) was floorplanned on the 3.4 mm trial die, its flops were
swapped for scan flops, the grid was built and the design was placed with
timing-driven global placement, scan stitching by location, design repair and
legalization.

The first report read a WNS of -12.0 ns. The worst paths ran from the
front-end pads to the scan data pins of the chains' first flops::

    Startpoint: fe_wob[0] (input port clocked by clk_fe)
    Endpoint: u_core/u_fb/u_row_assembler.accepted_row[1]$_DFFE_PP_ (clk_core)
      ...  u_core/u_fb/u_row_assembler.accepted_row[1]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                    -2.826   slack (VIOLATED)

The scan inputs share ``fe_bits`` and ``fe_wob``. With ``scan_en`` held low
the scan data pin never reaches the flop's output, but the timer still checks
it, against the core clock's crossing bound and, for the command-domain
chain, against ``clk_hc`` with no bound at all (-12 ns). These paths work
only in shift, so ``constraints/scan.sdc`` now gives them the 40 ns bound of
the test clock outside shift mode. A plain false path was tried first and
failed the sign-off command's crossing rule, which wants every crossing
bounded.

With that, the slack in func mode (constraints/func.sdc) was +0.47 ns. The
worst path is the wobble loop filter (``ki_hold`` to ``u_pll.integral``,
8.26 ns of arrival), followed by the SRAM 8 read capture (+0.47 ns with the
flow's SDC) and the BIST address registers of the east arm (+0.83 ns).

========================  ==========
Figure                    Value
========================  ==========
Cells after placement     31,208
Standard-cell area        0.511 mm2
Utilization over the L    59.8 %
Utilization over the box  43.9 %
WNS / TNS, func           +0.47 / 0 ns
Hold before the tree      -0.61 ns
========================  ==========

The utilization over the L missed the 53 % target, and the layout check
failed on it. The outline that 53 % gives follows from the areas: about
3.15 mm2 of SRAM and cells over 0.53 is an L of about 5.9 mm2, a core box
edge of about 2.83 mm and a die edge of about 3.55 mm with the 360 um pad
ring margin. Run 2 uses that die.

The picture below shows the placement (power nets hidden).

.. image:: place_3400.png
