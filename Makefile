# ============================================================================
# Makefile   Build targets of the decoder chip
# ============================================================================

TOP            := efmd_chip
SYNTH_DIR      ?= build/synth
EQUIV_DIR      ?= build/equiv

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_PACKAGES   := $(wildcard rtl/efmd_pkg.sv rtl/efmd_tables_pkg.sv)
RTL_FILES      ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

SDC_FILES      := $(wildcard constraints/*.sdc)
FLOW_SDC_SOURCE := constraints/flow.sdc

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER    := RM_IHPSG13_1P_1024x64_c2_bm_bist

STDCELL_SLOW   := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW        := $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_SLOW      := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
SLOW_LIBS      := $(STDCELL_SLOW) $(IO_SLOW) $(SRAM_SLOW)

TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF    := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/layout.mk
-include flow/backend.mk
-include scripts/own_checks.mk
-include dft/dft.mk

# Pattern runs read the release's routed netlist
PATTERN_NETLIST ?= $(BACKEND_RESULTS)/final.v
-include tb/patterns.mk

.PHONY: synth cells equiv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)

# Self-contained copy of the flow constraints, since the layout flow reads its
# SDC from another folder
$(SYNTH_DIR)/$(TOP).sdc: $(SDC_FILES) scripts/inline_sdc.py
	mkdir -p $(SYNTH_DIR)
	python3 scripts/inline_sdc.py $(FLOW_SDC_SOURCE) > $@

cells: $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/$(TOP).v scripts/cell_count.py
	python3 scripts/cell_count.py --top $(TOP) $(addprefix --lib ,$(STDCELL_SLOW)) $< | tee $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

NETLIST        ?= $(SYNTH_DIR)/$(TOP).v

equiv: $(SYNTH_DIR)/$(TOP).v $(NETLIST) $(EQUIV_JOB)
	$(EQUIV_RUN)

# ----------------------------------------------------------------------------
# Placed netlist and its equivalence with the RTL
# ----------------------------------------------------------------------------

PLACED_NETLIST ?= $(LAYOUT_RESULTS)/5_place.v

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/5_place.odb flow/write_netlist.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_IN=$< LAYOUT_NETLIST=$@ \
	  $(PNR_RUN) flow/write_netlist.tcl > $(LAYOUT_LOGS)/write_netlist.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/write_netlist.log; exit 1; }

# The placed netlist carries the scan chains that the RTL ties off, so the
# proof holds scan_en and test_mode low.
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACED_NETLIST) \
	  EQUIV_CONSTANTS='scan_en: 0, test_mode: 0' EQUIV_DIR=build/equiv_placed

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_FLAGS  ?=

# Bench, coverage, mutants and the locked limits, from the sources alone
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The release's layout, its sign-off and the project's own checks on it
# The own kit-cell DRC check, which takes about an hour, runs beside the
# sign-off command on its own CPUs, and own-checks then leaves it out.
signoff:
	$(MAKE) --no-print-directory gds
	@mkdir -p $(OWN_DIR)
	$(MAKE) --no-print-directory kit-cell-drc > $(OWN_DIR)/kit_cell_drc.log 2>&1 & kit_cell=$$!; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	  wait $$kit_cell || status=1; tail -n 12 $(OWN_DIR)/kit_cell_drc.log; \
	  grep -q '^PASS  kit-cell-drc:' $(OWN_DIR)/kit_cell_drc.log || { echo "own check kit-cell-drc FAIL"; status=1; }; \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS_DONE=kit-cell-drc || status=1; \
	  $(MAKE) --no-print-directory own-checks-release || status=1; exit $$status

# Capture-mode paths into the host output registers, which the test clock mux
# and its delay chain clock late, read from a sign-off run's layout and
# parasitics at each corner
CAPTURE_SIGNOFF ?= build/signoff/$(TOP)
CAPTURE_DIR     ?= build/capture
CAPTURE_CORNERS := slow_1p08V_125C:sg13g2_io_slow_1p08V_3p0V_125C:slow_1p08V_125C \
                   typ_1p20V_25C:sg13g2_io_typ_1p2V_3p3V_25C:typ_1p20V_25C \
                   fast_1p32V_m40C:sg13g2_io_fast_1p32V_3p6V_m40C:fast_1p32V_m55C

capture-paths:
	@mkdir -p $(CAPTURE_DIR)
	@for entry in $(CAPTURE_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  CAPTURE_CORNER=$$1 CAPTURE_SIGNOFF=$(CAPTURE_SIGNOFF) CAPTURE_OUT=$(CAPTURE_DIR)/$$1.rpt \
	  CAPTURE_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$1.lib $(KIT_DIR)/sg13g2_io/lib/$$2.lib \
	    $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_$$3.lib views/bondpad_70x70.lib" \
	  openroad -no_splash -no_init -threads 1 -exit scripts/capture_paths.tcl > $(CAPTURE_DIR)/$$1.log 2>&1 \
	    || { tail -20 $(CAPTURE_DIR)/$$1.log; exit 1; }; \
	  grep '^CAPTURE' $(CAPTURE_DIR)/$$1.log; \
	  test "$$(grep -c '^CAPTURE .* worst' $(CAPTURE_DIR)/$$1.log)" = 4 || { echo "capture-paths: no report at $$1"; exit 1; }; \
	done

# Setup and hold of the clock gates' enables in func and capture at slow and
# fast, read from a sign-off run's layout and parasitics; the gates' clock
# pins lead their registers by the tree behind them
GATE_DIR        ?= build/gate_enables
GATE_CORNERS    := $(filter slow% fast%,$(CAPTURE_CORNERS))

gate-enables:
	@mkdir -p $(GATE_DIR)
	@for entry in $(GATE_CORNERS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  for mode in func capture; do \
	    GATE_CORNER=$$1 GATE_MODE=$$mode GATE_SIGNOFF=$(CAPTURE_SIGNOFF) GATE_OUT=$(GATE_DIR)/$$1_$$mode.rpt \
	    GATE_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$1.lib $(KIT_DIR)/sg13g2_io/lib/$$2.lib \
	      $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_$$3.lib views/bondpad_70x70.lib" \
	    openroad -no_splash -no_init -threads 1 -exit scripts/gate_enable_paths.tcl > $(GATE_DIR)/$$1_$$mode.log 2>&1 \
	      || { tail -20 $(GATE_DIR)/$$1_$$mode.log; exit 1; }; \
	    grep '^GATE' $(GATE_DIR)/$$1_$$mode.log; \
	    test "$$(grep -c '^GATE .* worst' $(GATE_DIR)/$$1_$$mode.log)" = 2 || { echo "gate-enables: no report at $$1 $$mode"; exit 1; }; \
	  done; \
	done

-include scripts/timed_sim.mk

# Constraints and taps on the placed layout
signoff-early: $(LAYOUT_RESULTS)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_RESULTS)/5_place.def

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Scan patterns of the placed netlist, which carries the stitched chains, and
# the first of them in simulation: the final netlist needs the whole layout
CI_PATTERNS     = ATPG_NETLIST=$(PLACED_NETLIST) ATPG_DEF=$(LAYOUT_RESULTS)/5_place.def ATPG_DIR=build/atpg_ci \
                  PATTERN_NETLIST=$(PLACED_NETLIST) PATTERN_STIL=build/atpg_ci/efmd_chip.stil PATTERN_DIR=build/patsim_ci

ci-patterns: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory atpg-checks patterns-stil-cases patterns patterns-ci patterns-flip-case $(CI_PATTERNS)

ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory signoff-function
	$(MAKE) --no-print-directory bench-rate-cases
	$(MAKE) --no-print-directory bench-random bench-random-case
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory layout_check
	$(MAKE) --no-print-directory equiv-placed
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory ci-patterns

.PHONY: equiv-placed signoff-function signoff-early signoff views ci ci-patterns capture-paths gate-enables

# ----------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty a corner, netlist, SPEF a corner, SDC a mode
# ----------------------------------------------------------------------------

VIEWS_DIR      ?= build/views
VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift bist capture

VIEW_RESULTS   ?= $(BACKEND_RESULTS)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_RESULTS)/9_final.odb flow/views.tcl $(LAYOUT_SDC)
	@mkdir -p $(VIEWS_DIR) $(BACKEND_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$* LAYOUT_IN=$< SDC=$(LAYOUT_SDC) VIEWS=$(VIEWS_DIR) \
	  $(PNR_RUN) flow/views.tcl > $(BACKEND_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(SDC_FILES) scripts/inline_sdc.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/inline_sdc.py $< > $@

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEW_RESULTS)/final.gds
	cp $(VIEW_RESULTS)/final.gds $(VIEWS_DIR)/$(TOP).gds
	ls -l $(VIEWS_DIR)
