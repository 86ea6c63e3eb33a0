.. ============================================================================
.. 12_antenna_decks.rst   Kit and strict antenna decks on the GDS
.. ============================================================================

==============================================
Run 12: the kit's antenna decks on the GDS
==============================================

Until run 11 the antenna rules were judged by the router's check alone, on
the database, which reads a macro's gate and diffusion areas from its LEF
pins. Run 12 judges the GDS itself with the kit's antenna deck
(``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``) and with a strict
copy of it, on the release 1.0 GDS and on a new layout of this branch.

1 Decks
=======

``scripts/antenna_decks.py`` runs both decks with ``klayout -b -r`` in deep
mode, side by side, each on half of the CPUs given. It derives the strict
copy from the kit's deck at run time and never keeps a copy of the kit's
file. The kit's deck rates a gate as protected when a diode of more than
0.16 um2 joins its net anywhere, at any layer, and then holds it to 20,000
instead of 200 for metal. A driver that only a higher metal joins thus
protects the lower layers too, although they are etched before it is
joined. The strict copy makes the three changes below.

======  =============================================================
Change  What it does
======  =============================================================
1       No gate is rated as protected, so Ant.b (200) and Ant.d (20)
        judge every gate, and Ant.e and Ant.f judge none.
2       The net evaluation of each layer also sees the diffusion.
3       A layer's ratio is zero where diffusion joins the net at that
        layer, so it counts only up to the layer at which a diode joins.
======  =============================================================

``scripts/antenna_summary.py`` counts the markers of both reports by rule,
names the placed cell at each marker from the DEF, and fails on any marker
that ``scripts/antenna_kept.tsv`` does not list with a reason. A marker may
be kept only in the strict reading and only up to a ratio of 220 against the
limit of 200. The list is empty. ``make antenna-decks`` runs both decks on
``build/be/results/final.gds`` and then the summary (``ANTENNA_GDS`` and
``ANTENNA_CPUS`` choose the GDS and CPUs). It takes over 20 minutes and is
kept out of ``make own-checks``.

``make antenna-cases`` writes a small GDS (``tests/cases/checks/antenna_layout.py``)
with one gate under 250 um2 of bare Metal1 and one under 250 um2 of Metal2
whose diffusion joins only over Metal3. Both decks flag the first, from
Ant.b_Metal1 up, the strict deck alone flags the second, from Ant.b_Metal2
up, and the summary fails, as it must.

2 Macro pins
============

The SRAM's LEF gives every input pin a gate area (0.20085 um2 on Metal2, and
51 um2 on Metal3 for A_BIST_EN) and every A_DOUT pin a diffusion area of
0.988 um2 on Metal2. A probe of the SRAM's GDS with KLayout's net extraction
found the same areas, joined at Metal2: the gate of A_ADDR[0] is 0.201 um2
under 9.0 um2 of Metal2 and the diffusion of A_DOUT[0] 0.988 um2. The
router's check therefore judges the nets into the SRAMs as the strict deck
does. Global routing now stops (``flow/macro_antennas.tcl``) if a macro's
signal input lacks a gate area or its output a diffusion area.
``make macro-antennas-case`` shows it passing the SRAM's LEF and stopping on
a run-time copy without its antenna lines (350 pins).

The pads' core-side pins carry no antenna areas, so the router's check and
the sign-off command's antenna check leave the nets into the output pads
unjudged (sign-off notes this for sg13g2_IOPadOut16mA and bondpad_70x70).
A probe of the pad GDS found 3.66 um2 of gate behind c2p of
sg13g2_IOPadOut16mA, with 4.5 um2 of the pad's own diffusion joined at
Metal2, and 2.55 um2 of diffusion behind p2c of sg13g2_IOPadIn. The nets
into the output pads are thus protected from Metal2 up, and the decks judge
them on the GDS.

3 Results
=========

The markers of both decks on the two GDS files are listed below. Each
marker is one gate polygon at one cumulative step, so a gate over the limit
gives up to seven Ant.b markers.

