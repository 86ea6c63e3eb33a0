.. ============================================================================
.. 05_route_shift_delays.rst   Back-end scripts of e89c0cf, partial sign-off
.. ============================================================================

======================================================
Run 5: shift-mode delays in the tree, partial sign-off
======================================================

Run 5 is the layout that the clock tree and routing scripts of commit
e89c0cf give, on the placement of commit 48d9772 with 8 threads on CPUs 0
to 7. Those scripts differ from the ones of run 4 in three ways. The test
clock mux input that carries the core clock in shift gets three coarse delay
cells, so that the host output registers are no longer 1.5 ns ahead of the
core's in shift; every chain head's scan data pin and every scan output
mux input get a delay cell (62 in all); and timing repair keeps a setup
margin of 0.4 ns for the gap between the flow's extraction and sign-off's
maximum RC. The sign-off command ran only its slack, clocks, electrical,
routing, antenna and placement checks on this layout; no GDS decks, power
or gate-level runs were made on it.

=============================  ===========  ===========
Figure                         Run 4        Run 5
=============================  ===========  ===========
Cells (no fill)                35,129       34,302
Standard-cell area             0.551 mm2    0.546 mm2
Utilization over the L         54.3 %       54.2 %
Router violations, antenna     0, 0         0, 0
Setup, func slow               -0.126 ns    -0.383 ns
Output hold, shift fast        -0.022 ns    -0.036 ns
Port skew, shift               1.49 ns      passes
Capacitance                    passes       319 fF of 300 on one net
=============================  ===========  ===========

The shift-mode port skew is solved. The decode table path
(``u_efm.held_word`` to ``u_efm.data``) moves between -0.08 and -0.48 ns
from run to run: the flow's own extraction read +0.08 ns on it in run 5,
sign-off's maximum RC -0.38 ns. The tool's routed-timing repair stopped
with an internal error on this database (``tools/README.rst``), so a scripted ECO round
on the extracted wires (repair, legalization, incremental global route,
detailed route) is the next step for it and for the capacitance miss.

The kit's density check on the GDS of this flow met every global rule but
missed the 25 % local minimum in two 800 um windows on Metal1 (24.2 % and
20.9 %) and one on Metal5 (24.9 %).
