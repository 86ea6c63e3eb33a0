# ============================================================================
# timed_sim.mk   SDF of the final layout and timed netlist runs
# ============================================================================

TIMED_CPUS       ?= 7-10
TIMED_RUN        := taskset -c $(TIMED_CPUS)
TIMED_PYTHON     ?= python3
TIMED_NETLIST    ?= $(BACKEND_RESULTS)/final.v
TIMED_MODELS     ?= $(KIT_PADS) $(KIT_MODELS)

# Each corner's SDF holds one value in its minimum and maximum fields. The
# slow corner is run on the maximum and the fast corner on the minimum.
TIMED_MTM_slow   := max
TIMED_MTM_fast   := min

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# Sign-off folder whose layout and parasitics are read
SDF_SIGNOFF      ?= build/signoff/$(TOP)
SDF_DIR          ?= build/sdf

# Corner name, pad Liberty and SRAM Liberty of each SDF, as in CAPTURE_CORNERS
SDF_CORNERS      := $(filter slow% fast%,$(CAPTURE_CORNERS))
sdf_entry         = $(subst :, ,$(filter $(1)_%,$(SDF_CORNERS)))

sdf: $(SDF_DIR)/$(TOP)_slow.sdf $(SDF_DIR)/$(TOP)_fast.sdf

# OpenROAD writes the SDF, since the layout tool cannot read the sign-off
# database and left the reset tree without slews (tools/README.rst).
$(SDF_DIR)/$(TOP)_%.sdf: scripts/write_sdf.tcl $(SDF_SIGNOFF)/layout/final.odb
	@mkdir -p $(SDF_DIR)
	@set -- $(call sdf_entry,$*); \
	test -n "$$1" || { echo "sdf: no corner $*"; exit 1; }; \
	test -f $(SDF_SIGNOFF)/parasitics/$$1.spef || { echo "sdf: no $(SDF_SIGNOFF)/parasitics/$$1.spef"; exit 1; }; \
	rm -f $@ $@.part; \
	SDF_CORNER=$$1 SDF_SIGNOFF=$(SDF_SIGNOFF) SDF_OUT=$@.part \
	SDF_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$1.lib $(KIT_DIR)/sg13g2_io/lib/$$2.lib \
	  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_$$3.lib views/bondpad_70x70.lib" \
	$(TIMED_RUN) openroad -no_splash -no_init -threads 1 -exit scripts/write_sdf.tcl > $(SDF_DIR)/$(TOP)_$*.log 2>&1 \
	  || { tail -20 $(SDF_DIR)/$(TOP)_$*.log; exit 1; }; \
	grep '^SDF ' $(SDF_DIR)/$(TOP)_$*.log || { echo "sdf: no summary in $(SDF_DIR)/$(TOP)_$*.log"; exit 1; }; \
	if grep -E '^(\[ERROR|Error)' $(SDF_DIR)/$(TOP)_$*.log; then exit 1; fi; \
	mv $@.part $@

.PRECIOUS: $(SDF_DIR)/$(TOP)_%.sdf

# The writer on a copy of the slow parasitics without the net of one buffer
# must stop on that net. The buffer is the first repair buffer rebufferN of
# u_core in the netlist, whose output net the layout names netN.
SDF_CASE_DIR     ?= build/sdf_case
case_buffer       = grep -o -m1 -E 'sg13g2_buf_[0-9]+ +.u_core/rebuffer[0-9]+ ' $(TIMED_NETLIST) | sed -E 's/.*rebuffer([0-9]+) $$/\1/'

