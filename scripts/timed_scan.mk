# ============================================================================
# timed_scan.mk   Chain flush and scan patterns with the layout's SDF
# ============================================================================

TIMED_SCAN_DIR             ?= build/timed_scan
TIMED_SCAN_THREADS         ?= 4
TIMED_SCAN_STIL            ?= build/own/atpg/efmd_chip.stil
TIMED_SCAN_CHAINS          ?= $(wildcard build/pnr/reports/scan_chains.rpt)
TIMED_SCAN_PER_CLOCK       ?= 20
TIMED_SCAN_FLUSH_TIMEOUT   ?= 1800
TIMED_SCAN_PATTERN_TIMEOUT ?= 7200

# ----------------------------------------------------------------------------
# Exempt list and monitors
# ----------------------------------------------------------------------------

# Registers on one pad clock whose D is launched from another. All three
# clocks pulse together in shift, where SCE deselects D, so only their D
# checks at shift edges are exempt.
$(TIMED_SCAN_DIR)/exempt.tsv $(TIMED_SCAN_DIR)/timed_pins.sv: $(TIMED_NETLIST) scripts/timed_exempt.py scripts/timed_netlist.py
	@mkdir -p $(TIMED_SCAN_DIR)
	$(TIMED_RUN) $(TIMED_PYTHON) scripts/timed_exempt.py --netlist $(TIMED_NETLIST) --out $(TIMED_SCAN_DIR)/exempt.tsv \
	  --monitor $(TIMED_SCAN_DIR)/timed_pins.sv

# Simulator options of a run: corner, SDF, bench, run folder. The second
# tops check output settling and record the pins of the listed registers.
timed_scan_options         = $(SIM_TIMED_OPTIONS) $(call sim_sdf,$(TIMED_MTM_$(1)),$(3).dut,$(2)) \
                             $(call sim_check_report,$(abspath $(4))/checks.tsv) $(call sim_status,$(abspath $(4))/run.status) \
                             --top timed_outputs --top timed_pins +define+TIMED_BENCH=$(3) +timed_pins=$(abspath $(4))/pins.txt
TIMED_SCAN_SOURCES         = $(abspath tb/timed_outputs.sv $(TIMED_SCAN_DIR)/timed_pins.sv)

# Timed chain flush at the tester timing of the scan procedure: corner, SDF,
# run folder
timed_flush                = $(TIMED_RUN) $(TIMED_PYTHON) scripts/scan_shift.py --procedure --netlist $(TIMED_NETLIST) \
                             $(if $(TIMED_SCAN_CHAINS),--chains-report $(TIMED_SCAN_CHAINS)) --models $(TIMED_MODELS) \
                             --simulator '$(SIM_RUN)' \
                             --options '$(call timed_scan_options,$(1),$(2),scan_shift_tb,$(3)) $(call sim_threads,1)' \
                             --sources $(TIMED_SCAN_SOURCES) --timeout $(TIMED_SCAN_FLUSH_TIMEOUT) --work $(3)

# Verdict on a run: annotation, output settling, timing checks
# $(call timed_scan_verdict,LABEL,CORNER,SDF,WORK,LOG,BENCH,VECTORS)
define timed_scan_verdict
$(TIMED_RUN) $(call timed_read,$(5),$(4)/run.status,finish,$(3),$(TIMED_MTM_$(2)),$(6).dut,$(4)/timing.json,$(4)/checks.tsv); \
$(TIMED_RUN) $(TIMED_PYTHON) scripts/timed_check.py --label $(1) --timing $(4)/timing.json --log $(5) --scope $(6).dut \
  --exempt $(TIMED_SCAN_DIR)/exempt.tsv --pins $(4)/pins.txt $(if $(7),--vectors $(7)) --out $(4)/verdict.txt
endef

# The corner targets (timed-scan-slow and so on) stay off .PHONY, which
# would keep make from matching them to their pattern rules
.PHONY: timed-scan timed-patterns timed-scan-case timed-check-case

# ----------------------------------------------------------------------------
# Chain flush
# ----------------------------------------------------------------------------

timed-scan: timed-scan-slow timed-scan-fast

timed-scan-%: $(SDF_DIR)/$(TOP)_%.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	@mkdir -p $(TIMED_SCAN_DIR)/scan_$*
	@rm -f $(TIMED_SCAN_DIR)/scan_$*/run.status $(TIMED_SCAN_DIR)/scan_$*/checks.tsv
	@start=$$(date +%s); status=0; \
	$(call timed_flush,$*,$<,$(TIMED_SCAN_DIR)/scan_$*) || status=1; \
	$(call timed_scan_verdict,scan-$*,$*,$<,$(TIMED_SCAN_DIR)/scan_$*,$(TIMED_SCAN_DIR)/scan_$*/simulation.log,scan_shift_tb) \
	  || status=1; \
	echo "timed-scan-$*: $$(( $$(date +%s) - start )) s on CPUs $(TIMED_CPUS)"; exit $$status

