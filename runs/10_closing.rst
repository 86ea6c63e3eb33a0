.. ============================================================================
.. 10_closing.rst   Closing run: make signoff from a clean checkout
.. ============================================================================

==========================================
Run 10: closing run, SIGNOFF PASS
==========================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 132041a, beside the lock folder, with an empty build folder. It
synthesized the RTL, laid the chip out (4 threads for placement, 8 for the
back end, CPUs 0 to 11), wrote the GDS, ran the sign-off command with every
check and then the project's own checks. The whole target took 31 minutes:
the layout stages 2 minutes, the GDS 7 and the sign-off command 22. The
sign-off command wrote ``runs/signoff.csv`` from this run. Its verdict and
the project's checks are quoted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       33 of 33 items passed
   PASS  electrical   28 of 28 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS efmd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  scan_shift: 16 chains, 4046 flip-flops, 560 shift cycles at 40 ns, 4930 bits out as shifted in
   PASS  clock_tree: skew over registers and SRAM clock pins within 0.6 ns and insertion within 3.5 ns in 9 mode and corner pairs
   PASS  utilization: 53.3 % over the L, within 50 to 55 % (target 53 %)
   PASS  ir_map: worst drop within 24 mV on VDD and VSS at 1.25 times power
   PASS  pinout: 68 pads and their bond pads in build/be/results/final.def at the settings' positions
   own checks PASS

The layout's figures are listed below.

===============================  ================================================
Figure                           Run 10
===============================  ================================================
Cells (no fill), synthesis       34,842 placed and routed, 24,541 synthesized
Standard-cell area               0.560 mm2
Utilization over the L           53.3 % (project script)
Die area                         12.82 mm2 (at most 12.84 mm2)
Wire length, router violations   2.87 m, 0
Setup, func and bist, slow       +0.400 ns (SRAM 2 read data to its capture)
Setup, shift                     +18.0 ns
Hold, every mode and corner      +0.085 ns (fast, front-end FIFO)
Output hold, shift fast          +0.226 ns at ``ho_data[1]``
Port skew, shift, ``clk_core``   0.210 ns (limit 1.2 ns)
Core clock skew, slow            0.498 ns over registers and SRAM clock pins;
                                 register spread 0.242 ns, SRAM lead 0.309 ns
Insertion from ``clk``, slow     2.79 ns
Power, virus run                 22.89 mW (13.88 internal, 9.00 switching)
IR drop at 1.25x power           VDD 2.44 mV, VSS 2.13 mV
Coverage                         98.9 % lines, 97.9 % branches
Mutants                          26 of 30, 18 of 20
Gate-level runs                  24 of 24 (synthesized and final netlist)
===============================  ================================================

The skew and insertion figures are the project's script over the 3,786
core registers and the 20 SRAM clock pins (``doc/specification.rst``
section 13 gives the set). The sign-off command's own figures (skew
0.374 ns, latency 3.65 ns) take in the host output registers behind the
test clock mux on clk_div, whose arrival the port budgets account for.

A second layout of the same commit was built in another clean clone with
the same thread counts (``make final``). Its final DEF is byte for byte
that of run 10, and the sign-off command's slack, clocks and electrical
checks on it gave the same figures (setup +0.400 ns, hold +0.085 ns).
``make views`` in the clone of run 10 then wrote the hand-off views (GDS,
LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, SDC
for each mode) in 18 seconds without rebuilding the layout.

The classes of misses that runs 4 and 5 left are closed as listed below.

==============================  ====================================================================
Class                           Closed by
==============================  ====================================================================
Outline                         3.58 mm die, 53.3 % over the L (runs 6 to 10)
Decode path setup               Finding R22 and the correlated parasitics; +0.400 ns (run 10)
Shift mode                      Output hold +0.226 ns, port skew 0.210 ns, no capacitance miss
Routed-layout ECO               ``flow/eco.tcl`` (``make eco``); the router's error in tools/README
Reset crossing                  Finding R23, the reset bypass on the kit's mux (run 8 on)
Bond pads in equivalence        The check passes on the floorplan's bond pads (run 6 on); see below
DRC                             Metal1 band around the SRAMs, fill without double keepout, mesh
                                cut back in the ring band; 0 markers (run 10)
Skew definition                 Specification section 13; script reports both sets
CI install                      ``.ci/run`` installs what ``make ci`` uses and fails on a miss
==============================  ====================================================================

The bond pads were also tried as instances in the RTL, placed by the
floorplan in place of the ones it creates. Equivalence and the placed
layout passed, but every input port then met a macro pin besides its pad
cell, and the sign-off command's constraint check asked for a driving cell
on the 22 front-end and host command data inputs, whose board slew the SDC
gives by set_input_transition. The bond pads therefore stay physical cells
of the floorplan, which the equivalence check of the sign-off version in use
accepts.

Not run in this record: the kit's extra DRC rules (``[decks] extra_rules =
false``, which take over an hour), and the stricter antenna deck of the
sign-off notes. The IR hot spots of this layout are in
``runs/09_ir_hotspots.rst`` and ``doc/ir_report.rst``.
