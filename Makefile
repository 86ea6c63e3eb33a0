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
