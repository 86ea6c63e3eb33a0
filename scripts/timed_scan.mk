# ============================================================================
# timed_scan.mk   Chain flush and scan patterns with the layout's SDF
# ============================================================================

TIMED_SCAN_DIR             ?= build/timed_scan
TIMED_SCAN_CPUS            ?= 11-14
TIMED_SCAN_RUN             := taskset -c $(TIMED_SCAN_CPUS)
TIMED_SCAN_PYTHON          ?= python3
TIMED_SCAN_THREADS         ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TIMED_SCAN_NETLIST         ?= build/be/results/final.v
TIMED_SCAN_STIL            ?= build/own/atpg/efmd_chip.stil
TIMED_SCAN_CHAINS          ?= $(wildcard build/pnr/reports/scan_chains.rpt)
TIMED_SCAN_SDF_DIR         ?= build/sdf
TIMED_SCAN_MODELS          ?= $(KIT_PADS) $(KIT_MODELS)
TIMED_SCAN_MACRO_MODEL     := $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM_MASTER).v
TIMED_SCAN_PER_CLOCK       ?= 20

# Each corner's SDF holds min::max triples of that corner. The slow corner
# runs on the maximum and the fast corner on the minimum.
TIMED_SCAN_MTM_slow        := max
TIMED_SCAN_MTM_fast        := min

TIMED_SCAN_FLUSH_TIMEOUT   ?= 1800
TIMED_SCAN_PATTERN_TIMEOUT ?= 7200

# ----------------------------------------------------------------------------
# Run-time inputs
# ----------------------------------------------------------------------------

# The SRAM model conditions its checks on the clock event alone, so the SDF's
# checks with a condition on the data pin would not land and the model's own
# 1 ns limits would stay. A copy with the checks in the model's form is used.
$(TIMED_SCAN_DIR)/sdf/$(TOP)_%.sdf: $(TIMED_SCAN_SDF_DIR)/$(TOP)_%.sdf scripts/sdf_for_models.py
	@mkdir -p $(dir $@)
	$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) scripts/sdf_for_models.py $< --model $(TIMED_SCAN_MACRO_MODEL) --out $@

.PRECIOUS: $(TIMED_SCAN_DIR)/sdf/$(TOP)_%.sdf

# Registers on one pad clock whose D is launched from another. All three
# clocks pulse together in shift, where SCE deselects D, so only their D
# checks at shift edges are exempt.
$(TIMED_SCAN_DIR)/exempt.tsv $(TIMED_SCAN_DIR)/timed_pins.sv: $(TIMED_SCAN_NETLIST) scripts/timed_exempt.py
	@mkdir -p $(TIMED_SCAN_DIR)
	$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) scripts/timed_exempt.py --netlist $(TIMED_SCAN_NETLIST) --out $(TIMED_SCAN_DIR)/exempt.tsv \
	  --monitor $(TIMED_SCAN_DIR)/timed_pins.sv

# Second tops and their options for a bench and its run folder
timed_scan_tops            = --top timed_outputs --top timed_pins +define+TIMED_BENCH=$(1) +timed_pins=$(abspath $(2))/pins.txt
TIMED_SCAN_SOURCES         = $(abspath tb/timed_outputs.sv $(TIMED_SCAN_DIR)/timed_pins.sv)

# Verdict on a run: SDF, output settling, timing checks
# $(call timed_scan_verdict,LABEL,WORK,LOG,SDF,MTM,SCOPE,VECTORS)
define timed_scan_verdict
$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) $(SIM_TIMED_LOG) --log $(3) --report $(2)/checks.tsv --out $(2)/timing.json && \
$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) scripts/timed_check.py --label $(1) --timing $(2)/timing.json --log $(3) --sdf $(4) --mtm $(5) \
  --scope $(6) --netlist $(TIMED_SCAN_NETLIST) --exempt $(TIMED_SCAN_DIR)/exempt.tsv --pins $(2)/pins.txt \
  --macro-cell $(SRAM_MASTER) $(if $(7),--vectors $(7)) --out $(2)/verdict.txt
endef

# The corner targets (timed-scan-slow and so on) stay off .PHONY, which
# would keep make from matching them to their pattern rules
.PHONY: timed-scan timed-patterns timed-scan-case timed-check-case

# ----------------------------------------------------------------------------
# Chain flush
# ----------------------------------------------------------------------------

timed-scan: timed-scan-slow timed-scan-fast

