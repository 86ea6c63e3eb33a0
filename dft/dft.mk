# ============================================================================
# dft.mk   Stuck-at scan patterns and their coverage report
# ============================================================================

ATPG_NETLIST   ?= build/be/results/final.v
ATPG_DEF       ?= build/be/results/final.def
ATPG_DIR       ?= build/atpg
ATPG_KIT       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_LIBERTY   ?= $(ATPG_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_IO_LIB    ?= $(ATPG_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
ATPG_SRAM_LIB  ?= $(ATPG_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
ATPG_CPUS      ?= 0-3
ATPG_THREADS   ?= 4
ATPG_SEED      ?= 1
ATPG_MIN_TC    ?= 95
ATPG_FLAGS     ?=
ATPG_PYTHON    ?= python3
ATPG_CXX       ?= g++
ATPG_CXXFLAGS  ?= -std=c++17 -O2 -Wall -pthread

ATPG_SOURCES   := $(wildcard dft/atpg/*.cpp)
ATPG_HEADERS   := $(wildcard dft/atpg/*.h)
ATPG_BIN       := $(ATPG_DIR)/atpg
ATPG_LIBS       = --liberty $(ATPG_LIBERTY) --io-liberty $(ATPG_IO_LIB) --sram-liberty $(ATPG_SRAM_LIB)
ATPG_CASES     := tests/cases/dft

.PHONY: patterns atpg-case atpg-sram-case atpg-bad-case atpg-coverage-case atpg-checks

# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------

$(ATPG_BIN): $(ATPG_SOURCES) $(ATPG_HEADERS)
	mkdir -p $(ATPG_DIR)
	taskset -c $(ATPG_CPUS) $(ATPG_CXX) $(ATPG_CXXFLAGS) -o $@ $(ATPG_SOURCES)

# ----------------------------------------------------------------------------
# Patterns of the released netlist
# ----------------------------------------------------------------------------

patterns: $(ATPG_BIN)
	@for f in $(ATPG_NETLIST) $(ATPG_DEF) $(ATPG_LIBERTY) $(ATPG_IO_LIB) $(ATPG_SRAM_LIB); do \
	  test -f $$f || { echo "FAIL  patterns: no $$f"; exit 1; }; done
	taskset -c $(ATPG_CPUS) $(ATPG_BIN) --netlist $(ATPG_NETLIST) --def $(ATPG_DEF) $(ATPG_LIBS) \
	  --out $(ATPG_DIR) --threads $(ATPG_THREADS) --seed $(ATPG_SEED) $(ATPG_FLAGS) > $(ATPG_DIR)/atpg.log 2>&1; \
	  status=$$?; cat $(ATPG_DIR)/atpg.log; exit $$status
	$(ATPG_PYTHON) dft/coverage_report.py --dir $(ATPG_DIR) --netlist $(ATPG_NETLIST) --min-test-coverage $(ATPG_MIN_TC)

# ----------------------------------------------------------------------------
# Own cases: classes of two small netlists, and a netlist that must be refused
# ----------------------------------------------------------------------------

atpg-case: $(ATPG_BIN)
	$(ATPG_PYTHON) dft/check_case.py --atpg $(ATPG_BIN) --netlist $(ATPG_CASES)/small_chip.v \
	  --expected $(ATPG_CASES)/small_chip.expected.tsv --work $(ATPG_DIR)_case $(ATPG_LIBS)

atpg-sram-case: $(ATPG_BIN)
	$(ATPG_PYTHON) dft/check_case.py --atpg $(ATPG_BIN) --netlist $(ATPG_CASES)/small_chip_sram.v \
	  --expected $(ATPG_CASES)/small_chip_sram.expected.tsv --work $(ATPG_DIR)_sram_case $(ATPG_LIBS)

atpg-bad-case: $(ATPG_BIN)
	$(ATPG_PYTHON) dft/check_case.py --atpg $(ATPG_BIN) --netlist $(ATPG_CASES)/small_chip_unknown_cell.v \
	  --refused "unknown cell" --work $(ATPG_DIR)_bad_case $(ATPG_LIBS)

# The report of the small case against an unreachable minimum must fail
atpg-coverage-case: atpg-case
	@if $(ATPG_PYTHON) dft/coverage_report.py --dir $(ATPG_DIR)_case --netlist $(ATPG_CASES)/small_chip.v \
	    --min-test-coverage 100.01 > $(ATPG_DIR)_case/min_case.log 2>&1; then \
	  echo "FAIL  atpg-coverage-case: a test coverage over 100 % passed"; exit 1; fi
	@grep -q 'is below 100.01 %' $(ATPG_DIR)_case/min_case.log || \
	  { cat $(ATPG_DIR)_case/min_case.log; echo "FAIL  atpg-coverage-case: the report failed for another reason"; exit 1; }
	@echo "PASS  atpg-coverage-case: the coverage report fails below its minimum"

atpg-checks: atpg-case atpg-sram-case atpg-bad-case atpg-coverage-case

# ----------------------------------------------------------------------------
# Fault injection
# ----------------------------------------------------------------------------

# Undetected faults of the pattern bench's campaign come from the classes in
# which a failure can show; a tied fault cannot change the netlist's values
FAULT_CLASSES          ?= RE,AB,SR,BL,UD

# Chain-test (DI) faults drawn for each rule, shift-only (SH) faults, and
# the patterns replayed with each fault
FAULT_CHAIN_PER_RULE   ?= 3
FAULT_CHAIN_SHIFT_ONLY ?= 3
FAULT_CHAIN_PATTERNS   ?= 20
FAULT_CHAIN_DIR        ?= $(PATTERN_DIR)/chain_injection
FAULT_CHAIN_CASE       ?= tests/cases/dft_bench/chain_miss.tsv

FAULT_CHAIN_ARGS        = $(PATTERN_ARGS) --stil $(PATTERN_STIL) --patterns $(FAULT_CHAIN_PATTERNS) \
                          --jobs $(PATTERN_JOBS) --seed $(FAULT_SEED)

.PHONY: fault-chain-injection fault-chain-case

fault-chain-injection:
	$(PATTERN_RUN) $(PATTERN_PYTHON) scripts/pattern_run.py $(FAULT_CHAIN_ARGS) --chain-campaign $(PATTERN_FAULTS) \
	  --per-rule $(FAULT_CHAIN_PER_RULE) --shift-only $(FAULT_CHAIN_SHIFT_ONLY) --work $(FAULT_CHAIN_DIR)
	@test -s $(FAULT_CHAIN_DIR)/chain_injection.txt && test -s $(FAULT_CHAIN_DIR)/chain_injection.json || \
	  { echo "FAIL  fault-chain-injection: no table in $(FAULT_CHAIN_DIR)"; exit 1; }

# A listed fault that changes nothing must come out as a miss and fail the
# campaign, beside a stuck scan input that the chain shift run catches
fault-chain-case:
	@rm -rf $(FAULT_CHAIN_DIR)_case && mkdir -p $(FAULT_CHAIN_DIR)_case
	@if $(PATTERN_RUN) $(PATTERN_PYTHON) scripts/pattern_run.py $(FAULT_CHAIN_ARGS) --chain-list $(FAULT_CHAIN_CASE) \
	    --work $(FAULT_CHAIN_DIR)_case > $(FAULT_CHAIN_DIR)_case/campaign.log 2>&1; then \
	  cat $(FAULT_CHAIN_DIR)_case/campaign.log; \
	  echo "FAIL  fault-chain-case: the campaign passed a fault that changes nothing"; exit 1; fi
	@cat $(FAULT_CHAIN_DIR)_case/campaign.log
	@grep -q '^FAIL  pattern_run: runs 00 missed; ' $(FAULT_CHAIN_DIR)_case/campaign.log && \
	 grep -q '^01 .*caught by flush' $(FAULT_CHAIN_DIR)_case/chain_injection.txt || \
	  { echo "FAIL  fault-chain-case: the campaign failed, but not on the one miss"; exit 1; }
	@echo "PASS  fault-chain-case: the fault that changes nothing is reported as a miss and fails the campaign"
