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
ATPG_FLAGS     ?=
ATPG_PYTHON    ?= python3
ATPG_CXX       ?= g++
ATPG_CXXFLAGS  ?= -std=c++17 -O2 -Wall -pthread

ATPG_SOURCES   := $(wildcard dft/atpg/*.cpp)
ATPG_HEADERS   := $(wildcard dft/atpg/*.h)
ATPG_BIN       := $(ATPG_DIR)/atpg
ATPG_LIBS       = --liberty $(ATPG_LIBERTY) --io-liberty $(ATPG_IO_LIB) --sram-liberty $(ATPG_SRAM_LIB)
ATPG_CASES     := tests/cases/dft

.PHONY: patterns atpg-case atpg-bad-case atpg-checks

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
	$(ATPG_PYTHON) dft/coverage_report.py --dir $(ATPG_DIR) --netlist $(ATPG_NETLIST)

# ----------------------------------------------------------------------------
# Own cases: classes of a small netlist, and a netlist that must be refused
# ----------------------------------------------------------------------------

atpg-case: $(ATPG_BIN)
	$(ATPG_PYTHON) dft/check_case.py --atpg $(ATPG_BIN) --netlist $(ATPG_CASES)/small_chip.v \
	  --expected $(ATPG_CASES)/small_chip.expected.tsv --work $(ATPG_DIR)_case $(ATPG_LIBS)

atpg-bad-case: $(ATPG_BIN)
	$(ATPG_PYTHON) dft/check_case.py --atpg $(ATPG_BIN) --netlist $(ATPG_CASES)/small_chip_unknown_cell.v \
	  --refused "unknown cell" --work $(ATPG_DIR)_bad_case $(ATPG_LIBS)

atpg-checks: atpg-case atpg-bad-case