sdf-case:
	@rm -rf $(SDF_CASE_DIR) && mkdir -p $(SDF_CASE_DIR)/layout $(SDF_CASE_DIR)/parasitics
	@ln -s $(abspath $(SDF_SIGNOFF)/layout/final.odb) $(SDF_CASE_DIR)/layout/final.odb
	@number=$$($(case_buffer)); \
	test -n "$$number" || { echo "FAIL  sdf-case: no repair buffer of u_core in $(TIMED_NETLIST)"; exit 1; }; \
	spef=$(SDF_SIGNOFF)/parasitics/slow_1p08V_125C.spef; \
	index=$$(grep -m1 -E "^\*[0-9]+ net$$number\$$" $$spef | cut -d' ' -f1); \
	test -n "$$index" || { echo "FAIL  sdf-case: no net net$$number in $$spef"; exit 1; }; \
	awk -v net="*D_NET $$index " 'index($$0, net) == 1 { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' $$spef \
	  > $(SDF_CASE_DIR)/parasitics/slow_1p08V_125C.spef; \
	$(MAKE) --no-print-directory $(SDF_CASE_DIR)/$(TOP)_slow.sdf SDF_SIGNOFF=$(SDF_CASE_DIR) SDF_DIR=$(SDF_CASE_DIR) \
	  > $(SDF_CASE_DIR)/case.log 2>&1 && { echo "FAIL  sdf-case: an SDF was written without net$$number"; exit 1; }; \
	grep -h 'no parasitics on the net of' $(SDF_CASE_DIR)/case.log | tail -1; \
	grep -q "no parasitics on the net of u_core/rebuffer$$number/X" $(SDF_CASE_DIR)/case.log && test ! -f $(SDF_CASE_DIR)/$(TOP)_slow.sdf \
	  || { echo "FAIL  sdf-case: the writer failed for another reason"; tail -5 $(SDF_CASE_DIR)/case.log; exit 1; }
	@echo "PASS  sdf-case: the writer stops on a net without parasitics"

.PHONY: sdf sdf-case

# ----------------------------------------------------------------------------
# Annotation summary and check report
# ----------------------------------------------------------------------------

# Every run reads its SDF with the simulator's own option, whose summary line
# must show each cell, path and check landed, the SRAM checks among them.
# $(call timed_read,LOG,STATUS,ENDED,SDF,MTM,SCOPE,JSON,REPORT)
timed_read        = $(TIMED_PYTHON) $(SIM_TIMED_LOG) --log $(1) --status $(2) --ended $(3) --sdf $(4) --mtm $(5) \
                    --scope $(6) --macro-cell $(SRAM_MASTER) --out $(7) $(if $(8),--report $(8))

# ----------------------------------------------------------------------------
# Timed BIST run
# ----------------------------------------------------------------------------

# The bench's BIST run on the final netlist with the SDF of each corner, at
# the core period, with every timing check of the kit's models on
TIMED_DIR        ?= build/timed
TIMED_PERIOD     ?= $(BENCH_PERIOD)
TIMED_BENCH_ARGS ?=
TIMED_TIMEOUT    ?= 1800
TIMED_SCOPE      := $(TB_TOP).dut
TIMED_INCLUDE     = $(TIMED_DIR)/timed_bench.svh
TIMED_EXEMPT      = $(TIMED_DIR)/exemptions.tsv
TIMED_SOURCES     = $(TIMED_MODELS) $(TIMED_NETLIST) $(TB_FILES)

# Synchronizer first stages, the chain heads on the scan input pads and the
# probed SRAM, found in the netlist
$(TIMED_INCLUDE): $(TIMED_NETLIST) scripts/timed_bench.py scripts/timed_netlist.py $(RTL_FILES)
	@mkdir -p $(TIMED_DIR)
	$(TIMED_PYTHON) scripts/timed_bench.py --netlist $(TIMED_NETLIST) --rtl $(RTL_FILES) \
	  --include $@ --exemptions $(TIMED_EXEMPT)

# Timed run, its annotation summary, its checks and the verdict of one
# corner: corner, SDF, core period, folder. The run's time-out counts as a
# failure.
#
# Three groups of checks are exempt, and every other violation fails the run.
# Every check of the first flop of each synchronizer (sync_2ff, reset_sync)
# is dropped, since it samples fe_clk, hc_clk or rst_n signals at any phase
# by design; the second flop keeps its checks. The scan data pins of the 16
# chain heads, which the fe_bits and fe_wob pads drive, are held low, so
# their checks see no event; scan_en is low in the BIST run and the scan
# constraints leave these paths to shift mode. Violations at clock edges
# before the first release of rst_n are counted apart, because the bench
# asserts it at 1 ns from an unknown state while the clocks run, so that the
# clears reach data pins next to a clock edge while every flop is cleared.
define timed_run
@mkdir -p $(4)
@rm -f $(4)/run.status $(4)/checks.tsv $(4)/timing.json
@start=$$(date +%s); \
timeout $(TIMED_TIMEOUT) $(TIMED_RUN) $(SIM_RUN) $(SIM_TIMED_OPTIONS) $(call sim_threads,1) \
  $(call sim_sdf,$(TIMED_MTM_$(1)),$(TIMED_SCOPE),$(2)) $(call sim_check_report,$(4)/checks.tsv) \
  $(call sim_status,$(4)/run.status) \
  +incdir+$(TIMED_DIR) --top $(TB_TOP) --top timed_bist $(TIMED_SOURCES) tb/timed_bist.sv \
  +test=bist +period_ns=$(3) $(TIMED_BENCH_ARGS) > $(4)/run.log 2>&1; \
