# ============================================================================
# backend.mk   Clock tree, routing, ECO, final views and GDS
# ============================================================================

BACKEND_DIR      ?= build/be
BACKEND_CPUS     ?= 0-7
BACKEND_THREADS  ?= 8

BACKEND_RESULTS  := $(BACKEND_DIR)/results
BACKEND_REPORTS  := $(BACKEND_DIR)/reports
BACKEND_LOGS     := $(BACKEND_DIR)/logs
BACKEND_HASHES   := $(BACKEND_DIR)/hashes

BACKEND_PLACED   := $(LAYOUT_RESULTS)/5_place.odb
BACKEND_SDC      ?= $(LAYOUT_SDC)

BACKEND_KIT      := $(addprefix $(PLATFORM_DIR)/, \
                      lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                      IHP_rcx_patterns.rules) \
                    $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
BACKEND_COMMON   := $(LAYOUT_COMMON) $(BACKEND_KIT)

GDS_LEFS         := $(filter %.lef,$(LAYOUT_KIT))
GDS_CELLS        := $(addprefix $(PLATFORM_DIR)/gds/, \
                      sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds $(SRAM_MASTER).gds)
GDS_MAP          := $(PLATFORM_DIR)/sg13g2.map
KIT_KLAYOUT      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING_SCRIPT  := $(KIT_KLAYOUT)/tech/scripts/sealring.py
GDS_CPUS         ?= $(BACKEND_CPUS)

.PHONY: cts groute route eco final gds backend_force

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# As in the front stages: a stage is redone when the content of an input
# changes, never on a new date alone.
backend_hash = $(foreach file,$(1),$(BACKEND_HASHES)/$(abspath $(file)).md5)

$(BACKEND_HASHES)/%.md5: backend_force
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND_HASHES)/variables.txt: backend_force
	@mkdir -p $(@D)
	@echo '$(PNR_TOOL) $(BACKEND_THREADS) $(BACKEND_CPUS) $(LAYOUT_OVERRIDES) $(PLATFORM_DIR)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

backend_force:

BACKEND_STAGE_HASHES = $(BACKEND_HASHES)/variables.txt \
                       $(call backend_hash,$(BACKEND_COMMON) $(BACKEND_SDC))

$(call backend_hash,$(BACKEND_PLACED)): $(BACKEND_PLACED)
$(call backend_hash,$(BACKEND_SDC)): $(BACKEND_SDC)
$(foreach stage,6_cts 7_global 8_route 8_eco, \
  $(eval $(call backend_hash,$(BACKEND_RESULTS)/$(stage).odb): $(BACKEND_RESULTS)/$(stage).odb))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(1) log name, $(2) script, $(3) input database, $(4) more variables
