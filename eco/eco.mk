# ============================================================================
# eco.mk   Metal-only supply strap ECO on the routed release
# ============================================================================

ECO_NAME         := efmd_chip_eco1
ECO_DIR          ?= build/eco1
ECO_CPUS         ?= $(BACKEND_CPUS)
ECO_THREADS      ?= $(BACKEND_THREADS)
ECO_GDS_CPUS     ?= $(ECO_CPUS)

ECO_RESULTS      := $(ECO_DIR)/results
ECO_REPORTS      := $(ECO_DIR)/reports
ECO_LOGS         := $(ECO_DIR)/logs
ECO_HASHES       := $(ECO_DIR)/hashes

# The release's routed database and the hot spots of its sign-off IR map
ECO_START        := $(BACKEND_RESULTS)/9_final.odb
ECO_SPOTS        := eco/hotspots.tsv
ECO_SCRIPTS      := eco/power_straps.tcl eco/settings.tcl $(ECO_SPOTS)

.PHONY: eco-straps eco-final eco-gds eco_force

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

eco_hash = $(foreach file,$(1),$(ECO_HASHES)/$(abspath $(file)).md5)

$(ECO_HASHES)/%.md5: eco_force
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_HASHES)/variables.txt: eco_force
	@mkdir -p $(@D)
	@echo '$(PNR_TOOL) $(ECO_THREADS) $(ECO_CPUS) $(PLATFORM_DIR)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_force:

ECO_STAGE_HASHES = $(ECO_HASHES)/variables.txt $(call eco_hash,$(BACKEND_COMMON) $(BACKEND_SDC))

$(call eco_hash,$(ECO_START)): $(ECO_START)
$(call eco_hash,$(BACKEND_SDC)): $(BACKEND_SDC)
$(call eco_hash,$(ECO_RESULTS)/1_straps.odb): $(ECO_RESULTS)/1_straps.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(1) log name, $(2) script, $(3) input database, $(4) more variables
define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(BACKEND_SDC) THREADS=$(ECO_THREADS) \
	LAYOUT_IN=$(3) LAYOUT_OUT=$@.new REPORTS=$(ECO_REPORTS) $(4) \
	taskset -c $(ECO_CPUS) $(call pnr_run,$(ECO_THREADS)) $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/runtime.txt
	@mv $@.new $@
endef

# Straps, via stacks and the signal nets routed again around them
$(ECO_RESULTS)/1_straps.odb: $(ECO_STAGE_HASHES) $(call eco_hash,$(ECO_SCRIPTS) flow/settings.tcl $(ECO_START))
	$(call eco_stage,straps,eco/power_straps.tcl,$(ECO_START),ECO_SPOTS=$(ECO_SPOTS))
	@grep '^ECO' $(ECO_LOGS)/straps.log | tail -6

# The release's final stage writes the DEF, netlist and SPEF files
$(ECO_RESULTS)/9_final.odb: $(ECO_STAGE_HASHES) $(call eco_hash,flow/finish.tcl $(ECO_RESULTS)/1_straps.odb)
	$(call eco_stage,final,flow/finish.tcl,$(ECO_RESULTS)/1_straps.odb, \
	  LAYOUT_DEF=$(ECO_RESULTS)/final.def LAYOUT_NETLIST=$(ECO_RESULTS)/final.v \
	  LAYOUT_SPEF=$(ECO_RESULTS)/final)
	@grep '^final:' $(ECO_LOGS)/final.log

# The release's GDS script and seal ring
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/9_final.odb $(BACKEND_RESULTS)/sealring.gds \
    flow/gds.py flow/gds.drc $(GDS_CELLS) $(GDS_LEFS) $(GDS_MAP)
	@mkdir -p $(ECO_DIR)/gds
	@start=$$(date +%s); \
	taskset -c $(ECO_GDS_CPUS) klayout -b -r flow/gds.py \
	  -rd layout_def=$(ECO_RESULTS)/final.def -rd out=$(abspath $@).new -rd layer_map=$(GDS_MAP) \
	  -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd seal=$(BACKEND_RESULTS)/sealring.gds \
	  -rd top=$(TOP) -rd fill_script=flow/gds.drc -rd work=$(abspath $(ECO_DIR))/gds \
	  > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }; \
	grep -q '^gds: wrote' $(ECO_LOGS)/gds.log || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/runtime.txt
	@mv $@.new $@

eco-straps: $(ECO_RESULTS)/1_straps.odb

eco-final: $(ECO_RESULTS)/9_final.odb

eco-gds: $(ECO_RESULTS)/final.gds

# The hot spot list, written from the release's sign-off IR map once its
# sign-off has run; ir-eco checks it against the release run at hand
eco-spots:
	$(OWN_PYTHON) scripts/ir_hotspots.py --ir-dir build/signoff/$(TOP)/ir \
	  --power build/signoff/$(TOP)/power/instances.tsv --def $(BACKEND_RESULTS)/final.def \
	  --lef $(OWN_LEFS) --tsv $(ECO_SPOTS) > /dev/null

.PHONY: eco-spots

# The supply grid around hot spot VDD-12 before and after the ECO, side by
# side, signal wires hidden
ECO_PICTURE_AREA ?= 2860 1420 3060 1620

eco-picture: $(ECO_RESULTS)/9_final.odb eco/picture.tcl
	@mkdir -p $(ECO_REPORTS)
	for stage in release eco; do \
	  def=$$( [ $$stage = release ] && echo $(BACKEND_RESULTS)/final.def || echo $(ECO_RESULTS)/final.def ); \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$$def AREA="$(ECO_PICTURE_AREA)" \
	  PICTURE=$(abspath $(ECO_REPORTS))/grid_$$stage.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit eco/picture.tcl > $(ECO_LOGS)/picture_$$stage.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/picture_$$stage.log; exit 1; }; \
	done
	convert $(ECO_REPORTS)/grid_release.png $(ECO_REPORTS)/grid_eco.png -resize 500x500 +append \
	  $(ECO_REPORTS)/grid_release_eco.png

.PHONY: eco-picture