status=$$?; \
echo "TIMED $(1) BIST run at $(3) ns: $$(( $$(date +%s) - start )) s, exit status $$status"; \
$(call timed_read,$(4)/run.log,$(4)/run.status,finish,$(2),$(TIMED_MTM_$(1)),$(TIMED_SCOPE),$(4)/timing.json,$(4)/checks.tsv) \
  || status=1; \
grep -h '^\[.* us\] BIST\|^BENCH' $(4)/run.log; \
$(TIMED_PYTHON) scripts/timed_verdict.py --label $(1) --status $$status --log $(4)/run.log \
  --timing $(4)/timing.json --exemptions $(TIMED_EXEMPT) --include $(TIMED_INCLUDE) --sdf $(2)
endef

timed-bist:
	$(MAKE) --no-print-directory -j2 timed-bist-slow timed-bist-fast

timed-bist-slow timed-bist-fast: timed-bist-%: $(SDF_DIR)/$(TOP)_%.sdf $(TIMED_INCLUDE)
	$(call timed_run,$*,$<,$(TIMED_PERIOD),$(TIMED_DIR)/$*)

# The same run at slow with a core period below the SRAM's access time alone
# (7.27 ns at least in its slow Liberty) must fail with a BIST miscompare and
# timing check violations outside the exemptions, after an annotation that
# passed. The testbench's rates stay those of the design's period, since it
# refuses rates derived for a core faster than 8.0 ns.
TIMED_CASE_PERIOD ?= 7.0
TIMED_CASE_DIR    ?= build/timed_case

timed-bist-case:
	@mkdir -p $(TIMED_CASE_DIR)
	@$(MAKE) --no-print-directory timed-bist-slow TIMED_PERIOD=$(TIMED_CASE_PERIOD) TIMED_DIR=$(TIMED_CASE_DIR) \
	  TIMED_BENCH_ARGS=+rates_period_ns=$(BENCH_PERIOD) \
	  > $(TIMED_CASE_DIR)/case.log 2>&1; status=$$?; \
	grep -h '^SDF LANDING\|^TIMED slow BIST run\|^TIMED slow checks' $(TIMED_CASE_DIR)/case.log; \
	grep -h 'after BIST: fail map' $(TIMED_CASE_DIR)/slow/run.log; \
	echo "flops with violations outside the exemptions: $$(grep -c '^TIMED VIOLATION slow ' $(TIMED_CASE_DIR)/case.log)"; \
	if [ $$status -eq 0 ]; then echo "FAIL  timed-bist-case: the run at $(TIMED_CASE_PERIOD) ns passed"; exit 1; fi; \
	grep -q '^SDF LANDING' $(TIMED_CASE_DIR)/case.log && ! grep -q '^FAIL  sim_timed_log' $(TIMED_CASE_DIR)/case.log \
	  && grep -q '^TIMED slow probe' $(TIMED_CASE_DIR)/case.log \
	  && grep -qE '^BENCH FAIL .*after BIST: fail map [0-9a-f]*[1-9a-f]' $(TIMED_CASE_DIR)/slow/run.log \
	  && grep -q '^TIMED VIOLATION slow ' $(TIMED_CASE_DIR)/case.log \
	  || { echo "FAIL  timed-bist-case: the run failed, but not with a BIST miscompare and timing violations"; exit 1; }
	@echo "PASS  timed-bist-case: the run at $(TIMED_CASE_PERIOD) ns fails with a BIST miscompare and timing violations"

# The annotation summary of a copy of the slow SDF with one instance renamed
# must fail
TIMED_LANDING_CASE ?= build/timed_landing_case

