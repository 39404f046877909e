# Hand-off views

SHELL := /bin/bash
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
STA ?= sta
DB ?= $(BUILD)/flow/final/zabrze_scd.odb
VIEWS_BUILD ?= $(BUILD)/views
VIEWS_CHECK_DIR := $(VIEWS_BUILD)/check
VIEWS_THREADS := 3

export FLOW_HOME PDK_ROOT

VIEWS_GDS_SOURCE := $(dir $(DB))zabrze_scd.gds
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS_BUILD)/zabrze_scd,.gds .lef .v _pg.v \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).spef _$(corner).lib _$(corner)_min.lib) \
	$(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEWS_ENV = VIEWS_DB=$(DB) VIEWS_DIR=$(VIEWS_BUILD) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_THREADS=$(VIEWS_THREADS)

.PHONY: views views-check

views: $(VIEW_FILES) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(corner)_structure.log $(VIEWS_CHECK_DIR)/$(corner)_design.log) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(mode)_$(corner)_sdc.log))

views-check: views $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(corner)_compare.log)

# Run one openroad session with its log
# Its views are removed when it fails, so that a half-checked view is never taken as built.
define views_session
	@mkdir -p $(VIEWS_BUILD) $(VIEWS_CHECK_DIR)
	@echo "views: $(notdir $(2)) $(1)"
	set -o pipefail; $(VIEWS_ENV) $(1) $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) $(2) 2>&1 | tee $(3) \
		|| { rm -f $(4); exit 1; }
endef

# Run one check in sta, keeping its log only when it passes
# A session that ends without a verdict counts as failed.
define views_check
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views: check $(1)"
	set -o pipefail; $(VIEWS_ENV) $(1) $(STA) -no_init -exit flow/views_check.tcl 2>&1 | tee $@.part
	@grep -q '^views: PASS' $@.part || { echo "views: FAIL no verdict in $@.part"; exit 1; }
	@mv $@.part $@
endef

# Layout
$(VIEWS_BUILD)/zabrze_scd.gds: $(VIEWS_GDS_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(VIEWS_BUILD)/zabrze_scd.lef $(VIEWS_BUILD)/zabrze_scd.v $(VIEWS_BUILD)/zabrze_scd_pg.v &: $(DB) flow/views.tcl
	$(call views_session,,flow/views.tcl,$(VIEWS_BUILD)/abstract.log, \
		$(VIEWS_BUILD)/zabrze_scd.lef $(VIEWS_BUILD)/zabrze_scd.v $(VIEWS_BUILD)/zabrze_scd_pg.v)

# Parasitics and timing model, one corner a session
# The session sets block_model, so the functional constraints leave out their driving cells.
$(VIEWS_BUILD)/zabrze_scd_%.spef $(VIEWS_BUILD)/zabrze_scd_%.lib: $(DB) constraints/zabrze_scd_func.sdc flow/views_corner.tcl
	$(call views_session,VIEWS_CORNER=$* VIEWS_SOURCE_SDC=constraints/zabrze_scd_func.sdc,flow/views_corner.tcl, \
		$(VIEWS_BUILD)/corner_$*.log,$(VIEWS_BUILD)/zabrze_scd_$*.spef $(VIEWS_BUILD)/zabrze_scd_$*.lib \
		$(VIEWS_BUILD)/zabrze_scd_$*_min.lib)

# The minimum-delay model comes from the same session as the model
# Make takes this rule for it, whose stem is the shorter.
$(VIEWS_BUILD)/zabrze_scd_%_min.lib: $(VIEWS_BUILD)/zabrze_scd_%.lib
	@test -s $@ || { echo "views: FAIL $@ was not written with $<"; exit 1; }

# Mode constraints on the built tree
$(VIEWS_BUILD)/zabrze_scd_%.sdc: constraints/zabrze_scd_%.sdc $(DB) flow/views_sdc.tcl \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/zabrze_scd_$(corner).spef)
	$(call views_session,VIEWS_MODE=$* VIEWS_SOURCE_SDC=$<,flow/views_sdc.tcl,$(VIEWS_BUILD)/sdc_$*.log,$@)

# Pins and arcs of each model
$(VIEWS_CHECK_DIR)/%_structure.log: $(VIEWS_BUILD)/zabrze_scd_%.lib $(VIEWS_BUILD)/zabrze_scd_%_min.lib \
		$(VIEWS_BUILD)/zabrze_scd.v flow/views_check.tcl
	$(call views_check,VIEWS_CHECK=structure VIEWS_CORNER=$*)

# Port timing of the netlist and of the model
$(VIEWS_CHECK_DIR)/%_design.log: $(VIEWS_BUILD)/zabrze_scd.v $(VIEWS_BUILD)/zabrze_scd_%.spef flow/views_check.tcl
	$(call views_check,VIEWS_CHECK=design VIEWS_CORNER=$*)

$(VIEWS_CHECK_DIR)/%_compare.log: $(VIEWS_CHECK_DIR)/%_design.log $(VIEWS_CHECK_DIR)/%_structure.log
	$(call views_check,VIEWS_CHECK=model VIEWS_CORNER=$*)

# Mode constraints read back on the netlist
$(VIEWS_CHECK_DIR)/func_%_sdc.log: $(VIEWS_BUILD)/zabrze_scd_func.sdc $(VIEWS_BUILD)/zabrze_scd.v $(VIEWS_BUILD)/zabrze_scd_%.spef
	$(call views_check,VIEWS_CHECK=sdc VIEWS_MODE=func VIEWS_CORNER=$*)

$(VIEWS_CHECK_DIR)/shift_%_sdc.log: $(VIEWS_BUILD)/zabrze_scd_shift.sdc $(VIEWS_BUILD)/zabrze_scd.v $(VIEWS_BUILD)/zabrze_scd_%.spef
	$(call views_check,VIEWS_CHECK=sdc VIEWS_MODE=shift VIEWS_CORNER=$*)