# ----------------------------------------------------------------------------
# Scan patterns
# ----------------------------------------------------------------------------

# The first TIMED_SCAN_PER_CLOCK patterns of each capture clock
timed-patterns: timed-patterns-slow timed-patterns-fast

timed-patterns-%: $(SDF_DIR)/$(TOP)_%.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	@mkdir -p $(TIMED_SCAN_DIR)/patterns_$*
	@rm -f $(TIMED_SCAN_DIR)/patterns_$*/run.status $(TIMED_SCAN_DIR)/patterns_$*/checks.tsv
	@start=$$(date +%s); status=0; \
	$(TIMED_RUN) $(TIMED_PYTHON) scripts/pattern_run.py --netlist $(TIMED_NETLIST) --models $(TIMED_MODELS) \
	  --simulator '$(SIM_RUN)' \
	  --options '$(call timed_scan_options,$*,$<,scan_pattern_tb,$(TIMED_SCAN_DIR)/patterns_$*) $(TIMED_SCAN_SOURCES)' \
	  --stil $(TIMED_SCAN_STIL) --per-clock $(TIMED_SCAN_PER_CLOCK) --threads $(TIMED_SCAN_THREADS) \
	  --timeout $(TIMED_SCAN_PATTERN_TIMEOUT) --work $(TIMED_SCAN_DIR)/patterns_$* || status=1; \
	$(call timed_scan_verdict,patterns-$*,$*,$<,$(TIMED_SCAN_DIR)/patterns_$*,$(TIMED_SCAN_DIR)/patterns_$*/run/simulation.log,scan_pattern_tb,$(TIMED_SCAN_DIR)/patterns_$*/vectors_per_clock$(TIMED_SCAN_PER_CLOCK)/vectors.json) \
	  || status=1; \
	echo "timed-patterns-$*: $$(( $$(date +%s) - start )) s on CPUs $(TIMED_CPUS)"; exit $$status

# ----------------------------------------------------------------------------
# Own cases
# ----------------------------------------------------------------------------

# Flush on a changed copy of a corner's SDF and its verdict, whose logs the
# case then reads: label, corner, options of the change, folder. Both are
# meant to fail, so their status is ignored.
define timed_flush_case
@mkdir -p $(4)
@rm -f $(4)/run.status $(4)/checks.tsv $(4)/timing.json
$(TIMED_RUN) $(TIMED_PYTHON) tests/cases/timing/scale_sdf.py $(SDF_DIR)/$(TOP)_$(2).sdf $(3) --out $(4)/changed.sdf
-@$(call timed_flush,$(2),$(4)/changed.sdf,$(4)) > $(4)/scan_shift.log
-@{ $(call timed_scan_verdict,$(1),$(2),$(4)/changed.sdf,$(4),$(4)/simulation.log,scan_shift_tb); } > $(4)/verdict.log
endef

# The slow corner's delays times TIMED_SCAN_CASE_FACTOR move ho_data past the
# strobe. The case passes only when the flush reports wrong bits and the
# verdict names the outputs that change after the strobe.
TIMED_SCAN_CASE_DIR        ?= $(TIMED_SCAN_DIR)/case
TIMED_SCAN_CASE_FACTOR     ?= 4

timed-scan-case: $(SDF_DIR)/$(TOP)_slow.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	$(call timed_flush_case,case,slow,--factor $(TIMED_SCAN_CASE_FACTOR),$(TIMED_SCAN_CASE_DIR))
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

timed-check-case: $(SDF_DIR)/$(TOP)_fast.sdf $(TIMED_SCAN_DIR)/exempt.tsv
	$(call timed_flush_case,hold,fast,--hold $(TIMED_SCAN_HOLD_RAISE),$(TIMED_SCAN_HOLD_DIR))
	@grep -q '^hold: timing check violation: hold at ' $(TIMED_SCAN_HOLD_DIR)/verdict.log && \
	 grep -q '^FAIL  timed_check hold:' $(TIMED_SCAN_HOLD_DIR)/verdict.log || \
	  { echo "FAIL  timed-check-case: hold limits raised by $(TIMED_SCAN_HOLD_RAISE) ns give no failing hold violation"; \
	    tail -5 $(TIMED_SCAN_HOLD_DIR)/verdict.log; exit 1; }
	@grep -h '^PASS\|^FAIL' $(TIMED_SCAN_HOLD_DIR)/scan_shift.log
	@grep -h '^hold: timing checks' $(TIMED_SCAN_HOLD_DIR)/verdict.log
	@grep -m 2 '^hold: timing check violation' $(TIMED_SCAN_HOLD_DIR)/verdict.log
	@echo "PASS  timed-check-case: hold limits raised by $(TIMED_SCAN_HOLD_RAISE) ns fail the verdict of the timed flush"