timed-landing-case: $(SDF_DIR)/$(TOP)_slow.sdf
	@rm -rf $(TIMED_LANDING_CASE) && mkdir -p $(TIMED_LANDING_CASE)
	@number=$$($(case_buffer)); \
	test -n "$$number" || { echo "FAIL  timed-landing-case: no repair buffer of u_core in $(TIMED_NETLIST)"; exit 1; }; \
	sed "s|(INSTANCE u_core\\\\/rebuffer$$number)|(INSTANCE u_core\\\\/rebuffer$${number}_missing)|" $< > $(TIMED_LANDING_CASE)/renamed.sdf; \
	grep -q "rebuffer$${number}_missing" $(TIMED_LANDING_CASE)/renamed.sdf || { echo "FAIL  timed-landing-case: no instance renamed"; exit 1; }
	@$(TIMED_RUN) $(SIM_RUN) $(SIM_TIMED_OPTIONS) $(call sim_threads,1) $(SIM_ANNOTATE_ONLY) \
	  $(call sim_sdf,max,$(TIMED_SCOPE),$(TIMED_LANDING_CASE)/renamed.sdf) \
	  $(call sim_status,$(TIMED_LANDING_CASE)/landing.status) --top $(TB_TOP) $(TIMED_SOURCES) +test=bist \
	  > $(TIMED_LANDING_CASE)/landing.log 2>&1; \
	$(call timed_read,$(TIMED_LANDING_CASE)/landing.log,$(TIMED_LANDING_CASE)/landing.status,timeout,$(TIMED_LANDING_CASE)/renamed.sdf,max,$(TIMED_SCOPE),$(TIMED_LANDING_CASE)/landing.json) \
	  > $(TIMED_LANDING_CASE)/judge.log 2>&1 \
	  && { echo "FAIL  timed-landing-case: the summary passed an SDF with an unknown instance"; exit 1; }; \
	cat $(TIMED_LANDING_CASE)/judge.log; \
	grep -q '^FAIL .*cells not matched: 1 (1 not found' $(TIMED_LANDING_CASE)/judge.log \
	  || { echo "FAIL  timed-landing-case: the summary failed for another reason"; exit 1; }
	@echo "PASS  timed-landing-case: the summary fails on an SDF instance that the netlist lacks"

.PHONY: timed-bist timed-bist-slow timed-bist-fast timed-bist-case timed-landing-case

-include scripts/timed_scan.mk

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Every part runs, with its wall time, and the summary fails if any did
TIMED_SIMS       := timed-bist timed-scan-slow timed-scan-fast timed-patterns-slow timed-patterns-fast
TIMED_CASES      := timed-bist-case sdf-case timed-landing-case timed-scan-case timed-check-case \
                    timed-summary-case

timed-sims timed-cases:
	@failed=; times=; \
	for part in $(if $(filter timed-sims,$@),$(TIMED_SIMS),$(TIMED_CASES)); do \
	  start=$$(date +%s); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$part || failed="$$failed $$part"; \
	  times="$$times $$part $$(( $$(date +%s) - start )) s,"; \
	done; \
	echo "$@ wall times:$${times%,} on CPUs $(TIMED_CPUS)"; \
	if [ -n "$$failed" ]; then echo "$@ FAIL:$$failed"; exit 1; fi; \
	echo "$@ PASS"

# The summary over a part that fails, the flush on the slow delays times 4,
# must fail and name that part
TIMED_SUMMARY_CASE ?= build/timed_summary_case

timed-summary-case: $(SDF_DIR)/$(TOP)_slow.sdf
	@rm -rf $(TIMED_SUMMARY_CASE) && mkdir -p $(TIMED_SUMMARY_CASE)/sdf
	@$(TIMED_RUN) $(TIMED_PYTHON) tests/cases/timing/scale_sdf.py $< --factor 4 --out $(TIMED_SUMMARY_CASE)/sdf/$(TOP)_slow.sdf
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory timed-sims TIMED_SIMS=timed-scan-slow \
	  SDF_DIR=$(TIMED_SUMMARY_CASE)/sdf TIMED_SCAN_DIR=$(TIMED_SUMMARY_CASE)/scan > $(TIMED_SUMMARY_CASE)/case.log 2>&1 \
	  && { echo "FAIL  timed-summary-case: timed-sims passed a part that failed"; exit 1; }; \
	grep -h '^timed-sims' $(TIMED_SUMMARY_CASE)/case.log; \
	grep -qx 'timed-sims FAIL: timed-scan-slow' $(TIMED_SUMMARY_CASE)/case.log \
	  || { echo "FAIL  timed-summary-case: the summary does not name timed-scan-slow"; exit 1; }
	@echo "PASS  timed-summary-case: timed-sims fails and names the part that failed"

.PHONY: timed-sims timed-cases timed-summary-case