timed-scan-%: $(TIMED_SCAN_DIR)/sdf/$(TOP)_%.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	@mkdir -p $(TIMED_SCAN_DIR)/scan_$*
	@start=$$(date +%s); status=0; \
	$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) scripts/scan_shift.py --procedure --netlist $(TIMED_SCAN_NETLIST) \
	  $(if $(TIMED_SCAN_CHAINS),--chains-report $(TIMED_SCAN_CHAINS)) --models $(TIMED_SCAN_MODELS) --simulator '$(SIM_RUN)' \
	  --options '$(SIM_TIMED_OPTIONS) $(call sim_sdf,$(TIMED_SCAN_MTM_$*),scan_shift_tb.dut,$<,$(abspath $(TIMED_SCAN_DIR)/scan_$*/checks.tsv)) $(call timed_scan_tops,scan_shift_tb,$(TIMED_SCAN_DIR)/scan_$*)' \
	  --sources $(TIMED_SCAN_SOURCES) --timeout $(TIMED_SCAN_FLUSH_TIMEOUT) --work $(TIMED_SCAN_DIR)/scan_$* || status=1; \
	$(call timed_scan_verdict,scan-$*,$(TIMED_SCAN_DIR)/scan_$*,$(TIMED_SCAN_DIR)/scan_$*/simulation.log,$<,$(TIMED_SCAN_MTM_$*),scan_shift_tb.dut) \
	  || status=1; \
	echo "timed-scan-$*: $$(( $$(date +%s) - start )) s on CPUs $(TIMED_SCAN_CPUS)"; exit $$status

# ----------------------------------------------------------------------------
# Scan patterns
# ----------------------------------------------------------------------------

# The first TIMED_SCAN_PER_CLOCK patterns of each capture clock
timed-patterns: timed-patterns-slow timed-patterns-fast

timed-patterns-%: $(TIMED_SCAN_DIR)/sdf/$(TOP)_%.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	@mkdir -p $(TIMED_SCAN_DIR)/patterns_$*
	@start=$$(date +%s); status=0; \
	$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) scripts/pattern_run.py --netlist $(TIMED_SCAN_NETLIST) --models $(TIMED_SCAN_MODELS) \
	  --simulator '$(SIM_RUN)' \
	  --options '$(SIM_TIMED_OPTIONS) $(call sim_sdf,$(TIMED_SCAN_MTM_$*),scan_pattern_tb.dut,$<,$(abspath $(TIMED_SCAN_DIR)/patterns_$*/checks.tsv)) $(call timed_scan_tops,scan_pattern_tb,$(TIMED_SCAN_DIR)/patterns_$*) $(TIMED_SCAN_SOURCES)' \
	  --stil $(TIMED_SCAN_STIL) --per-clock $(TIMED_SCAN_PER_CLOCK) --threads $(TIMED_SCAN_THREADS) \
	  --timeout $(TIMED_SCAN_PATTERN_TIMEOUT) --work $(TIMED_SCAN_DIR)/patterns_$* || status=1; \
	$(call timed_scan_verdict,patterns-$*,$(TIMED_SCAN_DIR)/patterns_$*,$(TIMED_SCAN_DIR)/patterns_$*/run/simulation.log,$<,$(TIMED_SCAN_MTM_$*),scan_pattern_tb.dut,$(TIMED_SCAN_DIR)/patterns_$*/vectors_per_clock$(TIMED_SCAN_PER_CLOCK)/vectors.json) \
	  || status=1; \
	echo "timed-patterns-$*: $$(( $$(date +%s) - start )) s on CPUs $(TIMED_SCAN_CPUS)"; exit $$status

# ----------------------------------------------------------------------------
# Own case
# ----------------------------------------------------------------------------

# The slow corner's delays times TIMED_SCAN_CASE_FACTOR move ho_data past the
# strobe. The case passes only when the flush reports wrong bits and the
# verdict names the outputs that change after the strobe.
TIMED_SCAN_CASE_DIR        ?= $(TIMED_SCAN_DIR)/case
TIMED_SCAN_CASE_FACTOR     ?= 4

