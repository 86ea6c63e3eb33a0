.. ============================================================================
.. README.rst   Table of layout runs
.. ============================================================================

====================
efmd_chip Layout Runs
====================

Each run below reached the stage named and was judged there. Slack is at the
slow corner (slow_1p08V_125C) in func mode with 5 % derates and the SDC's
uncertainties, with ideal clocks and parasitics estimated from placement.
Hold is before the clock tree, so its misses at the SRAM inputs are expected
and belong to the tree stage. Area is the standard-cell area after placement.
Overflow and router DRC count stay empty until a run reaches global and
detailed routing. Each run that decided something has its own record.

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
