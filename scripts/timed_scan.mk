# ============================================================================
# timed_scan.mk   Chain flush and scan patterns with the layout's SDF
# ============================================================================

TIMED_DIR        ?= build/timed
TIMED_CPUS       ?= 11-14
TIMED_RUN        := taskset -c $(TIMED_CPUS)
TIMED_PYTHON     ?= python3
TIMED_THREADS    ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TIMED_NETLIST    ?= build/be/results/final.v
TIMED_STIL       ?= build/own/atpg/efmd_chip.stil
TIMED_CHAINS     ?= $(wildcard build/pnr/reports/scan_chains.rpt)
TIMED_SDF_DIR    ?= build/sdf
TIMED_MODELS     ?= $(KIT_PADS) $(KIT_MODELS)
TIMED_MACRO_MODEL := $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM_MASTER).v
TIMED_PER_CLOCK  ?= 20

# Each corner's SDF holds min::max triples of that corner; the slow corner
# runs on the maximum, the fast corner on the minimum
TIMED_MTM_slow   := max
TIMED_MTM_fast   := min

TIMED_SCAN_TIMEOUT    ?= 1800
TIMED_PATTERN_TIMEOUT ?= 7200

# ----------------------------------------------------------------------------
# Run-time inputs
# ----------------------------------------------------------------------------

# The SRAM model conditions its checks on the clock event alone, so the SDF's
# checks with a condition on the data pin would not land and the model's own
# 1 ns limits would stay. A copy with the checks in the model's form is used.
$(TIMED_DIR)/sdf/$(TOP)_%.sdf: $(TIMED_SDF_DIR)/$(TOP)_%.sdf scripts/sdf_for_models.py
	@mkdir -p $(dir $@)
	$(TIMED_RUN) $(TIMED_PYTHON) scripts/sdf_for_models.py $< --model $(TIMED_MACRO_MODEL) --out $@

.PRECIOUS: $(TIMED_DIR)/sdf/$(TOP)_%.sdf

# Registers on one pad clock whose D is launched from another. All three
# clocks pulse together in shift, where SCE deselects D, so only their D
# checks at shift edges are exempt.
$(TIMED_DIR)/exempt.tsv $(TIMED_DIR)/timed_pins.sv: $(TIMED_NETLIST) scripts/timed_exempt.py
	@mkdir -p $(TIMED_DIR)
	$(TIMED_RUN) $(TIMED_PYTHON) scripts/timed_exempt.py --netlist $(TIMED_NETLIST) --out $(TIMED_DIR)/exempt.tsv \
	  --monitor $(TIMED_DIR)/timed_pins.sv

# Second tops and their options; WORK is the run's folder
timed_tops        = --top timed_outputs --top timed_pins +define+TIMED_BENCH=$(1) +timed_pins=$(abspath $(2))/pins.txt
TIMED_SOURCES     = $(abspath tb/timed_outputs.sv $(TIMED_DIR)/timed_pins.sv)

# Verdict on a run: SDF, output settling, timing checks
# $(call timed_verdict,LABEL,WORK,LOG,SDF,MTM,SCOPE,VECTORS)
define timed_verdict
$(TIMED_RUN) $(TIMED_PYTHON) $(SIM_TIMED_LOG) --log $(3) --report $(2)/checks.tsv --out $(2)/timing.json && \
$(TIMED_RUN) $(TIMED_PYTHON) scripts/timed_check.py --label $(1) --timing $(2)/timing.json --log $(3) --sdf $(4) --mtm $(5) \
  --scope $(6) --netlist $(TIMED_NETLIST) --exempt $(TIMED_DIR)/exempt.tsv --pins $(2)/pins.txt \
  --macro-cell $(SRAM_MASTER) $(if $(7),--vectors $(7)) --out $(2)/verdict.txt
endef

# The corner targets (timed-scan-slow and so on) stay off .PHONY, which
# would keep make from matching them to their pattern rules
.PHONY: timed-scan timed-patterns timed-scan-case

# ----------------------------------------------------------------------------
# Chain flush
# ----------------------------------------------------------------------------

timed-scan: timed-scan-slow timed-scan-fast

timed-scan-%: $(TIMED_DIR)/sdf/$(TOP)_%.sdf $(TIMED_DIR)/exempt.tsv
	@mkdir -p $(TIMED_DIR)/scan_$*
	@start=$$(date +%s); status=0; \
	$(TIMED_RUN) $(TIMED_PYTHON) scripts/scan_shift.py --procedure --netlist $(TIMED_NETLIST) \
	  $(if $(TIMED_CHAINS),--chains-report $(TIMED_CHAINS)) --models $(TIMED_MODELS) --simulator '$(SIM_RUN)' \
	  --options '$(SIM_TIMED_OPTIONS) $(call sim_sdf,$(TIMED_MTM_$*),scan_shift_tb.dut,$<,$(abspath $(TIMED_DIR)/scan_$*/checks.tsv)) $(call timed_tops,scan_shift_tb,$(TIMED_DIR)/scan_$*)' \
	  --sources $(TIMED_SOURCES) --timeout $(TIMED_SCAN_TIMEOUT) --work $(TIMED_DIR)/scan_$* || status=1; \
	$(call timed_verdict,scan-$*,$(TIMED_DIR)/scan_$*,$(TIMED_DIR)/scan_$*/simulation.log,$<,$(TIMED_MTM_$*),scan_shift_tb.dut) \
	  || status=1; \
	echo "timed-scan-$*: $$(( $$(date +%s) - start )) s on CPUs $(TIMED_CPUS)"; exit $$status