timed-scan-case: $(TIMED_SCAN_DIR)/sdf/$(TOP)_slow.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	@mkdir -p $(TIMED_SCAN_CASE_DIR)
	$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) tests/cases/timing/scale_sdf.py $< --factor $(TIMED_SCAN_CASE_FACTOR) --out $(TIMED_SCAN_CASE_DIR)/scaled.sdf
	-@$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) scripts/scan_shift.py --procedure --netlist $(TIMED_SCAN_NETLIST) \
	  --models $(TIMED_SCAN_MODELS) --simulator '$(SIM_RUN)' \
	  --options '$(SIM_TIMED_OPTIONS) $(call sim_sdf,max,scan_shift_tb.dut,$(TIMED_SCAN_CASE_DIR)/scaled.sdf,$(abspath $(TIMED_SCAN_CASE_DIR)/checks.tsv)) $(call timed_scan_tops,scan_shift_tb,$(TIMED_SCAN_CASE_DIR))' \
	  --sources $(TIMED_SCAN_SOURCES) --timeout $(TIMED_SCAN_FLUSH_TIMEOUT) --work $(TIMED_SCAN_CASE_DIR) > $(TIMED_SCAN_CASE_DIR)/scan_shift.log
	-@{ $(call timed_scan_verdict,case,$(TIMED_SCAN_CASE_DIR),$(TIMED_SCAN_CASE_DIR)/simulation.log,$(TIMED_SCAN_CASE_DIR)/scaled.sdf,max,scan_shift_tb.dut); } \
	  > $(TIMED_SCAN_CASE_DIR)/verdict.log
	@grep -q '^FAIL  scan_shift: [1-9][0-9]* of [0-9]* scan-out bits wrong' $(TIMED_SCAN_CASE_DIR)/scan_shift.log || \
	  { echo "FAIL  timed-scan-case: the flush with delays times $(TIMED_SCAN_CASE_FACTOR) reports no wrong bit"; \
	    tail -3 $(TIMED_SCAN_CASE_DIR)/scan_shift.log; exit 1; }
	@grep -q '^case: ho_data changes up to .* past the next strobe' $(TIMED_SCAN_CASE_DIR)/verdict.log && \
	 grep -q '^FAIL  timed_check case:' $(TIMED_SCAN_CASE_DIR)/verdict.log || \
	  { echo "FAIL  timed-scan-case: the verdict does not name the outputs past the strobe"; \
	    tail -5 $(TIMED_SCAN_CASE_DIR)/verdict.log; exit 1; }
	@grep -h '^FAIL  scan_shift' $(TIMED_SCAN_CASE_DIR)/scan_shift.log
	@grep -h '^case: outputs\|^case: ho_data' $(TIMED_SCAN_CASE_DIR)/verdict.log
	@echo "PASS  timed-scan-case: delays times $(TIMED_SCAN_CASE_FACTOR) fail the timed flush, with ho_data past the strobe"

# The fast corner's hold limits raised by TIMED_SCAN_HOLD_RAISE ns make the
# shift paths miss hold, which the simulation itself does not show since the
# notifiers stay quiet. The case passes only when the verdict fails on hold
# violations at registers outside the exempt list.
TIMED_SCAN_HOLD_DIR        ?= $(TIMED_SCAN_DIR)/hold_case
TIMED_SCAN_HOLD_RAISE      ?= 0.2

timed-check-case: $(TIMED_SCAN_DIR)/sdf/$(TOP)_fast.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	@mkdir -p $(TIMED_SCAN_HOLD_DIR)
	$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) tests/cases/timing/scale_sdf.py $< --hold $(TIMED_SCAN_HOLD_RAISE) \
	  --out $(TIMED_SCAN_HOLD_DIR)/raised.sdf
	-@$(TIMED_SCAN_RUN) $(TIMED_SCAN_PYTHON) scripts/scan_shift.py --procedure --netlist $(TIMED_SCAN_NETLIST) \
	  --models $(TIMED_SCAN_MODELS) --simulator '$(SIM_RUN)' \
	  --options '$(SIM_TIMED_OPTIONS) $(call sim_sdf,min,scan_shift_tb.dut,$(TIMED_SCAN_HOLD_DIR)/raised.sdf,$(abspath $(TIMED_SCAN_HOLD_DIR)/checks.tsv)) $(call timed_scan_tops,scan_shift_tb,$(TIMED_SCAN_HOLD_DIR))' \
	  --sources $(TIMED_SCAN_SOURCES) --timeout $(TIMED_SCAN_FLUSH_TIMEOUT) --work $(TIMED_SCAN_HOLD_DIR) \
	  > $(TIMED_SCAN_HOLD_DIR)/scan_shift.log
	-@{ $(call timed_scan_verdict,hold,$(TIMED_SCAN_HOLD_DIR),$(TIMED_SCAN_HOLD_DIR)/simulation.log,$(TIMED_SCAN_HOLD_DIR)/raised.sdf,min,scan_shift_tb.dut); } \
	  > $(TIMED_SCAN_HOLD_DIR)/verdict.log
	@grep -q '^hold: timing check violation: hold at ' $(TIMED_SCAN_HOLD_DIR)/verdict.log && \
	 grep -q '^FAIL  timed_check hold:' $(TIMED_SCAN_HOLD_DIR)/verdict.log || \
	  { echo "FAIL  timed-check-case: hold limits raised by $(TIMED_SCAN_HOLD_RAISE) ns give no failing hold violation"; \
	    tail -5 $(TIMED_SCAN_HOLD_DIR)/verdict.log; exit 1; }
	@grep -h '^PASS\|^FAIL' $(TIMED_SCAN_HOLD_DIR)/scan_shift.log
	@grep -h '^hold: timing checks' $(TIMED_SCAN_HOLD_DIR)/verdict.log
	@grep -m 2 '^hold: timing check violation' $(TIMED_SCAN_HOLD_DIR)/verdict.log
	@echo "PASS  timed-check-case: hold limits raised by $(TIMED_SCAN_HOLD_RAISE) ns fail the verdict of the timed flush"
