.. ============================================================================
.. 03_route_pass1.rst   First routed layout and first sign-off pass
.. ============================================================================

============================================
Run 3: first routed layout, sign-off pass 1
============================================

The placed design of run 2 (rebuilt from the RTL of commit 95fc342) went
through the clock tree, global and detailed routing and the final stage. The
sign-off command then ran its logic, timing and layout groups on the routed
DEF (no GDS yet, so the decks were left out).

========================  ===========================
Figure                    Value
========================  ===========================
Cells                     35,268 (185,327 fill cells)
Standard-cell area        0.553 mm2
Utilization over the L    54.3 %
Wire length               2.76 m
Router violations         1 (Metal2 spacing)
Core clock latency        2.64 ns slow, 1.13 ns fast
Core clock spread         0.20 ns slow, 0.10 ns fast
SRAM clock lead           0.29 ns slow, 0.11 ns fast
IR drop at 1.25x power    VDD 4.39 mV, VSS 3.38 mV
========================  ===========================

The sign-off command reported these misses:

- setup in func and bist at the slow corner: -0.006 ns on one endpoint,
  ``u_core/u_efm/held_word[0]`` to ``u_core/u_efm/data[2]``, through the
  decode table;
- hold in shift: -0.67 ns (slow), -0.48 ns (typical), -0.38 ns (fast) on one
  scan link, ``u_core/u_host/u_output.ho_data[15]`` to
  ``u_core/u_fb/u_sram_pin_stage.address_a[6]/SCD``, from a host output flop
  behind the test clock mux to a core flop; and output hold -0.065 ns at
  ``ho_data[1]`` in shift at the fast corner;
- port skew in shift: the host output flops sit 1.56 ns ahead of the mean of
  the core clock's port registers (1.2 ns allowed);
- input budgets: the SDC counted the port delays from the mean register
  arrival, where the limits take them at the clock pin ([2.22, 10.02] ns
  against [0.8, 8.6] ns on the front end);
- routing: 48 signal ports on the bond pads' TopMetal2, above the top signal
  layer, and one Metal2 spacing marker;
- antenna: 101 nets over the ratio of 200;
- one output of 302 fF against a 300 fF limit;
- crossings: the reset rule reads the BIST sequencer and about 1,785 flops
  behind clock gates as reached by ``rst_n``;
- macros: the bond pad had no Liberty or model view.

The port budgets now count from the clock pins, the signal ports sit on the
bond pads' TopMetal1, the bond pad has views of its own, and the tree's
buffers no longer share their nets' names. Run 4 repeats the pass with
these changes. The scan link across the test clock mux needs hold repair in
shift mode, which the flow's single SDC does not see. The static drop is
about a fifth of the 24 mV limit, so the grid needs no fix for it.

The maps below show the drop at 1.25 times the virus run's power, on a
fixed scale where red is 24 mV.

.. image:: ir/pass1_VDD_ir.png
.. image:: ir/pass1_VSS_ir.png
