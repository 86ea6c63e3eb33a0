# ============================================================================
# tools.mk   Tool commands and options for synthesis, layout, simulation, equivalence
# ============================================================================

TOOL_THREADS     := 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL       := gatesyn
SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_EFFORT     ?= medium

# Modules kept as levels of the netlist, so that cells can be counted by unit
SYNTH_KEEP       ?= efmd_core clock_reset fe_capture wobble_channel sync_search \
                    efm_decoder frame_buffer host_link cmd_port mbist status_regs

# Pad cells must never serve as logic buffers. The others are barred as on the
# layout platform.
SYNTH_DONT_USE   := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

SYNTH_ENV         = SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL_FILES)' \
                    SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(STDCELL_LEF)' \
                    SYNTH_SDC='$(FLOW_SDC_SOURCE)' SYNTH_OUT='$(SYNTH_DIR)' \
                    SYNTH_KEEP='$(SYNTH_KEEP)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
                    SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(TOOL_THREADS)'

# Writes the netlist, reference, stages and reports to SYNTH_DIR, and prints
# the self-check and the timing estimate.
define SYNTH_RUN
$(SYNTH_ENV) $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
grep -h 'PROOF-001\|FLOW-040' $(SYNTH_DIR)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR_TOOL         := laypnr
PNR_HOOKS        := tools/layout_hooks.tcl
pnr_run           = env LAYOUT_HOOKS=$(abspath $(PNR_HOOKS)) $(PNR_TOOL) -exit -no_init -threads $(1)
PNR_RUN           = $(call pnr_run,$(TOOL_THREADS))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_TOOL         := poppy
SIM_RUN           = $(SIM_TOOL) sim

# Netlists run with the kit's cell models without their timing, which is
# zero in the kit; RTL runs take the SRAM model's functional view
SIM_NETLIST_OPTIONS ?= --timescale 1ns/1ps -nospecify
SIM_RTL_OPTIONS     ?= --timescale 1ns/1ps -DFUNCTIONAL

# Netlists with the layout's SDF keep every path delay and timing check of
# the kit models, with negative limits. A run given a check report only
# reports its violations, without unknowns on the notifiers, so that single
# flops can be exempted; a run without one would inject them.
SIM_TIMED_OPTIONS   ?= --timescale 1ns/1ps +neg_tchk
sim_threads          = --threads $(1)

# $(call sim_sdf,min|max,SCOPE,FILE): one SDF file on the chip's instance,
# with its summary line in the log
sim_sdf              = -sdf $(1):$(2)=$(3)
sim_check_report     = -tchk_report $(1)

# How a run ended, written to a file: ran and finish for $finish, stopped and
# timeout for the time-out
sim_status           = --status $(1) --status-ended

# Annotation alone, ended by the time-out at its first tick (exit status 1)
SIM_ANNOTATE_ONLY   := -timeout 1

# Reads and judges the SDF summary and the check report of those runs
SIM_TIMED_LOG       := tools/sim_timed_log.py

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_TOOL       := eqcheck
EQUIV_JOB        := tools/eqcheck.yaml
EQUIV_PADS       := tools/eqcheck_pads.v
EQUIV_DROPPED    := tools/eqcheck_dropped.py

# A case that must fail the proof passes on exit 1 with a counterexample
# alone: exit 2 is no answer, and a real fault can end there too.
EQUIV_REFUTED    := tools/eqcheck_refuted.py

EQUIV_BUDGET_S   ?= 3600
EQUIV_CLOCKS     := clk fe_clk hc_clk

# Inputs held during the proof. Once scan is stitched, give scan_en and
# test_mode as 0: the netlist then carries chains that the RTL ties off.
EQUIV_CONSTANTS  ?=

# Register matching: free, or paired one to one (the stricter claim)
EQUIV_REGISTERS  ?= free

comma            := ,
empty            :=
space            := $(empty) $(empty)
# The pad cells come from eqcheck_pads.v, so their library is left out
EQUIV_LIBS        = $(filter-out $(IO_SLOW),$(SLOW_LIBS))
EQUIV_LIB_LIST    = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'in/$(notdir $(lib))'))
EQUIV_CLOCK_LIST  = $(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))

# Findings of the reference that mark values the RTL leaves open; with any of
# them the job takes such values as free. Paired registers refuse dont_care,
# so a paired job is given EQUIV_GOLDEN_X=free.
EQUIV_OPEN_VALUES = grep -E '^(x|z|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$(TOP).ref.findings
EQUIV_GOLDEN_X   ?= $$($(EQUIV_OPEN_VALUES) > /dev/null && echo dont_care || echo free)

# Proves NETLIST against the reference of the last synthesis. eqcheck refuses
# inputs in its working folder and paths through links, so the job runs in the
# real folder of EQUIV_DIR with its inputs in in/. Only exit code 0 passes.
# Each synthesis stage is read on its own and instances the signal pads, so
# each gets the pad models appended. eqcheck leaves out a stage that it cannot
# read, and such a run fails here. A pass then lists the dropped instances.
define EQUIV_RUN
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
cp $(SYNTH_DIR)/$(TOP).ref.v $(SYNTH_DIR)/$(TOP).ref.v.boxes $(EQUIV_LIBS) $(EQUIV_PADS) $(EQUIV_DIR)/in/
cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
@echo "Values that the RTL leaves open:"; $(EQUIV_OPEN_VALUES) || echo none
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
for stage in $(EQUIV_DIR)/in/stages/*.v; do cat $(EQUIV_PADS) >> $$stage || exit 1; done
sed -e "s|@TOP@|$(TOP)|g" \
    -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
    -e "s|@CLOCKS@|$(EQUIV_CLOCK_LIST)|" \
    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
    -e "s|@REGISTERS@|$(EQUIV_REGISTERS)|" \
    -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
    -e "s|@THREADS@|$(TOOL_THREADS)|" \
    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -3 eqcheck.log; exit $$status
@if grep 'ladder left out' $(EQUIV_DIR)/eqcheck.log; then \
  echo "FAIL  equivalence: the synthesis stages were not read"; exit 1; fi
python3 $(EQUIV_DROPPED) $(EQUIV_DIR)
endef
