.. ============================================================================
.. design_review.rst   Review findings of the decoder plan
.. ============================================================================

=====================================
efmd_chip Design Review
=====================================

1 Method
========

The plan was reviewed against the requirements by reviewers who had no part in it.
They worked concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case were
recorded. A second reading of the plan and of the specification later added the
findings from R12 on.

2 Findings
==========

The table below lists each finding with its failing case, severity, the fix now in
the specification (or the reason for none) and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Host data launched half a clk_div period before the sampling edge of an
       inverted ``ho_clk`` leave 9.433 - 8.5 - 0.566 = 0.37 ns for about 0.35 ns of
       clock-to-output and 0.26 ns of pad derate, so setup fails by 0.2 to 0.45 ns
       at the slow corner.
     - high
     - Data launch with the rising edge of an uninverted ``ho_clk`` and are sampled
       one period later (9.8 ns of room). ``ho_clk`` leaves ahead of the clk_div tree,
       so data trail it and the 0 ns minimum holds at the fast corner.
     - Sign-off setup and output hold on ``ho_*`` in func and bist at both corners;
       the testbench samples on the rising ``ho_clk`` edge.
   * - R2
     - No unit knew the sector position within the ECC block. After a seek whose
       first sector is s = 5, its rows land in rows 0 to 11 and blocks straddle two
       ECC blocks.
     - high
     - The position comes from the low four bits of the Data ID sector number,
       checked by the IED, and is counted on through a bad IED. A block opens only at
       s = 0.
     - Testbench run ``mid_block``.
   * - R3
     - ``channel_mbps`` counted bits taken in, which cannot exceed the 418.56 Mb/s
       offered at 52.32 MHz, so the minimum failed about half the time on FIFO
       occupancy at the window edges.
     - high
     - The virus run drives ``fe_clk`` at 19.1 ns (418.85 Mb/s), counts whole sync
       frames between two sync codes at least 1 ms apart, fails on FIFO overflow and
       prints the idle share (at least 1 % at 9.433 ns, section 16.1).
     - Goal ``bench_channel_mbps``; testbench run ``virus``.
   * - R4
     - Only an erasure count was kept, so a row with 7 invalid codewords reaches the
       controller as 7 unknown errors (2 x 7 > 10) instead of 7 correctable erasures.
     - medium
     - Each row stores the positions of its first 8 erasures. A row takes 24 words,
       42 rows use 1,008 words of an SRAM.
     - Testbench run ``plus_r`` (rows with 7 and 9 erasures).
   * - R5
     - BIST accepted during a decode soft reset while the host link still drains a
       block: the march overwrites rows in mid-stream, the host sends test patterns,
       and host reads fall in the cycle next to an ``A_BIST_EN`` change.
     - high
     - BIST starts only with the decode path and the host link both in soft reset and
       the pipelines empty. ``A_MEN`` and ``A_BIST_MEN`` are low one cycle on each
       side of an ``A_BIST_EN`` change. Both blocks are empty after BIST.
     - Testbench run ``bist`` (refused request during a drain); assertion in
       ``sram_1024x64`` on the guard cycles.
   * - R6
     - Full scan through a reset synchronizer's last stage: each 0 shifted through
       it clears the core asynchronously, so every chain flush fails.
     - high
     - In test mode each domain's reset comes straight from ``rst_n`` and the soft
       resets are forced off. The reset crossing entry is limited to func mode.
     - Scan shift simulation of every chain on the final netlist; sign-off crossings
       in every mode.
   * - R7
     - The command domain was not reset by ``rst_n``, so from a random start the core
       executed a stale packet on release. A packet could be accepted while the core
       was in reset. The FIFO kept 8 stale words through a decode soft reset.
     - high
     - ``rst_n`` resets every domain. The receiver drops packets while the core is in
       reset and starts a packet only after an idle cycle out of reset. The FIFO
       write side is flushed during a decode reset.
     - Testbench runs ``resets`` and ``reset_all``.
   * - R8
     - Metal5 straps run parallel to the Metal4 supply bars of rotated SRAMs, so 7 of
       10 macros had no supply.
     - medium
     - Rotated macros get TopMetal1 straps with stacked vias to Metal4. Metal5 straps
       serve the unrotated ones.
     - Grid and macros checks from the first routed pass; the layout check script.
   * - R9
     - A comb of seven rotated SRAMs needs about 2.9 mm, wider than the 2.85 mm core
       that 53 % utilization gives, and closed the passage into the east arm.
     - medium
     - Six SRAMs in the comb (about 2.45 mm) and four in the east arm. Utilization is
       measured over the L by the project's script.
     - Floorplan at the freeze outline with zero global-route overflow; the layout
       check script.
   * - R10
     - About 1 ns of hold on the SRAM inputs at the slow corner, on 1,480 pins, needs
       2,500 to 3,000 delay cells.
     - medium
     - Superseded by R14: the macros' clock pins are on a branch about 0.3 ns ahead
       of the register tree, so the second write stage and the BIST drivers launch
       after the macro's edge.
     - Hold repair cell count and placed cell count in the run records.
   * - R11
     - ``cells = 62000`` lets synthesis reach 93,000 cells, three times the plan.
     - medium
     - Not changed. The limit is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The planned 31,000 placed cells stand
       as the project's own target, counted at each synthesis.
     - Placed cell count in the README's target table.
   * - R12
     - The EFMPlus tables and sync patterns are the project's own code, built by
       the standard's construction rules. A codeword that stands for byte 0x35 in
       the standard's table may stand for another byte here, or be unused, so on a
       written disc the Data IDs fail their IED and no block opens. Every test uses
       the same code, so every simulation passes.
     - high
     - Open. The standard's assignment is an outside data set that the project
       does not hold. The table generator reads a table file, so a product build
       substitutes the standard's tables and sync patterns without an RTL change.
       The README lists the item.
     - None yet. A test needs a few codewords typed in from the standard.
   * - R13
     - Block N is open with sectors 0 to 5 stored when a jump lands in block M at
       s = 9. With only the low four bits compared, M's sectors 9 to 15 complete
       block N, and rows 6 to 8 still hold an older block's data with good status.
     - high
     - Each good Data ID is compared with the expected full sector number, and a
       mismatch discards the open block. Row-written flags are cleared when a block
       opens, and a row never written is sent as not written.
     - Testbench run ``mid_block``.
   * - R14
     - Clocking the second write stage 0.6 ns ahead of the macro raises the data
       delay needed for the 1 ns hold on ``A_DIN`` from 1.05 to 1.65 ns on about
       1,480 pins, which no hold budget allows.
     - high
     - The macros' clock pins are on a branch about 0.3 ns ahead of the register
       tree, so the write stage and the BIST drivers launch after the macro's edge.
       Offset and tree variation stay within the 0.6 ns skew target. Delay cells
       supply the rest of the hold.
     - Clock tree stage of run 4: the SRAM pins lead the core registers by
       0.355 ns at the slow corner and hold is met in func and bist at every
       corner (``runs/04_route_signoff.rst``).
   * - R15
     - A release of the soft resets while BIST runs lets the writer open a block on
       macros that are still on their BIST ports. Rows are lost, BIST then marks the
       blocks empty while the writer continues, and march patterns reach the host.
     - high
     - BIST holds both soft resets in hardware until it has ended and the ports
       have switched back. A release command during BIST takes effect after that.
       BIST takes 10,248 cycles (96.7 us).
     - Testbench run ``bist``.
   * - R16
     - ``hc_rst_n`` falls while the core samples a held packet. The packet flops
       clear at slightly different times, and a partly cleared packet can still pass
       a 4-bit check, so the core executes a command that was never sent.
     - high
     - The held packet register has no reset. Only the receiver and the four-phase
       request are reset, and a new packet loads only once the acknowledge has
       returned low.
     - Testbench run ``resets``; ``hc_rst_n`` at 40 points of the handshake in the
       command port's unit runs.
   * - R17
     - The host port has no flow control, so a block completed while the other
       drains can arise only if the controller can hold the stream off.
     - medium
     - ``CTRL.pause`` stops new row packets at a packet boundary. A block completed
       during a drain or a pause is held, and sectors are dropped and counted while
       both blocks are full.
     - Testbench run ``drain``.
   * - R18
     - With a tolerance of 1 or more, a single 1 inside the 14T run of the sync tail
       leaves two legal runs of zeros, so data can imitate a sync.
     - low
     - Not changed. The search hits only in SEARCH, and VERIFY rejects the false
       position one frame later.
     - The ``minus_r`` vectors contain one such hit.
   * - R19
     - At a quarter of the sample rate a phase detector that works sample by sample
       has false lock points near 90 degrees, and some start phases never decode
       ADIP.
     - medium
     - The phase detector works once a wobble on the I and Q integrals, and a
       polarity count turns the NCO by half a turn when the integrals are mostly
       negative.
     - Testbench runs ``plus_r`` and ``minus_r``; the wobble channel's unit runs.
   * - R20
     - The address words' check is the project's own CRC-16, not the check codes of
       the recordable-disc standards, so a written disc's addresses fail the check.
     - high
     - Open, for the same reason as R12. The word format keeps the standards'
       structure (93-wobble units, 52-unit words, pre-pit frames of 8 wobbles).
     - None yet.
   * - R21
     - A synchronizer for the host output stage's reset on clk_div gets no clock
       while the divider is held in reset, so its release would hang on the divider.
     - low
     - The output stage's reset is released from a clk_core register at a falling
       clk_div edge, which is a timed path of one clk_core period.
     - Sign-off timing of the reset path; testbench runs ``resets`` and
       ``reset_all``.
   * - R22
     - Setup at the slow corner fails by 0.126 ns in run 4 and by 0.383 ns in
       run 5 on the path from ``u_efm.held_word`` through the EFMPlus decode
       table to ``u_efm.data``. The table, the selection by the next word's
       state bit and the erasure multiplexer all lie in that one cycle, and a
       ``sg13g2_nor4_1`` in the table drives 43 fF with 1.16 ns of delay.
     - high
     - The table is looked up from the sync search's ``word`` register in the
       cycle the word arrives. The decoder holds the two table entries (9 bits
       for a codeword with one meaning, 17 for one with two) with the word's
       index and frame, in place of the codeword, and the next word's state bit
       only selects between them. The held entries have no reset, as the held
       word had none. Bytes, erasures and their cycles are unchanged.
     - All twelve testbench runs, in the compiled and in the four-state
       simulator; sign-off setup at the slow corner, +0.118 ns in run 6 and
       +0.199 ns in run 8, with an SRAM read capture as the worst path.
   * - R23
     - The crossing check reads every register that a domain reset or a soft
       reset clears (2,013 in func) as a first stage of ``rst_n`` and fails
       1,785 of them (run 4). Synthesis builds each test-mode reset bypass,
       written as a conditional expression, as an ``a21o`` with ``rst_n`` on
       one input, so ``rst_n`` is wired into every clear although it has no
       effect while ``test_mode`` is low.
     - medium
     - Each bypass is the kit's ``sg13g2_mux2_1`` behind the wrapper
       ``reset_mux``, selected by ``test_mode``, in the four places that had
       the expression (the three reset synchronizers, ``rst_div_n``,
       ``decode_rst_n`` and ``host_rst_n``).
     - Sign-off's crossing check, which passes from run 8 on; testbench
       runs ``resets`` and ``reset_all``; scan shift on the final netlist.
   * - R24
     - The kit's extra DRC rules find 285,344 GFil.j markers on the GDS of releases 1.0
       and 1.1 (runs 11 and 15): the Activ and GatPoly fill were drawn on two unrelated
       rasters, so GatPoly strips began flush with Activ squares, with no end cap.
     - high
     - One fill tile on one 5 um raster: a 3.4 um Activ square with a 4.0 x 2.4 um
       GatPoly plate across it, 0.3 um past two of its sides (the kit asks 0.18 um).
       Specification section 11.
     - Sign-off DRC with the extra rules: no GFil marker in runs 16 and 20; GatPoly
       density 23.0 %, Activ 39.2 % (run 16).
   * - R25
     - The last pass of the grid joined TopMetal1 and TopMetal2 wherever the bond
       pads' pin shapes overlap, which put a 70 x 70 um TopVia2 array under the
       opening of each of the twelve core supply pads: 10,092 Pad.kR and 1,486
       Pad.gR markers (runs 11 and 15).
     - medium
     - Every via that meets a bond pad is removed after the grid is built; the bond
       pad and its pad cell join their own layers, and the links take the supply
       from the pad cell's rails. Specification section 12.
     - Sign-off DRC (no Pad marker), LVS 24 of 24 and IR in runs 16 and 20.
   * - R26
     - The south and north pad links, 65 um of TopMetal2 for VDD and up to 66 um of
       TopMetal1 for VSS, are wider than the 30 um that the kit allows without slits:
       3 Slt.c markers on each layer (runs 11 and 15).
     - medium
     - Each link is straps of 16 to 22 um, 6 um apart, with no gap on a strap of
       the link's own net and a via array under each VSS strap at the ring. No other
       shape of the design is over 30 um wide (ring 10 um, mesh 4 and 16 um).
     - Sign-off DRC with the extra rules, Slt.c on every metal layer clean in runs 16
       and 20.
   * - R27
     - Run 16's IR map has a hot spot over 1,668 tiles in the middle of the south arm
       (VDD 2.19 mV, VSS 2.06 mV at 1.25x): 3.9 mW fed through 4 um mesh straps
       840 um from the nearest supply pad.
     - low
     - TopMetal2, which carries no signal, has 16 um straps at the same pitch.
       Specification section 12.
     - IR report section 11.2: run 17 clears 48 of run 16's 50 hot spots; VSS
       worst 1.81 mV.
   * - R28
     - The hot spots left after R27 are groups of clock buffers (40 to 100 uW within
       20 um) that stand 0.3 to 0.8 mV above their surroundings on the Metal1 rails
       between two via stacks.
     - low
     - Clock buffers keep three free sites on either side in place of one; the rest
       are left, since clearing them needs via stacks at twice the density.
     - IR report sections 11.2 and 11.3: worst VDD 2.23 to 2.00 mV from run 18 to
       run 19 on one placement.
   * - R29
     - Nearest-neighbour scan stitching put the clock divider just ahead of the host
       output registers in one chain of run 17: hold from ``divider/Q`` to
       ``ho_data[6]/SCD`` missed by 0.44 ns at slow in func and bist, and the ECO
       could not mend it, because the divider's output is a clock net.
     - high
     - A register whose output reaches a clock pin within four cells goes first in
       its chain, behind the scan input, where its successor shares its clock.
     - Sign-off hold +0.081 ns in every mode and corner in run 18 and later; layout
       check of the chains.
   * - R30
     - Setup fell from +0.400 ns (release 1.0) to +0.317 ns (release 1.1): the router
       took SRAM 2's read net about 1,000 um round to a flop 250 um away behind a
       ``sg13g2_buf_2``, and the ECO, the first stage that sees the detour, repaired to
       zero slack only. The clock tree changes and the SRAM Liberty change are not the
       cause (``runs/15_release_1_2.rst`` section 6).
     - low
     - The ECO repairs setup to 0.40 ns of slack.
     - Sign-off setup +0.443 ns (run 18) and +0.436 ns (runs 19 and 20).
   * - R31
     - The sign-off command's clock skew read 0.776 ns on release 1.1 (clk_core in
       shift at slow): the host output registers behind the test clock mux landed 0.66
       ns after the core mean, as the delay chain on the test clock is rounded up to
       whole cells of about 0.59 ns and the deeper core tree had pushed it from two
       cells to three.
     - low
     - None: those registers are outside the core skew set of specification section
       13, and the shift port skew limit (1.2 ns) holds. Ending the chain with fine
       delay cells would bring them within about 0.1 ns; not tried.
     - Sign-off port skew in shift, 0.478 ns in run 20 (three cells); there the
       command's clock skew is 0.589 ns, with ``ho_data[12]`` as the late end.
   * - R32
     - Release 1.2 left 40 hot spots on VDD and 10 on VSS at groups of clock buffers
       (worst 2.00 mV at 1.25 times the virus power, IR report section 11.3): each
       group draws its current along the Metal1 rails to via stacks up to 37.8 um away.
     - low
     - A metal-only ECO on release 1.2's routed database (``eco/``) adds TopMetal1
       straps at half the mesh pitch over each hot spot and at its worst pin, via
       stacks to every rail of their net that they cross, and links two short rows
       to the core ring; signal nets in the way are routed again, and no cell moves.
     - Runs 22 and 23 (``runs/16_release_1_3.rst``): every hot spot of run 20 under
       its threshold on the sign-off map, worst 1.59 / 1.47 mV; [frozen] and goals
       of ``signoff/efmd_chip_eco1.toml``.
   * - R33
     - The SRAM 2 and 3 read nets of R30 are still taken round in release 1.2. The
       route stage's global route finds the pin channel of SRAMs 2 and 3 full (446
       vertical gcell edges over capacity, every column at one height) and sends the
       nets it evicts over the macro on Metal5, where no pin or cell blocks them, and
       back through the gap between SRAMs 1 and 2.
     - low
     - The ECO routes the 13 buffered read nets whose wire exceeds twice their pins'
       span by more than 100 um again on their own; they fit the channel's free
       tracks. The route stage is unchanged, since release 1.2 is frozen.
     - Run 22: the router's lengths of the 13 nets fall from 543 to 1,304 um to 186 to
       729 um (``runs/16_release_1_3.rst`` section 5); sign-off setup +0.513 ns against
       +0.436 ns.
   * - R34
     - The integration notes gave run 10's power and drop (22.9 mW, 2.44 and 2.13 mV)
       ahead of the released layout's figures.
     - low
     - The notes give the released layout's figures with their runs; earlier figures
       stay in the IR report's history.
     - ``doc/integration.rst`` at release 1.3.
   * - R35
     - The shift delay chain of R31 is sized with 0.55 ns a cell where each gives about
       0.59 ns at slow, so it rounds up to three cells.
     - low
     - None in release 1.3: the ECO may not change cells or the scripts that build
       release 1.2. Kept on the open list.
     - Sign-off port skew in shift 0.478 ns, clock skew 0.589 ns in run 22.
   * - R36
     - Sign-off's rtl check proves the final netlist against the RTL only in part
       (135 of 15,017 compare points, the wobble mixer's products, rest on 20,000 random
       cycles), CI proves the placed netlist, and sign-off's equiv proves the final
       netlist against the synthesized one, so no full proof joined the final netlist
       to the RTL.
     - medium
     - ``make equiv-final`` proves the final netlist against the RTL with scan held
       off and is one of ``make signoff``'s own checks; ``make equiv-final-case``
       shows it fails on a netlist with one gate changed.
     - Run 22: equivalent, in about a minute.
   * - R37
     - The first ECO version routed every clock net in the way of a new stack again,
       which moved the core spread from 0.251 to 0.287 ns, and the new straps added
       coupling to wires beside them: one path with a 0.13 pF net behind a
       ``sg13g2_nand4_1`` lost 0.19 ns.
     - medium
     - The clock tree's planned trunk, taps, branches and delay chains keep their wires
       (no stack may meet one), and only the tree builder's nets and clock hops under
       25 um are routed again. Nets of paths under 0.46 ns after the route are routed
       once more, first.
     - Run 22: core spread 0.252 ns (release 0.251), setup +0.513 ns, hold +0.081 ns.
   * - R38
     - No mode timed the capture cycle of a scan pattern (``test_mode`` high,
       ``scan_en`` low). In test mode the three pad clocks come from one tester clock,
       so the paths between clk_core, clk_fe and clk_hc are real if two clocks pulse in
       one capture, and the host output registers capture behind the test clock mux and
       its delay chain, late against the core registers.
     - medium
     - Capture is a mode of its own (``constraints/capture.sdc``, both sign-off
       configurations). Each pattern pulses one capture clock, which the generator and
       the testbench hold, so the crossings keep only their setup bound; the host output
       registers are timed in full (``make capture-paths``). Two capture crossing
       entries: ``rst_n`` through the reset bypass, and the clk_fe and clk_hc chain
       ends on ``ho_data``.
     - Capture at every corner on release 1.3's layout: setup +17.49 ns, hold +0.081
       ns, host output registers +0.675 ns hold (runs 24 and 25).
   * - R39
     - No scan patterns or fault coverage existed, so no run showed that the chains
       capture the functional logic in test mode, and nothing could go to production
       test.
     - high
     - The project's own generator and fault simulator (``dft/``) writes stuck-at
       patterns in STIL from the final netlist with a coverage report; the testbench
       replays every pattern on the final netlist, fails on a flipped expected bit, and
       forced faults check the fault simulator's classes.
     - Run 24: 2,181 patterns, test coverage 95.04 %, fault coverage 89.32 %, every
       pattern passes on the final netlist; 24 detected faults from 11 units fail
       first at the generator's pattern and 6 undetected ones pass (runs 24 and 25).
   * - R40
     - The chain tables of the specification and the integration notes named chain 0
       as the clk_hc chain and chain 1 as the clk_fe chain with 270 or 271 core flops.
       The layout gives each domain's groups to the nearest free chain, so in the
       released layout chain 1 is clk_fe (174), chain 3 clk_hc (68) and the 14 core
       chains hold 271 or 272.
     - low
     - Both tables give the released layout's chains; the STIL file lists every cell.
     - The generator's chain trace equals the layout's chain report (run 24).
   * - R41
     - The ECO's GDS differed in checksum between builds of the same DEF, since the
       GDS writer stamps the time, so no build could be shown to repeat.
     - low
     - Every GDS of the flow is written with zero dates (the seal ring's by a patch of
       its date fields). The integration notes give the hand-off views' checksums.
     - Two builds of the release, seal ring and ECO GDS gave equal checksums; run 24's
       views in ``doc/integration.rst`` section 7.1.
   * - R42
     - The ECO's [frozen] table listed no layer although TopMetal2 must stay as in the
       release. With TopMetal2 listed, the check counted two TopVia2 arrays as changes.
       It takes a via as a point on every layer that it joins and names the first new
       shape of each net, so each of the 176 new TopVia2 arrays counts, although the
       TopMetal2 part of every one lies inside a release strap of its net.
     - low
     - ``layers`` stays empty with that reason in the configuration. The own check
       ``eco-top-metal`` compares TopMetal2, its pins and its fill between the release
       and the ECO GDS, and ``eco-top-metal-case`` shows that it fails on TopMetal1.
     - Run 24: TopMetal2 equal in both GDS files.
   * - R43
     - R33 gave the rerouted read nets as 207 to 709 um where the run record's table
       gives 186 to 729 um.
     - low
     - R33 gives the router's lengths of run 22 from the run record's table.
     - ``runs/16_release_1_3.rst`` section 5.
   * - R44
     - The README called ``make equiv-final`` a full proof, while its pass line shows a
       one-way proof with free registers, scan held off, the RTL's X values as don't
       care and no glitch check, and the job's synthesis stages were never read (the
       stages instance pad cells that they do not define).
     - medium
     - The stages get the pad models and a log that leaves them out fails. A script
       names what a pass drops (20 supply pads in each design, 337 pad-ring fillers and
       4 corners in the netlist) and lets off (30 antenna diodes). The README states
       the claim and its conditions. Paired registers (``make equiv-final-strict``)
       end without an answer: ``u_core.u_clk.phase`` is stored inverted and the spare
       flops have no partner.
     - Run 24: equivalent with the stages read; the pass line is quoted in
       ``runs/17_release_1_4.rst``.
   * - R45
     - Power plan: each bit that a gate takes over loses the hold multiplexer of its
       enable. With 613 bits under P2 to P7 and about six collapsed faults each, some
       3,700 detected faults leave the netlist and test coverage falls from 95.04 % to
       about 94.9 %.
     - high
     - The plan makes 95 % test coverage on each change's netlist a condition of the
       change, and names the SRAM shadow of the frame buffer as the place to start if
       it falls short.
     - Coverage of the release 1.5 netlist in ``runs/18_release_1_5.rst``.
   * - R46
     - Power plan: the balance delay stands in front of a gate's clock pin, so the pin
       leads its registers by the gate and the tree behind it (0.6 to 0.9 ns for 208
       flags). Each enable loses that much of the period, and P8 would add the moved
       delay; the plan claimed no timing risk for P1, P3, P4 and P7.
     - medium
     - The plan states the lead for every gate and has sign-off's gated-clock checks
       judge each enable in function and capture mode. P8 is made only if P1 to P7
       leave the goal in doubt.
     - Sign-off timing of the release 1.5 layout.
   * - R47
     - Power plan: P3's enable (step A with a valid, locked symbol) never opens while
       the channel is unlocked, although the word assembler is cleared then, and a
       step B gate would hold the address event high.
     - medium
     - No change of function. The RTL clears only the word state (sync, index, misses)
       when the lock falls, never the word and check bits, so the gate's condition
       covers every assignment of its group. The word state, the word-done flag and the
       address event stay on the free clock. The plan says so.
     - The testbench on the RTL and both netlists, and the proof of the final netlist.
   * - R48
     - Spare cells: the groups stand at the planned taps of the free-clock registers
       (11 taps of 1,722 registers). With 1,029 of them behind new gates only 5 taps
       remain, 17 groups of about 15 cells, or 0.7 % of the cells.
     - low
     - The groups are planned over every clk_core register, free or behind a gate, in
       compact groups of about 280, which keeps about a dozen groups among the
       registers.
     - Spare count of the release 1.5 layout.
   * - R49
     - Power plan: the clock parts added to 6.57 mW, not 6.89, the leaf buffers were
       said to serve the free-clock registers alone, and the gains counted a share of
       the tree that no figure backs.
     - low
     - The table lists every part (6.89 mW). The gains count the register clock pins
       alone, 3.33 mW for P1 to P7, which gives about 16.1 mW against the 16.5 mW goal.
     - Power of the release 1.5 layout in ``runs/18_release_1_5.rst``.
   * - R50
     - Power, P1: the 416 row-written flags of the two blocks sat on the free clock
       and drew 1.600 mW in the virus window while no flag changed in 326,622 cycles.
     - medium
     - A gate for each block's flags, open on its clear or on a row written into it.
     - Run 26: 0.002 mW (1.598 mW saved).
   * - R51
     - Power, P2: the row status registers and the PI syndromes (157 bits) loaded on
       an accepted byte but were clocked every cycle, 0.674 mW.
     - medium
     - A byte gate; the syndrome unit takes the byte clock.
     - Run 26: 0.205 mW (0.469 mW saved).
   * - R52
     - Power, P3: the address checker's word, check and result registers (104 bits)
       change a few times per address word and drew 0.469 mW.
     - medium
     - A symbol gate for the word and check bits, a result gate at the end of a word.
     - Run 26: under 0.001 mW (0.469 mW saved).
   * - R53
     - Power, P4: the Data ID registers (40 bits) load six bytes a sector and drew
       0.177 mW.
     - low
     - A Data ID byte gate.
     - Run 26: under 0.001 mW (0.176 mW saved).
   * - R54
     - Power, P5: the held codeword and the decoded byte (59 bits) load once in four
       cycles at most and drew 0.255 mW.
     - low
     - A gate on the codeword valid and one on decode.
     - Run 26: 0.071 mW (0.184 mW saved).
   * - R55
     - Power, P6: the wobble loop's registers (199 bits) load in every second cycle,
       in step A or step B, and drew 0.980 mW on the free clock.
     - medium
     - One gate for each step.
     - Run 26: 0.673 mW (0.306 mW saved).
   * - R56
     - Power, P7: the ADIP demodulator's registers (57 bits) load in step B alone and
       drew 0.207 mW.
     - low
     - A gate on step B.
     - Run 26: 0.112 mW (0.095 mW saved).
   * - R57
     - Clock tree: with 59 gates only 690 registers stay on the free clock, so taps of
       160 gave five trunk nodes, whose branch buffers at a fanout of 8 could not take
       the 60 gates, SRAM heads and other loads; the tree stage stopped.
     - high
     - The tap count is at least the branch loads over six (section 13): 10 taps.
     - Run 26: tree built, skew and insertion within the targets.
   * - R58
     - Capture crossings: the entry for the chain ends on ``ho_data`` named the last
       flop of the clk_hc chain, which the new placement stitched elsewhere
       (``u_receiver.nibbles[0]``), so the crossing check failed.
     - low
     - The entry names the units of the clk_fe and clk_hc chains, which hold every
       flop that can end those chains.
     - Run 26 showed the miss; the crossing check passes on run 27's layout.
   * - R59
     - Clock tree: with the half-pitch straps the comb's routes detour, and groups
       balanced on placement estimates came out up to 0.16 ns late (read capture 4)
       and 0.12 ns early (SRAMs 0 and 1) once extracted, so the skew over registers and
       SRAM clock pins reached 0.658 ns against 0.6 ns at slow.
     - high
     - The groups are balanced on global-route parasitics (section 13).
     - Run 27: skew 0.523 ns, register spread 0.205 ns at slow.
   * - R60
     - Review of release 1.4, finding 1: ``equiv-final-case`` passed on any exit but 0,
       and its changed gate deep in the EFM decoder ended with exit 2 (no answer), so
       the case no longer showed that the proof fails on a changed netlist.
     - medium
     - The case inverts the ``ho_valid`` pad's input and passes only on the checker's
       verdict that the designs differ, with its counterexample at ``ho_valid``; exit
       2 fails it.
     - Release 1.4's netlist: refuted in 33 s; the unchanged netlist (exit 0) and the
       old gate change (exit 2) fail the case. Runs 28 and 29 on release 1.5.
   * - R61
     - Review of release 1.4, finding 2: 36,118 faults are credited to the chain test
       by rule, and the injection campaign drew none of them, nor a shift-only fault;
       two of its six undetected faults were tied, which cannot fail.
     - medium
     - ``make fault-chain-injection`` forces three faults of each chain-test rule and
       three shift-only faults into the final netlist; each chain-test fault must fail
       the chain flush or the pattern run. Undetected faults are drawn without the
       tied class. A fault that changes nothing must show as a miss
       (``fault-chain-case``).
     - Release 1.4's netlist: 15 of 15 caught by both runs, two of three shift-only
       faults fail. Runs 28 and 29 on release 1.5.
   * - R62
     - Review of release 1.4, finding 3: ``own-clocks`` and ``own-clock-slew`` read func,
       shift and bist, not capture.
     - low
     - Both read capture too.
     - Run 27: equal figures in the four modes, as capture builds shift's clocks.
   * - R63
     - Review of release 1.4, finding 4: test coverage was 0.04 points over the target,
       and the power plan's gates remove detected faults (R45).
     - high
     - The coverage report fails below 95 %, and the generator models the SRAMs'
       write-through at the last shift edge (section 9.3).
     - Coverage of the release 1.5 netlist in ``runs/18_release_1_5.rst``.
   * - R64
     - The rtl check of the sign-off command paired none of the FIR's 414 registers of
       two-dimensional arrays on the release 1.5 netlist, although synthesis keeps
       their names, and failed on the 12 output registers that they feed.
     - medium
     - The four arrays are listed for the check with that reason; what they feed rests
       on its random runs, and ``make equiv-final`` proves the final netlist equal to
       the RTL with them.
     - A partial sign-off run on the layout of run 26 passed rtl, 7 of 7; runs 28 and
       29.
   * - R65
     - The testbench stated core rates in nanoseconds of the 9.433 ns core. Run
       ``reset_all`` drives ``fe_clk`` at 18.6 ns and requires a FIFO overflow, above
       the core's rate of one word in two cycles. At ``+period_ns=8.0`` that rate is
       16 ns, so the run failed with ``fe_clk 18.6 ns: fifo_overflow not set`` on a
       correct design (also at 8.5 and 9.0 ns). The overrun and burst period, the
       wobble run's ``fe_clk``, the fast ``hc_clk``, the watchdogs' row time and the
       virus run's idle floor were fixed the same way.
     - medium
     - Each of these figures is its value at 9.433 ns scaled by P / 9.433 for a core
       period P, printed in every run's log and equal to the old constant at 9.433 ns
       (section 16.1). No check was removed. ``make bench-rate-cases`` derives the
       figures for another period than ``clk`` runs at and must see the FIFO bounds
       and the idle floor fail.
     - Run 35: every run passes at 8.0, 8.5, 9.0 and 9.433 ns in both simulators;
       sign-off bench, coverage, mutants and gatesim at 9.433 ns; runs 37 and 38.
   * - R66
     - Review of release 1.5, finding 1: ``scan_en`` was timed nowhere in sign-off.
       Every mode holds it by case analysis, so its path from the pad through its
       buffer tree to the SCE pins of 4,046 scan flops and 59 clock gates was
       unchecked. The layout flow gives it half a core period of input delay against
       clk_core, and the crossing bound of one period then applies to its paths into
       the clk_fe and clk_hc registers, so the flow's final report shows -0.808 ns and
       -166.253 ns of TNS on them, a requirement that the test procedure does not make.
     - medium
     - ``make scan-enable`` times ``scan_en`` to every SCE pin at slow and fast on the
       sign-off layout and parasitics in the procedure's window (section 9.4), with a
       multicycle whose reason is the procedure and which the scan pattern testbench
       asserts. ``make scan-enable-case`` must fail in a 1 ns window, and
       ``scan-enable-bench-case`` on a pattern that changes ``scan_en`` in a clock
       vector. The flow's constraint is unchanged, so the flow's own figure without
       ``scan_en`` (``wns_no_scan_ns``) is the design's.
     - Run 36: +60.747 ns setup (slow), +13.901 ns hold (slow) over 4,105 pins;
       runs 37 and 38.
   * - R67
     - Review of release 1.5, finding 2: the BIST run, the chain flush and the pattern
       replay on the final netlist ran in zero delay, so the clock gate latches, the
       test clock's delay chain and the SRAM access acted in no time, and no timing
       check of the cell models was ever evaluated.
     - medium
     - ``make sdf`` writes the SDF of the final layout at slow and fast from the
       sign-off parasitics, and ``make timed-sims`` runs the BIST at 9.433 ns, the
       chain flush and the first 20 patterns of each capture clock at the 40 ns tester
       cycle with every timing check on (section 16.2). A violation outside the listed
       exemptions, an unapplied SDF entry, an X or late output at a strobe or a wrong
       compare fails it. ``make timed-cases`` must fail on the BIST at 7.0 ns, delays
       times four, hold limits raised by 0.2 ns, a missing net and a renamed instance.
     - Run 36 on release 1.5's layout; runs 37 and 38.
   * - R68
     - From random register and memory values the RTL failed 22 of 120 testbench runs
       (seeds 1 to 10). In simulation an asynchronous reset acts on its falling edge,
       and a domain or soft reset whose flop starts at 0 never falls, so registers
       behind a clock gate that stays closed in reset kept their start values (seed 1:
       the wobble channel locked one address word late; seed 4: a host transfer
       without ``ho_start``). Run ``reset_all`` drives random inputs before its first
       reset, and the SRAM port assertions judged random enables (seeds 3, 7 and 8).
       The cells clear on the level, so the chip is not affected.
     - low
     - The testbench starts ``test_mode`` high, so that every derived reset follows
       ``rst_n`` through its bypass and falls with it, and drops it before the first
       clk edge; ``reset_all`` holds the assertions off until ``rst_n`` first falls.
       ``make bench-random`` runs every run from seeds 1 to 4, and
       ``bench-random-case`` must fail with the former start. A flag set by the first
       reset in the assertions' disable condition would let the RTL's assertions
       judge only a reset design; it is left for the next RTL change.
     - Run 35: 120 of 120 runs from seeds 1 to 10; CI.
   * - R69
     - A host soft reset lost a FULL block that had sent no row. The block taken by
       the row reader was DRAINING at once, so a block held by pause, or taken when
       the other block's last read of row 207 returned (about 3 transfers before
       that row ends at the port), was emptied by a reset in that window and never
       sent, with no flag.
     - high
     - A block taken for reading stays FULL until the link starts its row 0 in a
       transfer slot, at most 2 transfers before its T0; only a DRAINING block is
       emptied by the reset, and a FULL one is read again from row 0 after the
       release, in completion order (interface section 7, specification 4.4).
     - Testbench runs ``drain`` (reset while pause holds a block) and ``resets``
       (reset 5, 4, 2 and 1 transfers before the end of row 207 with the other
       block FULL); both fail on release 1.6's RTL.
   * - R70
     - A Data ID whose six bytes were all erased passed its IED as sector 0, since
       the check used the stored 0x00 of an erased byte as data. Rule 3 discarded
       the open block, and the block opened at base 0 was discarded at the next
       sector, so an ECC block with six erasures in one row never reached the host.
     - high
     - An erasure in any of bytes 0 to 5 fails the ID check (specification 4.1), so
       such a sector is counted on with ``ied_error`` when the expected number is
       valid. The reference model follows.
     - Testbench run ``mid_block`` (an erased Data ID and IED inside a block, which
       must be delivered); fails on release 1.6's RTL.
   * - R71
     - A decode soft reset that no fe_clk edge fell into (480 ns at a slow fe_clk of
       about 1 us, or fe_clk stopped) cleared the FIFO's read side but left the
       write pointer, so the core took the 8 entries from before the reset again and
       ran 8 entries out of step with the writer, with false overflow.
     - medium
     - The flush synchronizer's output, behind the test-mode bypass, also clears the
       write pointer as the reset asserts. The decode soft reset's minimum is one
       clk cycle at any fe_clk period and with fe_clk stopped (specification 6.2).
     - Testbench run ``reset_all`` (resets between the edges of a 1.0 and a 1.2 us
       fe_clk and with fe_clk stopped, words counted exactly); fails on release
       1.6's RTL.
   * - R72
     - The lock-time sweep of specification section 5.5 (512 release points of a
       decode soft reset or ``rst_n``) found +R at 2 or 3 points locked 2 wobbles
       late while the loop pulls in. On that grid data 0 reads as data 1 and data 1
       as a sync, each within 2 polarities, so only the sync unit counts as bad and
       the counter never unlocks on a clean disc: no address word is good until the
       next reset. Grids 4, 5 and 7 wobbles late and 4 to 7 early never unlock
       either.
     - medium
     - A +R unit also needs wobble 92 of the unit before normal, and a wobble 0
       read normal must be its one difference with wobble 91 normal, which every
       unit on a grid off by whole wobbles fails on a clean disc (a sync unit 6
       early excepted). A search lock, +R and -R, starts with three misses
       counted, so a bad first unit or frame unlocks it (specification 5.3). The
       first whole word after a release is good at every release point. Noise
       margin: 191 of 224 words at sigma 32 against 193 of 224 before, none wrong.
     - ``scripts/lock_sweep.py`` (+R within 110 wobbles at every point),
       ``scripts/wobble_performance.py``, and part 4 of testbench run
       ``wobble``: a decode release at which the search locked 2 wobbles late,
       then a slip of 2 wobbles. Release 1.7's RTL fails the run at 8.0 to
       9.433 ns.
   * - R73
     - The fault campaign expected every drawn undetected fault to pass. Run 43 drew
       stuck-at-0 on the tie cell of one ``A_BM`` bit of SRAM 9, class SR: the
       generator takes the SRAMs' stored bits as unknown and cannot credit it, but
       the simulated SRAM kept its stored bit, which differed from the written one at
       pattern 92, so the fault failed and the campaign reported a disagreement.
     - low
     - An SR fault may pass or fail (``--sram-classes``), and a failure is labelled
       as seen through stored SRAM bits; RE, AB, BL and UD faults must still pass.
     - Run 44 on run 43's build: the campaign with the correction, and with
       ``--sram-classes`` empty, which must fail on that fault.
   * - R74
     - The kit's extra DRC rules found a TopMetal2 shape 30.3 um wide on release
       1.8's first layout (Slt.c.TM2): the grid script filled a 0.32 um gap between
       a 20 um VSS strap and the inner ring's edge along the reserved corner.
     - medium
     - A strap beside a ring edge of its own net keeps 5 um from it wherever strap,
       gap and ring would be wider than 30 um, and only a narrower pair has a gap
       under the spacing filled (specification 12).
     - ``make slit-widths`` (fails on run 50's GDS at the kit's marker, passes on
       run 54's), ``make slit-widths-case``, and the kit's extra rules on run 53's
       GDS.
   * - R75
     - The pattern generator credits the scan enable faults of every scan flop to
       the chain test. Where the chain feeds a flop's scan input from the net of
       its data input (26 flops of release 1.8's netlist, among them the second
       stage of the fe_clk reset synchronizer), those faults change nothing. Run
       54's chain-test campaign drew one and failed.
     - low
     - A scan flop whose scan and data inputs carry one value (one net, or one
       net through buffers and inverters of equal parity) starts no scan enable
       trace in the generator or in the campaign's own trace of the rules. On
       release 1.8's netlist 26 collapsed faults move from DI to BL and the test
       coverage stays 98.17 % (fault coverage 91.90 % to 91.89 %).
     - ``make atpg-case`` (two such synchronizer stages in the small netlist; the
       previous generator fails it on both scan enable stuck-at-0 faults), and
       the release run's replay and chain-test campaign (``runs/21_release_1_8.rst``
       section 8).
   * - R76
     - The kit's main DRC deck, run on a cut of release 1.8's GDS with the pad
       cells' own layout, finds TV2.a and TV2.b at all six VDD pads: the grid
       put a TopVia2 array over each pad's core-side rail, where the pad cell's
       TopMetal1 and TopMetal2 pin shapes overlap and the cell has cuts of its
       own, so the two sets merge. The sign-off command reads the pad cells as
       black boxes and does not see the pad cells' cuts.
     - medium
     - No grid via lies inside a pad cell's overlapping TopMetal1 and TopMetal2
       pin shapes of its own net (specification 12). The kit's main and maximal
       decks run on windows around every pad cell, bond pad and SRAM with their
       own layout.
     - ``make kit-cell-drc`` and ``make kit-cell-drc-case`` (a TopVia2 array over
       the pad cell's rail fails on TV2.a and TV2.b).
   * - R77
     - The VDD and VSS supply rings, each 10 um wide, ran 3 um apart along the
       south and north arms and the inner edge along the reserved corner, where
       they are TopMetal2: rule TM2.bR asks 5 um beside a line wider than 5 um
       over a parallel run of more than 50 um. The kit's deck codes the rule as a
       shielded separation between TopMetal2 and its own wide part, which
       reports a narrow line beside a wide one but no pair of two wide lines, so
       neither that deck nor the sign-off command showed the three pairs.
     - medium
     - On TopMetal2 the VDD ring is narrowed to 8 um on the side that faces the
       VSS ring, but over its TopVia2 arrays; the rings stay in place, so the
       placement, clock tree and signal wires are release 1.9's (specification
       12). Moving the rings 5 um apart on both layers moved the placement and
       missed the clock insertion and transition targets (run 63).
     - ``make wide-line-space`` (the rule without shielding on the whole GDS;
       fails on release 1.9's GDS at the three pairs) and ``make
       wide-line-space-case``.
   * - R78
     - The specification (section 9.3) and the integration notes (sections 6.2
       and 9.2) gave the pattern figures of release 1.5's netlist (2,102
       patterns, 98.36 % test coverage, 1,920 SRAM shadow faults), and both
       chain tables the chains of release 1.5's layout (4,046 registers, the
       clk_hc chain as chain 3), while the README and the coverage reports of
       releases 1.8 to 1.10 give 2,106 patterns and 98.17 %, and the chain
       report 4,050 registers with the clk_hc chain as chain 8.
     - low
     - Specification 9 and 9.3 give the chains and the pattern set of the
       released netlist from run 64's chain and coverage reports; the
       integration notes give the chains and point to specification 9.3 for
       the pattern figures rather than repeating them.
     - Read against run 64's ``build/own/atpg/coverage.rst`` and
       ``build/pnr/reports/scan_chains.rpt``; the pin table's chain entries
       (``fe_wob_0`` and ``ho_data_8`` for chain 8) agree. No check compares
       the documents with the reports.