============================  ======  ============  ============  ===========
GDS                           Deck    Ant.a to i    All markers   Run time
============================  ======  ============  ============  ===========
release 1.0 (final.gds)       kit     none          0             20.1 min
release 1.0 (final.gds)       strict  none          0             20.1 min
this branch, commit d9a8f16   kit     none          0             26.0 min
this branch, commit d9a8f16   strict  none          0             26.0 min
============================  ======  ============  ============  ===========


Each deck ran on two CPUs (8 and 9, 10 and 11) with two threads; the
branch's decks shared their CPUs with the sign-off run below. The summary
of the branch's GDS reads:

.. code-block:: text

   kit deck: build/antenna/kit.lyrdb
     rule               markers
     all                0

   strict deck: build/antenna/strict.lyrdb
     rule               markers
     all                0

   PASS  antenna decks: 0 markers unexplained

The release GDS was read with 102.7 million polygons. A probe run of the
strict copy with the limits lowered to 50 (metal) and 5 (via), on the
release GDS, gave 16,420 markers on 3,702 gate polygons and shows how close
the layout comes to the limits. Its highest ratios are listed below. No gate
reached 200, and no via ratio reached 5.

========================================================  ================  =====
Cell at the marker                                        Master            Ratio
========================================================  ================  =====
u_core/u_host/_0840_                                      sg13g2_a22oi_1    199.9
u_core/u_fb/u_sram_read_pipe.gen_capture[3].captured[14]  sg13g2_sdfrbpq_1  199.9
u_core/u_efm/remap14167                                   sg13g2_nor4_1     199.8
u_core/u_fb/gen_sram[1].u_sram.u_macro (an input gate)    SRAM              195.9
u_core/u_fb/gen_sram[8].u_sram.u_macro (an input gate)    SRAM              193.5
========================================================  ================  =====

Of the 3,702 gate polygons, 464 reached 150 and 716 lie inside an SRAM,
that is on nets into its inputs. Four more lie on nets inside the SRAM
cell itself (118.2, at x = 380.51 um and y from 56 to 199 um in the SRAM's
own frame) and are the same in all ten SRAMs.

4 Layout
========

Since neither deck found a marker on the release GDS, no diode was added at
the SRAMs and the antenna repair of ``flow/route.tcl`` and ``flow/eco.tcl``
is unchanged. Its diode, margin and ECO rounds moved to an antenna section
of ``flow/settings.tcl``. The layout of this branch was rebuilt with
``make synth place cts groute route eco final gds`` on CPUs 8 to 11 with 4
back-end threads. The router's check found 268 violations after global
route and none at the end of each stage, and the final layout holds 43
antenna diodes (16 in release 1.0).

The sign-off command then ran ``signoff run signoff/efmd_chip.toml -j 4
--only antenna,routing,drc,lvs,slack --out build/so_ant`` on CPUs 8 to 11,
and every check passed (setup +0.198 ns, hold +0.048 ns). The netlist comes
from this branch's synthesis, so its cells (33,669) and slack differ from
release 1.0's. drc and lvs took 41 and 40 minutes beside the decks.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 106 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA
   PASS  slack        60 of 60 items passed, 430 s
   PASS  routing      6 of 6 items passed, 612 s
   PASS  lvs          24 of 24 items passed, 2424 s
   PASS  drc          3 of 3 items passed, 2480 s

5 Open items
============

- The router's check and the strict deck agree closely, and many gates sit
  just under the limit (199.9 in the probe), because the router's repair
  acts only on nets at or over the limit. A layout that differs slightly
  from the router's reading can therefore show strict markers; the decks
  must be run on every release GDS (``make antenna-decks``).
- The decks read the GDS flat per net, in deep mode. Ant.g, Ant.h and
  Ant.i found nothing; the kit's extra DRC rules were not run.
- The pads' LEF pins stay without antenna areas, so the nets into the
  output pads are judged by the decks alone.