# ----------------------------------------------------------------------------
# Scan patterns
# ----------------------------------------------------------------------------

# The first TIMED_PER_CLOCK patterns of each capture clock
timed-patterns: timed-patterns-slow timed-patterns-fast

timed-patterns-%: $(TIMED_DIR)/sdf/$(TOP)_%.sdf $(TIMED_DIR)/exempt.tsv
	@mkdir -p $(TIMED_DIR)/patterns_$*
	@start=$$(date +%s); status=0; \
	$(TIMED_RUN) $(TIMED_PYTHON) scripts/pattern_run.py --netlist $(TIMED_NETLIST) --models $(TIMED_MODELS) \
	  --simulator '$(SIM_RUN)' \
	  --options '$(SIM_TIMED_OPTIONS) $(call sim_sdf,$(TIMED_MTM_$*),scan_pattern_tb.dut,$<,$(abspath $(TIMED_DIR)/patterns_$*/checks.tsv)) $(call timed_tops,scan_pattern_tb,$(TIMED_DIR)/patterns_$*) $(TIMED_SOURCES)' \
	  --stil $(TIMED_STIL) --per-clock $(TIMED_PER_CLOCK) --threads $(TIMED_THREADS) \
	  --timeout $(TIMED_PATTERN_TIMEOUT) --work $(TIMED_DIR)/patterns_$* || status=1; \
	$(call timed_verdict,patterns-$*,$(TIMED_DIR)/patterns_$*,$(TIMED_DIR)/patterns_$*/run/simulation.log,$<,$(TIMED_MTM_$*),scan_pattern_tb.dut,$(TIMED_DIR)/patterns_$*/vectors_per_clock$(TIMED_PER_CLOCK)/vectors.json) \
	  || status=1; \
	echo "timed-patterns-$*: $$(( $$(date +%s) - start )) s on CPUs $(TIMED_CPUS)"; exit $$status

# ----------------------------------------------------------------------------
# Own case
# ----------------------------------------------------------------------------

# The slow corner's delays times TIMED_CASE_FACTOR move ho_data past the
# strobe. The case passes only when the flush reports wrong bits and the
# verdict names the outputs that change after the strobe.
TIMED_CASE_DIR    ?= $(TIMED_DIR)/case
TIMED_CASE_FACTOR ?= 4

timed-scan-case: $(TIMED_DIR)/sdf/$(TOP)_slow.sdf $(TIMED_DIR)/exempt.tsv
	@mkdir -p $(TIMED_CASE_DIR)
	$(TIMED_RUN) $(TIMED_PYTHON) tests/cases/timing/scale_sdf.py $< --factor $(TIMED_CASE_FACTOR) --out $(TIMED_CASE_DIR)/scaled.sdf
	-@$(TIMED_RUN) $(TIMED_PYTHON) scripts/scan_shift.py --procedure --netlist $(TIMED_NETLIST) \
	  --models $(TIMED_MODELS) --simulator '$(SIM_RUN)' \
	  --options '$(SIM_TIMED_OPTIONS) $(call sim_sdf,max,scan_shift_tb.dut,$(TIMED_CASE_DIR)/scaled.sdf,$(abspath $(TIMED_CASE_DIR)/checks.tsv)) $(call timed_tops,scan_shift_tb,$(TIMED_CASE_DIR))' \
	  --sources $(TIMED_SOURCES) --timeout $(TIMED_SCAN_TIMEOUT) --work $(TIMED_CASE_DIR) > $(TIMED_CASE_DIR)/scan_shift.log
	-@{ $(call timed_verdict,case,$(TIMED_CASE_DIR),$(TIMED_CASE_DIR)/simulation.log,$(TIMED_CASE_DIR)/scaled.sdf,max,scan_shift_tb.dut); } \
	  > $(TIMED_CASE_DIR)/verdict.log
	@grep -q '^FAIL  scan_shift: [1-9][0-9]* of [0-9]* scan-out bits wrong' $(TIMED_CASE_DIR)/scan_shift.log || \
	  { echo "FAIL  timed-scan-case: the flush with delays times $(TIMED_CASE_FACTOR) reports no wrong bit"; \
	    tail -3 $(TIMED_CASE_DIR)/scan_shift.log; exit 1; }
	@grep -q '^case: ho_data changes up to .* past the next strobe' $(TIMED_CASE_DIR)/verdict.log && \
	 grep -q '^FAIL  timed_check case:' $(TIMED_CASE_DIR)/verdict.log || \
	  { echo "FAIL  timed-scan-case: the verdict does not name the outputs past the strobe"; \
	    tail -5 $(TIMED_CASE_DIR)/verdict.log; exit 1; }
	@grep -h '^FAIL  scan_shift' $(TIMED_CASE_DIR)/scan_shift.log
	@grep -h '^case: outputs\|^case: ho_data' $(TIMED_CASE_DIR)/verdict.log
	@echo "PASS  timed-scan-case: delays times $(TIMED_CASE_FACTOR) fail the timed flush, with ho_data past the strobe"
