# ============================================================================
# layout.mk   Floorplan and placement stages of the chip layout
# ============================================================================

LAYOUT_DIR       ?= build/pnr
LAYOUT_NETLIST   ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_SDC       ?= $(SYNTH_DIR)/$(TOP).sdc
LAYOUT_OVERRIDES ?=
LAYOUT_CPUS      ?= 8-11

LAYOUT_RESULTS   := $(LAYOUT_DIR)/results
LAYOUT_REPORTS   := $(LAYOUT_DIR)/reports
LAYOUT_LOGS      := $(LAYOUT_DIR)/logs
LAYOUT_HASHES    := $(LAYOUT_DIR)/hashes

LAYOUT_KIT       := $(addprefix $(PLATFORM_DIR)/, \
                      lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef lef/sg13g2_io.lef \
                      lef/bondpad_70x70.lef lef/$(SRAM_MASTER).lef \
                      lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      lib/sg13g2_io_slow_1p08V_3p0V_125C.lib) \
                    $(SRAM_SLOW)
LAYOUT_COMMON    := flow/settings.tcl flow/libraries.tcl $(LAYOUT_OVERRIDES) $(LAYOUT_KIT)

.PHONY: floorplan place layout_check layout_picture layout_force

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage depends on the hash files of its inputs. Each hash file is
# rewritten only when the content it records changes, so a stage is redone
# on new content and never on a new date alone.
layout_hash = $(foreach file,$(1),$(LAYOUT_HASHES)/$(abspath $(file)).md5)

$(LAYOUT_HASHES)/%.md5: layout_force
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The tool command and the stage's variables count as an input too.
$(LAYOUT_HASHES)/variables.txt: layout_force
	@mkdir -p $(@D)
	@echo '$(PNR_RUN) $(LAYOUT_CPUS) $(LAYOUT_OVERRIDES) $(PLATFORM_DIR)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

layout_force:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(1) stage script, $(2) input database or empty; the stage writes
# LAYOUT_OUT and, where it saves one, LAYOUT_DEF beside it.
define layout_stage
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_OVERRIDES=$(LAYOUT_OVERRIDES) \
	LAYOUT_IN=$(2) LAYOUT_OUT=$@.new LAYOUT_DEF=$(basename $@).def REPORTS=$(LAYOUT_REPORTS) \
	taskset -c $(LAYOUT_CPUS) $(PNR_RUN) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_LOGS)/runtime.txt
	@mv $@.new $@
endef

LAYOUT_STAGE_HASHES = $(LAYOUT_HASHES)/variables.txt $(call layout_hash,$(LAYOUT_COMMON))

# Files made by other rules are made before they are hashed.
$(call layout_hash,$(LAYOUT_NETLIST)): $(LAYOUT_NETLIST)
$(call layout_hash,$(LAYOUT_SDC)): $(LAYOUT_SDC)
$(foreach stage,1_floorplan 2_macros 3_scan 4_pdn, \
  $(eval $(call layout_hash,$(LAYOUT_RESULTS)/$(stage).odb): $(LAYOUT_RESULTS)/$(stage).odb))

$(LAYOUT_RESULTS)/1_floorplan.odb: $(LAYOUT_STAGE_HASHES) \
    $(call layout_hash,flow/floorplan.tcl $(LAYOUT_NETLIST))
	$(call layout_stage,floorplan,)

$(LAYOUT_RESULTS)/2_macros.odb: $(LAYOUT_STAGE_HASHES) \
    $(call layout_hash,flow/macros.tcl $(LAYOUT_RESULTS)/1_floorplan.odb)
	$(call layout_stage,macros,$(LAYOUT_RESULTS)/1_floorplan.odb)

$(LAYOUT_RESULTS)/3_scan.odb: $(LAYOUT_STAGE_HASHES) \
    $(call layout_hash,flow/scan_replace.tcl $(LAYOUT_RESULTS)/2_macros.odb)
	$(call layout_stage,scan_replace,$(LAYOUT_RESULTS)/2_macros.odb)

$(LAYOUT_RESULTS)/4_pdn.odb: $(LAYOUT_STAGE_HASHES) \
    $(call layout_hash,flow/pdn.tcl $(LAYOUT_RESULTS)/3_scan.odb)
	$(call layout_stage,pdn,$(LAYOUT_RESULTS)/3_scan.odb)

$(LAYOUT_RESULTS)/5_place.odb: $(LAYOUT_STAGE_HASHES) \
    $(call layout_hash,flow/place.tcl flow/spares.tcl $(LAYOUT_SDC) $(LAYOUT_RESULTS)/4_pdn.odb)
	$(call layout_stage,place,$(LAYOUT_RESULTS)/4_pdn.odb)

floorplan: $(LAYOUT_RESULTS)/4_pdn.odb

place: $(LAYOUT_RESULTS)/5_place.odb

# ----------------------------------------------------------------------------
# Check and picture
# ----------------------------------------------------------------------------

# Beside the layout itself, the constraints must leave no endpoint untimed
# and name nothing that the netlist lacks.
layout_check: $(LAYOUT_RESULTS)/5_place.odb flow/check_layout.py
	python3 flow/check_layout.py --def $(LAYOUT_RESULTS)/5_place.def \
	  $(addprefix --settings ,flow/settings.tcl $(LAYOUT_OVERRIDES)) \
	  $(addprefix --lef ,$(filter %.lef,$(LAYOUT_KIT))) --placed > $(LAYOUT_REPORTS)/check_layout.rpt; \
	  status=$$?; cat $(LAYOUT_REPORTS)/check_layout.rpt; exit $$status
	@# ho_clk carries the forwarded clock clk_ho, the reference of the host
	@# outputs' budgets, and so has no budget of its own. The spare flops
	@# have their clock pins tied low, which the timer reports as unclocked.
	@# Any other unconstrained endpoint or unclocked register fails.
	@if grep -v -x -e 'Warning: There is 1 unconstrained endpoint.' -e '  ho_clk' \
	    -e 'Warning: There are [0-9]* unclocked register/latch pins.' -e '  spare_[a-z0-9]*_flop_[0-9]*/CLK' \
	    $(LAYOUT_REPORTS)/check_setup.rpt | grep -q .; then \
	  cat $(LAYOUT_REPORTS)/check_setup.rpt; echo "layout: constraints leave gaps"; exit 1; fi
	@if grep -E 'STA-0(349|363|366|47[0-9])' $(LAYOUT_LOGS)/place.log; then \
	  echo "layout: constraints name objects that the netlist lacks"; exit 1; fi
	@echo "layout: constraints complete"

# The picture is drawn at 1 um a pixel, so that the cells show, and scaled
# to about 800 pixels.
layout_picture: $(LAYOUT_RESULTS)/5_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(LAYOUT_RESULTS)/5_place.def \
	PICTURE=$(abspath $(LAYOUT_REPORTS))/place_full.png \
	QT_QPA_PLATFORM=offscreen taskset -c $(LAYOUT_CPUS) openroad -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }
	convert $(LAYOUT_REPORTS)/place_full.png -resize 800x800 $(LAYOUT_REPORTS)/place.png