define backend_stage
	@mkdir -p $(BACKEND_RESULTS) $(BACKEND_REPORTS) $(BACKEND_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(BACKEND_SDC) LAYOUT_OVERRIDES=$(LAYOUT_OVERRIDES) \
	THREADS=$(BACKEND_THREADS) LAYOUT_IN=$(3) LAYOUT_OUT=$@.new \
	REPORTS=$(BACKEND_REPORTS) $(4) \
	taskset -c $(BACKEND_CPUS) $(call pnr_run,$(BACKEND_THREADS)) flow/$(2).tcl > $(BACKEND_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BACKEND_LOGS)/runtime.txt
	@mv $@.new $@
endef

$(BACKEND_RESULTS)/6_cts.odb: $(BACKEND_STAGE_HASHES) \
    $(call backend_hash,flow/cts.tcl $(BACKEND_PLACED))
	$(call backend_stage,cts,cts,$(BACKEND_PLACED))

$(BACKEND_RESULTS)/7_global.odb: $(BACKEND_STAGE_HASHES) \
    $(call backend_hash,flow/route.tcl flow/macro_antennas.tcl $(BACKEND_RESULTS)/6_cts.odb)
	$(call backend_stage,global_route,route,$(BACKEND_RESULTS)/6_cts.odb,ROUTE_PHASE=global)

$(BACKEND_RESULTS)/8_route.odb: $(BACKEND_STAGE_HASHES) \
    $(call backend_hash,flow/route.tcl $(BACKEND_RESULTS)/7_global.odb)
	$(call backend_stage,detail_route,route,$(BACKEND_RESULTS)/7_global.odb,ROUTE_PHASE=detail)

# The ECO repairs the routed layout on its extracted wires and routes the
# nets that it touched; its SPEF files go to spef/.
$(BACKEND_RESULTS)/8_eco.odb: $(BACKEND_STAGE_HASHES) \
    $(call backend_hash,flow/eco.tcl $(BACKEND_RESULTS)/8_route.odb)
	$(call backend_stage,eco,eco,$(BACKEND_RESULTS)/8_route.odb,SPEF_DIR=$(BACKEND_DIR)/spef)

# The final stage writes the DEF, netlist and SPEF files beside its database.
$(BACKEND_RESULTS)/9_final.odb: $(BACKEND_STAGE_HASHES) \
    $(call backend_hash,flow/finish.tcl $(BACKEND_RESULTS)/8_eco.odb)
	$(call backend_stage,final,finish,$(BACKEND_RESULTS)/8_eco.odb, \
	  LAYOUT_DEF=$(BACKEND_RESULTS)/final.def LAYOUT_NETLIST=$(BACKEND_RESULTS)/final.v \
	  LAYOUT_SPEF=$(BACKEND_RESULTS)/final)

cts: $(BACKEND_RESULTS)/6_cts.odb

groute: $(BACKEND_RESULTS)/7_global.odb

route: $(BACKEND_RESULTS)/8_route.odb

eco: $(BACKEND_RESULTS)/8_eco.odb

final: $(BACKEND_RESULTS)/9_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The seal ring is the kit's own, drawn to the die of the final DEF. The
# kit's script writes the time of day into the GDS, so its dates are set to
# zero afterwards, as flow/gds.py writes them.
$(BACKEND_RESULTS)/sealring.gds: $(BACKEND_RESULTS)/9_final.odb $(SEALRING_SCRIPT) flow/gds_dates.py
	@size=$$(awk '/^DIEAREA/ { print $$7 / 1000 " " $$8 / 1000; exit }' $(BACKEND_RESULTS)/final.def); \
	set -- $$size; \
	KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 taskset -c $(GDS_CPUS) \
	  klayout -n sg13g2 -zz -r $(SEALRING_SCRIPT) -rd width=$$1 -rd height=$$2 \
	  -rd output=$(abspath $@).new > $(BACKEND_LOGS)/sealring.log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/sealring.log; exit 1; }
	python3 flow/gds_dates.py $@.new
	@mv $@.new $@

$(BACKEND_RESULTS)/final.gds: $(BACKEND_RESULTS)/9_final.odb $(BACKEND_RESULTS)/sealring.gds \
    flow/gds.py flow/gds.drc $(GDS_CELLS) $(GDS_LEFS) $(GDS_MAP)
	@mkdir -p $(BACKEND_DIR)/gds
	@start=$$(date +%s); \
	taskset -c $(GDS_CPUS) klayout -b -r flow/gds.py \
	  -rd layout_def=$(BACKEND_RESULTS)/final.def -rd out=$(abspath $@).new -rd layer_map=$(GDS_MAP) \
	  -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd seal=$(BACKEND_RESULTS)/sealring.gds \
	  -rd top=$(TOP) -rd fill_script=flow/gds.drc -rd work=$(abspath $(BACKEND_DIR))/gds \
	  > $(BACKEND_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/gds.log; exit 1; }; \
	grep -q '^gds: wrote' $(BACKEND_LOGS)/gds.log || { tail -20 $(BACKEND_LOGS)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(BACKEND_LOGS)/runtime.txt
	@mv $@.new $@

gds: $(BACKEND_RESULTS)/final.gds
