# ============================================================================
# model.mk   Reference model targets: code tables, test vectors, self-test
# ============================================================================

MODEL_PYTHON   ?= python3

.PHONY: tables vectors model-test

# ----------------------------------------------------------------------------
# Generated files (committed)
# ----------------------------------------------------------------------------

# model/efm_code.json, rtl/efmd_tables_pkg.sv and rtl/efm_decode_table.sv
tables:
	$(MODEL_PYTHON) model/tables.py

# tests/cases/*.hex; run 'make tables' first after a change of the code
vectors:
	$(MODEL_PYTHON) model/stimulus.py

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

model-test:
	$(MODEL_PYTHON) model/selftest.py
