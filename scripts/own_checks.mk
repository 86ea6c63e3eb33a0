# ============================================================================
# own_checks.mk   Project checks beside the sign-off command
# ============================================================================

OWN_DIR          ?= build/own
OWN_CPUS         ?= 12-14
OWN_RUN          := taskset -c $(OWN_CPUS)
OWN_PYTHON       ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Final views by default; a tree-stage database serves the clock checks too
OWN_RESULTS      ?= build/be/results
OWN_NETLIST      ?= $(OWN_RESULTS)/final.v
OWN_DEF          ?= $(OWN_RESULTS)/final.def
OWN_LAYOUT       ?= $(OWN_DEF)
OWN_CHAINS       ?= $(wildcard build/pnr/reports/scan_chains.rpt)
OWN_SIGNOFF      ?= build/signoff/$(TOP)

# Parasitics of the last sign-off run where it left them, else estimates
OWN_SPEF         ?= $(if $(wildcard $(OWN_SIGNOFF)/parasitics/*.spef),$(OWN_SIGNOFF)/parasitics/{corner}.spef)

OWN_PLATFORM     ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),$(FLOW_HOME)/platforms/ihp-sg13g2)
OWN_LEFS         ?= $(addprefix $(OWN_PLATFORM)/lef/, \
                      sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
                      RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
OWN_RC           ?= $(OWN_PLATFORM)/setRC.tcl
OWN_MODELS       ?= $(KIT_PADS) $(KIT_MODELS)
OWN_RTL          ?= $(RTL_FILES)
OWN_SDC          ?= $(wildcard constraints/*.sdc)

# Maps of each fix go to a folder of their own under runs/ir
OWN_IR_MAPS      ?= $(OWN_DIR)/ir

PINOUT_DOC       ?= doc/pinout.rst
PINOUT_INPUTS     = --settings flow/settings.tcl --rtl rtl/efmd_chip.sv \
                    --lefs $(addprefix $(OWN_PLATFORM)/lef/, sg13g2_io.lef bondpad_70x70.lef)

# Spare list of the integration notes, from the final DEF
SPARES_DOC       ?= doc/integration.rst
SPARES_PLACED    ?= $(LAYOUT_RESULTS)/5_place.def
SPARES_INPUTS     = --settings flow/settings.tcl --lefs $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef \
                    --doc $(SPARES_DOC) --def $(OWN_DEF) --placed $(SPARES_PLACED)

OWN_CHECKS       := own-scan \
                    own-xcheck \
                    own-clocks \
                    own-util \
                    own-ir \
                    own-clock-slew \
                    pinout-check \
                    spares-check

.PHONY: own-checks pinout spares $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

own-scan:
	$(OWN_RUN) $(OWN_PYTHON) scripts/scan_shift.py --netlist $(OWN_NETLIST) \
	  $(if $(OWN_CHAINS),--chains-report $(OWN_CHAINS)) --models $(OWN_MODELS) \
	  --simulator '$(SIM_RUN)' --options '$(SIM_NETLIST_OPTIONS)' --work $(OWN_DIR)/scan

own-xcheck:
	$(OWN_RUN) $(OWN_PYTHON) scripts/reset_xcheck.py --label rtl --sources $(OWN_RTL) --models $(OWN_MODELS) \
	  --simulator '$(SIM_RUN)' --options '$(SIM_RTL_OPTIONS)' --work $(OWN_DIR)/xcheck
	$(OWN_RUN) $(OWN_PYTHON) scripts/reset_xcheck.py --label netlist --sources $(OWN_NETLIST) --models $(OWN_MODELS) \
	  --simulator '$(SIM_RUN)' --options '$(SIM_NETLIST_OPTIONS)' --work $(OWN_DIR)/xcheck

own-clocks:
	$(OWN_RUN) $(OWN_PYTHON) scripts/clock_tree.py --layout $(OWN_LAYOUT) --lefs $(OWN_LEFS) --rc $(OWN_RC) \
	  $(if $(OWN_SPEF),--spef '$(OWN_SPEF)') --tool '$(PNR_RUN)' --work $(OWN_DIR)/clocks

own-util:
	$(OWN_PYTHON) scripts/utilization.py --def $(OWN_DEF) --lef $(OWN_LEFS) --settings flow/settings.tcl

own-ir:
	$(OWN_PYTHON) scripts/ir_map.py --ir-dir $(OWN_SIGNOFF)/ir --out $(OWN_IR_MAPS)

own-clock-slew:
	$(OWN_RUN) $(OWN_PYTHON) scripts/clock_slew.py --sdc $(OWN_SDC) --layout $(OWN_LAYOUT) --lefs $(OWN_LEFS) \
	  --rc $(OWN_RC) $(if $(OWN_SPEF),--spef '$(OWN_SPEF)') --tool '$(PNR_RUN)' --work $(OWN_DIR)/clock_slew

# The pads of the layout against the settings and the pinout document
pinout-check:
	$(OWN_PYTHON) scripts/pinout.py $(PINOUT_INPUTS) --doc $(PINOUT_DOC) --check $(OWN_DEF)

# The spare cells of the layout: mix, ties, open outputs, moves since
# placement, and their list in the integration notes
spares-check:
	$(OWN_PYTHON) scripts/spare_list.py $(SPARES_INPUTS) --check

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

pinout:
	$(OWN_PYTHON) scripts/pinout.py $(PINOUT_INPUTS) --doc $(PINOUT_DOC)

spares:
	$(OWN_PYTHON) scripts/spare_list.py $(SPARES_INPUTS)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Every check runs, and the summary fails if any of them did
own-checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"
