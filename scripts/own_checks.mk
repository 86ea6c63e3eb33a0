# ============================================================================
# own_checks.mk   Project checks beside the sign-off command
# ============================================================================

OWN_DIR          ?= build/own
OWN_CPUS         ?= 12-14
OWN_RUN          := taskset -c $(OWN_CPUS)
OWN_PYTHON       ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Final views by default; a tree-stage database serves the clock checks too
OWN_RESULTS      ?= build/be/results
OWN_NETLIST      ?= $(OWN_RESULTS)/final.v
OWN_DEF          ?= $(OWN_RESULTS)/final.def
OWN_LAYOUT       ?= $(OWN_DEF)
OWN_CHAINS       ?= $(wildcard build/pnr/reports/scan_chains.rpt)
OWN_SIGNOFF      ?= build/signoff/$(TOP)

# Parasitics of the last sign-off run where it left them, else estimates
OWN_SPEF         ?= $(if $(wildcard $(OWN_SIGNOFF)/parasitics/*.spef),$(OWN_SIGNOFF)/parasitics/{corner}.spef)

OWN_PLATFORM     ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)
OWN_LEFS         ?= $(addprefix $(OWN_PLATFORM)/lef/, \
                      sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
                      RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
OWN_RC           ?= $(OWN_PLATFORM)/setRC.tcl
OWN_MODELS       ?= $(KIT_PADS) $(KIT_MODELS)
OWN_RTL          ?= $(RTL_FILES)

# Maps of each fix go to a folder of their own under runs/ir
OWN_IR_MAPS      ?= $(OWN_DIR)/ir

# Own drop analysis: final database, SRAM Liberty of the power corner
OWN_DATABASE     ?= $(OWN_RESULTS)/9_final.odb
OWN_SRAM_LIB     ?= $(OWN_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
OWN_IR_SRAM      ?= $(OWN_DIR)/ir_sram

PINOUT_DOC       ?= doc/pinout.rst
PINOUT_INPUTS     = --settings flow/settings.tcl --rtl rtl/efmd_chip.sv \
                    --lefs $(addprefix $(OWN_PLATFORM)/lef/, sg13g2_io.lef bondpad_70x70.lef)

# Spare list of the integration notes, from the final DEF
SPARES_DOC       ?= doc/integration.rst
SPARES_PLACED    ?= $(LAYOUT_RESULTS)/5_place.def
SPARES_INPUTS     = --settings flow/settings.tcl --lefs $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef \
                    --doc $(SPARES_DOC) --def $(OWN_DEF) --placed $(SPARES_PLACED)

OWN_CHECKS       := own-scan \
                    equiv-final \
                    own-xcheck \
                    own-clocks \
                    own-util \
                    own-ir \
                    own-ir-sram \
                    own-clock-slew \
                    pinout-check \
                    slit-widths \
                    slit-widths-case \
                    wide-line-space \
                    wide-line-space-case \
                    kit-cell-drc \
                    kit-cell-drc-case \
                    spares-check \
                    scan-enable \
                    scan-enable-case

.PHONY: own-checks pinout spares $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

own-scan:
	$(OWN_RUN) $(OWN_PYTHON) scripts/scan_shift.py --netlist $(OWN_NETLIST) \
	  $(if $(OWN_CHAINS),--chains-report $(OWN_CHAINS)) --models $(OWN_MODELS) \
	  --simulator '$(SIM_RUN)' --options '$(SIM_NETLIST_OPTIONS)' --work $(OWN_DIR)/scan

own-xcheck:
	$(OWN_RUN) $(OWN_PYTHON) scripts/reset_xcheck.py --label rtl --sources $(OWN_RTL) --models $(OWN_MODELS) \
	  --simulator '$(SIM_RUN)' --options '$(SIM_RTL_OPTIONS)' --work $(OWN_DIR)/xcheck
	$(OWN_RUN) $(OWN_PYTHON) scripts/reset_xcheck.py --label netlist --sources $(OWN_NETLIST) --models $(OWN_MODELS) \
	  --simulator '$(SIM_RUN)' --options '$(SIM_NETLIST_OPTIONS)' --work $(OWN_DIR)/xcheck

own-clocks:
	$(OWN_RUN) $(OWN_PYTHON) scripts/clock_tree.py --layout $(OWN_LAYOUT) --lefs $(OWN_LEFS) --rc $(OWN_RC) \
	  $(if $(OWN_SPEF),--spef '$(OWN_SPEF)') --tool '$(PNR_RUN)' --work $(OWN_DIR)/clocks

own-util:
	$(OWN_PYTHON) scripts/utilization.py --def $(OWN_DEF) --lef $(OWN_LEFS) --settings flow/settings.tcl

own-ir:
	$(OWN_PYTHON) scripts/ir_map.py --ir-dir $(OWN_SIGNOFF)/ir --out $(OWN_IR_MAPS)

# Sign-off's power charges each SRAM access at the product of the enable
# duties, so the SRAM power is taken from the access counts instead and the
# drop is solved again on the router's solver
own-ir-sram:
	rm -rf $(OWN_IR_SRAM) && mkdir -p $(OWN_IR_SRAM)
	$(OWN_PYTHON) scripts/sram_power.py --activity $(OWN_SIGNOFF)/activity/activity.tcl \
	  --power $(OWN_SIGNOFF)/power/instances.tsv --liberty $(OWN_SRAM_LIB) \
	  --out $(OWN_IR_SRAM)/instances.tsv --table $(OWN_IR_SRAM)/srams.txt
	IR_DATABASE=$(OWN_DATABASE) IR_POWER=$(OWN_IR_SRAM)/instances.tsv IR_OUT=$(OWN_IR_SRAM) \
	  $(OWN_RUN) $(call pnr_run,1) flow/ir_drop.tcl > $(OWN_IR_SRAM)/ir_drop.log 2>&1 \
	  || (tail -20 $(OWN_IR_SRAM)/ir_drop.log; exit 1)
	grep -h '^IR POWER' $(OWN_IR_SRAM)/ir_drop.log && grep -q '^IR DONE' $(OWN_IR_SRAM)/ir_drop.log
	$(OWN_PYTHON) scripts/ir_map.py --ir-dir $(OWN_IR_SRAM) --out $(OWN_IR_SRAM) --label "SRAM access power"

own-clock-slew:
	$(OWN_RUN) $(OWN_PYTHON) scripts/clock_slew.py --constraints constraints --flow-sdc $(FLOW_SDC_SOURCE) \
	  --layout $(OWN_LAYOUT) --lefs $(OWN_LEFS) --rc $(OWN_RC) $(if $(OWN_SPEF),--spef '$(OWN_SPEF)') \
	  --tool '$(PNR_RUN)' --work $(OWN_DIR)/clock_slew

# The final netlist against the RTL, with the scan chains held off
equiv-final:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv NETLIST=$(OWN_NETLIST) \
	  EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' EQUIV_DIR=$(OWN_DIR)/equiv_final

# The same proof with registers paired one to one, which takes the RTL's open
# values as free. It is not an own check: the spare flip-flops have no
# partner and u_clk/phase is stored inverted, so it ends without an answer.
equiv-final-strict:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv NETLIST=$(OWN_NETLIST) \
	  EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' EQUIV_REGISTERS=paired EQUIV_GOLDEN_X=free \
	  EQUIV_DIR=$(OWN_DIR)/equiv_final_strict

# The same proof on a copy of the final netlist whose ho_valid pad is driven
# through an added inverter must end with the checker's verdict that the
# designs differ and a counterexample at ho_valid. A changed gate deep in the
# EFM decoder ended without an answer (exit 2), which shows nothing, so the
# change sits between an output register and its pad.
EQUIV_CASE_DIR     ?= build/equiv_case
EQUIV_CASE_PORT    ?= ho_valid
EQUIV_CASE_NETLIST ?= $(EQUIV_CASE_DIR)/changed.v

equiv-final-case:
	@mkdir -p $(EQUIV_CASE_DIR)
	$(OWN_PYTHON) tests/cases/checks/invert_pad.py $(OWN_NETLIST) --top $(TOP) --port $(EQUIV_CASE_PORT) \
	  --out $(EQUIV_CASE_DIR)/changed.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv NETLIST=$(EQUIV_CASE_NETLIST) \
	  EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' EQUIV_DIR=$(EQUIV_CASE_DIR)/run > $(EQUIV_CASE_DIR)/equiv.log 2>&1 || true
	@$(OWN_PYTHON) $(EQUIV_REFUTED) $(EQUIV_CASE_DIR)/run --point $(EQUIV_CASE_PORT) || \
	  { echo "FAIL  equiv-final-case: no counterexample at $(EQUIV_CASE_PORT) for $(EQUIV_CASE_NETLIST)"; exit 1; }
	@echo "PASS  equiv-final-case: the proof refutes the netlist with $(EQUIV_CASE_PORT) inverted"

# The spot table must fail where a rail's worst drop rose
ir-spot-case:
	@if $(OWN_PYTHON) scripts/ir_spot_table.py --spots tests/cases/checks/ir_spot_rise/spots.json \
	    --map before tests/cases/checks/ir_spot_rise/before --map after tests/cases/checks/ir_spot_rise/after \
	    --judge before after > /dev/null; then \
	  echo "FAIL  ir-spot-case: the spot table passed a rise of the worst drop"; exit 1; fi
	@echo "PASS  ir-spot-case: the spot table fails on a rise of the worst drop"

# TopMetal1 and TopMetal2 of the final GDS against the slit width (Slt.c),
# gaps under the layer's spacing closed. The kit's extra rules, which hold
# the same rule, take over an hour on this die. The small layouts must fail
# with a filled or a narrow gap beside a ring edge and pass with 5 um.
SLIT_GDS         ?= $(OWN_RESULTS)/final.gds
SLIT_CASES       := build/slit_cases

slit-widths:
	$(OWN_PYTHON) scripts/slit_widths.py --gds $(SLIT_GDS) --top $(TOP)

slit-widths-case:
	@mkdir -p $(SLIT_CASES)
	@for gap in 0.32 1.0; do \
	  $(OWN_PYTHON) tests/cases/checks/slit_layout.py $(SLIT_CASES)/gap_$$gap.gds $$gap || exit 1; \
	  if $(OWN_PYTHON) scripts/slit_widths.py --gds $(SLIT_CASES)/gap_$$gap.gds --top slit_case > /dev/null; then \
	    echo "FAIL  slit-widths-case: a strap $$gap um from its ring edge passed"; exit 1; fi; \
	done
	@$(OWN_PYTHON) tests/cases/checks/slit_layout.py $(SLIT_CASES)/gap_5.0.gds 5.0
	@$(OWN_PYTHON) scripts/slit_widths.py --gds $(SLIT_CASES)/gap_5.0.gds --top slit_case > /dev/null || \
	  { echo "FAIL  slit-widths-case: a strap 5 um from its ring edge failed"; exit 1; }
	@echo "PASS  slit-widths-case: straps 0.32 and 1.0 um from a ring edge fail, 5 um passes"

# TopMetal2 of the final GDS against the space beside a wide line (TM2.bR),
# unshielded, which the kit's deck reports for a narrow line beside a wide
# one but not for two wide lines. The small layouts must fail with two wide
# lines or a narrow and a wide line 3 um apart over 300 um, and pass at 5 um,
# over a 40 um run, and with lines of 5 and 4 um.
WIDE_LINE_GDS    ?= $(OWN_RESULTS)/final.gds
WIDE_LINE_CASES  := build/wide_line_cases

wide-line-space:
	$(OWN_PYTHON) scripts/wide_line_space.py --gds $(WIDE_LINE_GDS) --top $(TOP)

wide-line-space-case:
	@mkdir -p $(WIDE_LINE_CASES)
	@for variant in close beside; do \
	  $(OWN_PYTHON) tests/cases/checks/wide_line_layout.py $(WIDE_LINE_CASES)/$$variant.gds $$variant || exit 1; \
	  if $(OWN_PYTHON) scripts/wide_line_space.py --gds $(WIDE_LINE_CASES)/$$variant.gds --top wide_line_case > /dev/null; then \
	    echo "FAIL  wide-line-space-case: the $$variant lines passed"; exit 1; fi; \
	done
	@for variant in clear short narrow; do \
	  $(OWN_PYTHON) tests/cases/checks/wide_line_layout.py $(WIDE_LINE_CASES)/$$variant.gds $$variant || exit 1; \
	  $(OWN_PYTHON) scripts/wide_line_space.py --gds $(WIDE_LINE_CASES)/$$variant.gds --top wide_line_case > /dev/null || \
	    { echo "FAIL  wide-line-space-case: the $$variant lines failed"; exit 1; }; \
	done
	@echo "PASS  wide-line-space-case: wide lines, or a narrow line beside a wide one, 3 um apart over 300 um fail; 5 um apart, a 40 um run and lines of 5 and 4 um pass"

# The kit's main and maximal DRC decks on windows around every pad cell,
# bond pad and SRAM of the final GDS, with the cells' own layout, which the
# sign-off command reads as black boxes. The small layout must fail with a
# TopVia2 array over a pad cell's own cuts and pass without it.
KIT_CELL_GDS     ?= $(OWN_RESULTS)/final.gds
KIT_CELL_DIR     ?= $(OWN_DIR)/kit_cell_drc
KIT_CELL_THREADS ?= 1
KIT_CELL_CASES   := build/kit_cell_cases
KIT_CELL_IO_GDS  := $(OWN_PLATFORM)/gds/sg13g2_io.gds

KIT_CELL_CPUS    ?= $(OWN_CPUS)

kit-cell-drc:
	taskset -c $(KIT_CELL_CPUS) $(OWN_PYTHON) scripts/kit_cell_drc.py --gds $(KIT_CELL_GDS) --top $(TOP) --work $(KIT_CELL_DIR) \
	  --threads $(KIT_CELL_THREADS)

kit-cell-drc-case:
	@mkdir -p $(KIT_CELL_CASES)
	$(OWN_PYTHON) tests/cases/checks/kit_cell_layout.py $(KIT_CELL_CASES)/clash.gds $(KIT_CELL_IO_GDS) clash
	$(OWN_PYTHON) tests/cases/checks/kit_cell_layout.py $(KIT_CELL_CASES)/clear.gds $(KIT_CELL_IO_GDS) clear
	@if $(OWN_RUN) $(OWN_PYTHON) scripts/kit_cell_drc.py --gds $(KIT_CELL_CASES)/clash.gds --top kit_cell_case \
	    --work $(KIT_CELL_CASES)/clash --threads $(KIT_CELL_THREADS) > $(KIT_CELL_CASES)/clash.txt; then \
	  echo "FAIL  kit-cell-drc-case: a TopVia2 array over the pad cell's own cuts passed"; exit 1; fi
	@grep -q '^main  *TV2.a ' $(KIT_CELL_CASES)/clash.txt && grep -q '^main  *TV2.b ' $(KIT_CELL_CASES)/clash.txt || \
	  { echo "FAIL  kit-cell-drc-case: the clash did not fail on TV2.a and TV2.b"; cat $(KIT_CELL_CASES)/clash.txt; exit 1; }
	@$(OWN_RUN) $(OWN_PYTHON) scripts/kit_cell_drc.py --gds $(KIT_CELL_CASES)/clear.gds --top kit_cell_case \
	    --work $(KIT_CELL_CASES)/clear --threads $(KIT_CELL_THREADS) > $(KIT_CELL_CASES)/clear.txt || \
	  { echo "FAIL  kit-cell-drc-case: the pad cell with its link alone failed"; cat $(KIT_CELL_CASES)/clear.txt; exit 1; }
	@echo "PASS  kit-cell-drc-case: a TopVia2 array over the pad cell's own cuts fails on TV2.a and TV2.b, the link alone passes"

# The pads of the layout against the settings and the pinout document
pinout-check:
	$(OWN_PYTHON) scripts/pinout.py $(PINOUT_INPUTS) --doc $(PINOUT_DOC) --check $(OWN_DEF)

# The spare cells of the layout: mix, ties, open outputs, moves since
# placement, and their list in the integration notes
spares-check:
	$(OWN_PYTHON) scripts/spare_list.py $(SPARES_INPUTS) --check

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en from its pad to every SCE pin at slow and fast, against the window
# of the scan test procedure, on a sign-off run's layout and parasitics. The
# SCE pins of the sign-off netlist are counted for the timer to match.
SCAN_ENABLE_SIGNOFF  ?= $(OWN_SIGNOFF)
SCAN_ENABLE_DIR      ?= $(OWN_DIR)/scan_enable
SCAN_ENABLE_SDC      ?= constraints/checks/scan_enable.sdc
SCAN_ENABLE_WINDOW   ?= 64
SCAN_ENABLE_CORNERS  := slow_1p08V_125C:sg13g2_io_slow_1p08V_3p0V_125C:slow_1p08V_125C \
                        fast_1p32V_m40C:sg13g2_io_fast_1p32V_3p6V_m40C:fast_1p32V_m55C

scan-enable:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@test -f $(SCAN_ENABLE_SIGNOFF)/layout/final.v || \
	  { echo "FAIL  scan-enable: no sign-off netlist in $(SCAN_ENABLE_SIGNOFF)/layout"; exit 1; }
	@pins=$$(grep -o '\.SCE(' $(SCAN_ENABLE_SIGNOFF)/layout/final.v | wc -l); \
	status=0; \
	for entry in $(SCAN_ENABLE_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  log=$(SCAN_ENABLE_DIR)/$$1.log; \
	  SCAN_ENABLE_CORNER=$$1 SCAN_ENABLE_SIGNOFF=$(SCAN_ENABLE_SIGNOFF) SCAN_ENABLE_OUT=$(SCAN_ENABLE_DIR)/$$1.rpt \
	  SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_WINDOW=$(SCAN_ENABLE_WINDOW) SCAN_ENABLE_NETLIST_PINS=$$pins \
	  SCAN_ENABLE_LIBS="$(OWN_PLATFORM)/lib/sg13g2_stdcell_$$1.lib $(KIT_DIR)/sg13g2_io/lib/$$2.lib \
	    $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_$$3.lib views/bondpad_70x70.lib" \
	  SCAN_ENABLE_LEFS="$(OWN_LEFS)" \
	  $(OWN_RUN) $(call pnr_run,1) scripts/scan_enable.tcl > $$log 2>&1; code=$$?; \
	  grep '^SCAN_ENABLE' $$log; \
	  if [ $$code -ne 0 ] || ! grep -q '^SCAN_ENABLE [a-z]* PASS$$' $$log; then \
	    grep -v '^SCAN_ENABLE' $$log | tail -5; echo "FAIL  scan-enable: $$1 (log $$log)"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "PASS  scan-enable: $$pins SCE pins timed at slow and fast in the $(SCAN_ENABLE_WINDOW) ns window"

# The same check in a window of 1 ns, which the tree cannot meet, must fail
# at both corners on setup slack alone, with every SCE pin still timed
SCAN_ENABLE_CASE_DIR ?= build/scan_enable_case

scan-enable-case:
	@mkdir -p $(SCAN_ENABLE_CASE_DIR)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-enable SCAN_ENABLE_WINDOW=1 \
	    SCAN_ENABLE_DIR=$(SCAN_ENABLE_CASE_DIR) > $(SCAN_ENABLE_CASE_DIR)/check.log 2>&1; then \
	  echo "FAIL  scan-enable-case: the check passed a 1 ns window"; exit 1; fi
	@log=$(SCAN_ENABLE_CASE_DIR)/check.log; \
	pins=$$(grep -o '\.SCE(' $(SCAN_ENABLE_SIGNOFF)/layout/final.v | wc -l); \
	for corner in slow fast; do \
	  grep "^SCAN_ENABLE $$corner \(setup\|hold\) worst\|^SCAN_ENABLE $$corner FAIL" $$log; \
	  test "$$(grep -c "^SCAN_ENABLE $$corner FAIL " $$log)" = 1 && \
	  grep -q "^SCAN_ENABLE $$corner FAIL setup slack -" $$log && \
	  grep -q "^SCAN_ENABLE $$corner setup worst -[0-9.]* ns at .* over $$pins pins$$" $$log && \
	  grep -q "^SCAN_ENABLE $$corner hold worst +[0-9.]* ns at .* over $$pins pins$$" $$log || \
	    { echo "FAIL  scan-enable-case: $$corner did not fail on setup slack alone (log $$log)"; exit 1; }; \
	done
	@echo "PASS  scan-enable-case: a 1 ns window fails on setup slack alone at slow and fast"

# The pattern bench must stop where scan_en changes in a vector that pulses
# a clock, and run tiny.stil to its end
scan-enable-bench-case:
	$(PATTERN_RUN) $(PATTERN_PYTHON) tests/cases/dft_bench/scan_en_case.py $(PATTERN_ARGS) \
	  --work $(PATTERN_DIR)/scan_en_case

.PHONY: scan-enable-case scan-enable-bench-case

# ----------------------------------------------------------------------------
# Scan patterns
# ----------------------------------------------------------------------------

# Stuck-at patterns of the final netlist and every one of them simulated on
# that netlist; then a flipped expected bit that must fail, faults forced into
# the netlist that must agree with the generator's classes, and the
# generator's and the converter's own cases
OWN_ATPG_DIR     ?= $(OWN_DIR)/atpg
OWN_PATTERN_CPUS ?= 3-11
OWN_PATTERN_JOBS ?= 6
OWN_PATTERN_VARS  = ATPG_NETLIST=$(OWN_NETLIST) ATPG_DEF=$(OWN_DEF) ATPG_DIR=$(OWN_ATPG_DIR) \
                    PATTERN_NETLIST=$(OWN_NETLIST) PATTERN_STIL=$(OWN_ATPG_DIR)/efmd_chip.stil \
                    PATTERN_DIR=$(OWN_DIR)/patsim PATTERN_CPUS=$(OWN_PATTERN_CPUS) PATTERN_JOBS=$(OWN_PATTERN_JOBS)

own-patterns:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory patterns patterns-sim $(OWN_PATTERN_VARS)

own-pattern-cases:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory atpg-checks patterns-stil-cases \
	  patterns-flip-case scan-enable-bench-case fault-branch-case fault-injection fault-chain-injection \
	  fault-chain-case $(OWN_PATTERN_VARS)

# Checks of a release that take too long for own-checks: every scan pattern
# of the final netlist, both antenna decks on its GDS, and the timed runs with
# the SDF of the sign-off run's layout and their bad-input cases
own-checks-release:
	@failed=; \
	for check in own-patterns own-pattern-cases antenna-decks timed-sims timed-cases; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the release FAIL:$$failed"; exit 1; fi; \
	echo "own checks of the release PASS"

.PHONY: equiv-final equiv-final-strict equiv-final-case ir-spot-case own-checks-release own-patterns own-pattern-cases

# ----------------------------------------------------------------------------
# Antenna decks
# ----------------------------------------------------------------------------

# The kit's antenna deck and its strict copy each take half an hour or more
# on the full GDS, so they stay out of own-checks. The strict copy is made
# from the kit's deck at run time.
ANTENNA_DIR      ?= build/antenna
ANTENNA_GDS      ?= $(OWN_RESULTS)/final.gds
ANTENNA_DEF      ?= $(OWN_DEF)
ANTENNA_CPUS     ?= $(OWN_CPUS)
ANTENNA_KEPT     ?= scripts/antenna_kept.tsv
ANTENNA_CASES    := build/antenna_cases

.PHONY: antenna-decks antenna-summary antenna-cases macro-antennas-case

antenna-decks:
	$(OWN_PYTHON) scripts/antenna_decks.py --gds $(ANTENNA_GDS) --top $(TOP) --work $(ANTENNA_DIR) \
	  --cpus $(ANTENNA_CPUS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory antenna-summary

antenna-summary:
	$(OWN_PYTHON) scripts/antenna_summary.py --top $(TOP) \
	  --report kit=$(ANTENNA_DIR)/kit.lyrdb --report strict=$(ANTENNA_DIR)/strict.lyrdb \
	  --kept $(ANTENNA_KEPT) --def $(ANTENNA_DEF) $(addprefix --lef ,$(OWN_LEFS)) \
	  --out $(ANTENNA_DIR)/summary.txt

# Both decks on a small layout with one bare and one late-protected gate;
# the summary must fail, and the strict deck must flag the late one alone.
antenna-cases:
	@mkdir -p $(ANTENNA_CASES)
	$(OWN_PYTHON) tests/cases/checks/antenna_layout.py $(ANTENNA_CASES)/antenna_cases.gds
	$(OWN_PYTHON) scripts/antenna_decks.py --gds $(ANTENNA_CASES)/antenna_cases.gds --top antenna_cases \
	  --work $(ANTENNA_CASES) --cpus $(ANTENNA_CPUS)
	@if $(OWN_PYTHON) scripts/antenna_summary.py --top antenna_cases --report kit=$(ANTENNA_CASES)/kit.lyrdb \
	    --report strict=$(ANTENNA_CASES)/strict.lyrdb --out $(ANTENNA_CASES)/summary.txt > /dev/null; then \
	  echo "FAIL  antenna-cases: the summary passed a layout with antenna faults"; exit 1; fi
	@grep -q '^kit deck' $(ANTENNA_CASES)/summary.txt && \
	 test "$$(grep -c 'Ant.b_Metal2 .*at (1.00, 21.00)' $(ANTENNA_CASES)/summary.txt)" = 1 && \
	 test "$$(grep -c 'Ant.b_Metal1 .*at (1.00, 1.00)' $(ANTENNA_CASES)/summary.txt)" = 2 || \
	  { echo "FAIL  antenna-cases: markers other than expected"; cat $(ANTENNA_CASES)/summary.txt; exit 1; }
	@echo "PASS  antenna-cases: both decks flag the bare gate, the strict deck alone the late one"

# The routing stage's check of macro pin antenna areas, on the SRAM's LEF and
# on a run-time copy stripped of its antenna lines, which must stop it
MACRO_LEF        := $(OWN_PLATFORM)/lef/$(SRAM_MASTER).lef

macro-antennas-case:
	@mkdir -p $(ANTENNA_CASES)
	grep -v ANTENNA $(MACRO_LEF) > $(ANTENNA_CASES)/$(SRAM_MASTER)_bare.lef
	TECH_LEF=$(TECH_LEF) MACRO_LEF=$(MACRO_LEF) MACRO=$(SRAM_MASTER) CHECK_SCRIPT=flow/macro_antennas.tcl \
	  $(OWN_RUN) $(call pnr_run,1) tests/cases/checks/macro_antennas_case.tcl > $(ANTENNA_CASES)/macro_good.log 2>&1
	@grep -q '^macro antennas: every signal pin' $(ANTENNA_CASES)/macro_good.log || \
	  { echo "FAIL  macro-antennas-case: the kit's SRAM LEF did not pass"; tail -5 $(ANTENNA_CASES)/macro_good.log; exit 1; }
	-TECH_LEF=$(TECH_LEF) MACRO_LEF=$(ANTENNA_CASES)/$(SRAM_MASTER)_bare.lef MACRO=$(SRAM_MASTER) \
	  CHECK_SCRIPT=flow/macro_antennas.tcl $(OWN_RUN) $(call pnr_run,1) tests/cases/checks/macro_antennas_case.tcl \
	  > $(ANTENNA_CASES)/macro_bare.log 2>&1
	@grep -q '350 macro pins without antenna areas' $(ANTENNA_CASES)/macro_bare.log || \
	  { echo "FAIL  macro-antennas-case: a LEF without antenna areas passed"; tail -5 $(ANTENNA_CASES)/macro_bare.log; exit 1; }
	@echo "PASS  macro-antennas-case: the SRAM's LEF passes, its bare copy stops the check"

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

pinout:
	$(OWN_PYTHON) scripts/pinout.py $(PINOUT_INPUTS) --doc $(PINOUT_DOC)

spares:
	$(OWN_PYTHON) scripts/spare_list.py $(SPARES_INPUTS)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Every check runs, and the summary fails if any of them did; a check named
# in OWN_CHECKS_DONE was run and judged by the caller.
OWN_CHECKS_DONE  ?=

own-checks:
	@failed=; \
	for check in $(filter-out $(OWN_CHECKS_DONE),$(OWN_CHECKS)); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"
