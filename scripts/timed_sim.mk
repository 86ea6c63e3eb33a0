# ============================================================================
# timed_sim.mk   SDF of the final layout and timed netlist runs
# ============================================================================

TIMED_CPUS       ?= 7-10
TIMED_RUN        := taskset -c $(TIMED_CPUS)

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

# The layout tool stands in for no step here: it cannot read the sign-off
# database and leaves the reset tree without slews (tools/README.rst).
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

.PHONY: sdf
