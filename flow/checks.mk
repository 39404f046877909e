# Project checks beside sign-off

SHELL := /bin/bash
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
CHECKS_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 3
DB ?= $(BUILD)/flow/final/zabrze_scd.odb

# The final database takes the parasitics extracted after the ECO, and earlier stages have none
SPEF_DIR ?= $(if $(filter %/final/zabrze_scd.odb,$(DB)),$(patsubst %/final/zabrze_scd.odb,%/pins_hold,$(DB)))
RTL ?= rtl

export FLOW_HOME PDK_ROOT CHECK_THREADS

.PHONY: scan-flush four-state profile-loop own-checks cell-classes

# Shift patterns through every chain of the layout netlist
scan-flush:
	scripts/scan_flush.sh $(DB) $(CHECKS_BUILD)/scan_flush

# Reset both domains and look for unknown outputs and read data
four-state:
	scripts/four_state.sh $(RTL) $(CHECKS_BUILD)/four_state

# Time the profile running sums at both corners
# A run that stops without a verdict gets one here, so that a crash never reads as a pass.
profile-loop:
	rm -rf $(CHECKS_BUILD)/profile_loop
	mkdir -p $(CHECKS_BUILD)/profile_loop
	@set -o pipefail; PROFILE_LOOP_DB=$(DB) PROFILE_LOOP_DIR=$(CHECKS_BUILD)/profile_loop \
		PROFILE_LOOP_SPEF_SLOW=$(if $(SPEF_DIR),$(SPEF_DIR)/zabrze_scd_slow.spef) \
		PROFILE_LOOP_SPEF_FAST=$(if $(SPEF_DIR),$(SPEF_DIR)/zabrze_scd_fast.spef) \
		openroad -no_init -exit -threads $(CHECK_THREADS) scripts/profile_loop.tcl 2>&1 \
		| tee $(CHECKS_BUILD)/profile_loop/profile_loop.log; \
	status=$$?; \
	if ! grep -q '^profile_loop: \(PASS\|FAIL\)' $(CHECKS_BUILD)/profile_loop/profile_loop.log; then \
		echo "profile_loop: FAIL openroad stopped without a verdict"; \
		exit 1; \
	fi; \
	exit $$status

# All three, each run even when another fails
own-checks:
	@failed=""; \
	for target in four-state scan-flush profile-loop; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "own-checks: FAIL$$failed"; \
		exit 1; \
	fi; \
	echo "own-checks: PASS four-state scan-flush profile-loop"

# Cells and cell area of the final database by class and by the stage that added them
# Not a check: the table is the one that the run records compare.
cell-classes:
	openroad -python -no_init -exit scripts/cell_classes.py $(BUILD)/flow $(BUILD)/flow/cell_classes.csv
