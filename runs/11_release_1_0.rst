.. ============================================================================
.. 11_release_1_0.rst   Release 1.0 sign-off run
.. ============================================================================

=====================================
Run 11: release 1.0, SIGNOFF PASS
=====================================

Run 11 is the release run of ``efmd_chip`` 1.0: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 4e6c3a6, beside the
lock folder, with an empty build folder, on CPUs 0 to 11 with 4 threads for
placement and 8 for the back end. The release bars of the sign-off command
admit no open item, and the record check holds the figures within 2 % of
``runs/signoff.csv`` (run 10). The commits between 132041a (run 10) and
4e6c3a6 change documents, records and ``runs/signoff.csv`` only, and the
final DEF of run 11 is byte for byte that of run 10. The target took 30
minutes.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS efmd_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks PASS

The verdict in the report reads release true. Every figure of run 10
(``runs/10_closing.rst``) holds for run 11: setup +0.400 ns, hold
+0.085 ns, 34,842 cells with 0.560 mm2, 22.89 mW in the virus run, and
2.44 mV on VDD and 2.13 mV on VSS at 1.25 times that power.

What stays open at the release is listed in the README: the project's own
EFMPlus tables and address check code (findings R12 and R20), the kit's
extra DRC rules and the stricter antenna deck, which were not run, the IR
hot spots of the last map, which are listed and not cleared, and scan
patterns, which were not generated.
