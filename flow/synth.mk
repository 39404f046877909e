# Synthesis targets

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_INPUTS := $(wildcard rtl/*.sv) constraints/zabrze_scd_func.sdc flow/config.mk flow/synth_report.tcl \
	flow/synth_keep_states.tcl
SYNTH_NETLIST := $(BUILD)/flow/synth/zabrze_scd.v
SYNTH_ODB := $(BUILD)/flow/synth/zabrze_scd.odb
SYNTH_LANES4_NETLIST := $(BUILD)/flow/synth_lanes4/zabrze_scd.v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(BUILD))/flow/orfs NUM_CORES=$(SYNTH_THREADS) TMPDIR=/tmp

# Copy one variant's netlist, database and reports out of the ORFS tree
define collect_synth
	mkdir -p $(2)
	cp $(BUILD)/flow/orfs/results/ihp-sg13g2/zabrze_scd/$(1)/1_2_yosys.v $(2)/zabrze_scd.v
	cp $(BUILD)/flow/orfs/results/ihp-sg13g2/zabrze_scd/$(1)/1_synth.odb $(2)/zabrze_scd.odb
	cp $(BUILD)/flow/orfs/reports/ihp-sg13g2/zabrze_scd/$(1)/synth_stat.txt $(2)/zabrze_scd_stat.txt
	cp $(BUILD)/flow/orfs/reports/ihp-sg13g2/zabrze_scd/$(1)/synth_cells.txt $(2)/zabrze_scd_cells.txt
	cp $(BUILD)/flow/orfs/reports/ihp-sg13g2/zabrze_scd/$(1)/synth_timing.txt $(2)/zabrze_scd_timing.txt
	cp $(BUILD)/flow/orfs/reports/ihp-sg13g2/zabrze_scd/$(1)/synth_paths.txt $(2)/zabrze_scd_paths.txt
	@echo "synth: $(1) written to $(2)"
	@cat $(2)/zabrze_scd_cells.txt
	@head -3 $(2)/zabrze_scd_timing.txt
endef

.PHONY: synth synth-lanes4 early-synth profile-alone

synth: $(SYNTH_NETLIST)

synth-lanes4: $(SYNTH_LANES4_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	@echo "synth: LANES = 8"
	$(ORFS) FLOW_VARIANT=lanes8 LANES=8 clean_synth
	$(ORFS) FLOW_VARIANT=lanes8 LANES=8 synth
	$(call collect_synth,lanes8,$(BUILD)/flow/synth)

$(SYNTH_ODB): $(SYNTH_NETLIST)

# Constraints on the synthesized netlist, before any placement exists
early-synth: $(SYNTH_NETLIST)
	signoff run signoff/zabrze_scd.toml --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth

$(SYNTH_LANES4_NETLIST): $(SYNTH_INPUTS)
	@echo "synth: LANES = 4"
	$(ORFS) FLOW_VARIANT=lanes4 LANES=4 clean_synth
	$(ORFS) FLOW_VARIANT=lanes4 LANES=4 synth
	$(call collect_synth,lanes4,$(BUILD)/flow/synth_lanes4)

# Profile unit synthesized and placed alone
PROFILE_DIR := $(BUILD)/flow/profile
PROFILE_ODB := $(BUILD)/flow/orfs/results/ihp-sg13g2/scd_profile/alone/1_synth.odb
PROFILE_ORFS = $(ORFS) DESIGN_NAME=scd_profile DESIGN_NICKNAME=scd_profile FLOW_VARIANT=alone \
	SDC_FILE=$(CURDIR)/flow/profile/scd_profile.sdc VERILOG_TOP_PARAMS=

profile-alone: $(PROFILE_DIR)/scd_profile_slack.txt

$(PROFILE_DIR)/scd_profile_slack.txt: $(SYNTH_INPUTS) flow/profile/scd_profile.sdc flow/profile/place.tcl flow/profile/report.tcl
	@echo "profile-alone: synthesizing scd_profile"
	$(PROFILE_ORFS) clean_synth
	$(PROFILE_ORFS) synth
	rm -rf $(PROFILE_DIR)
	mkdir -p $(PROFILE_DIR)
	cp $(BUILD)/flow/orfs/reports/ihp-sg13g2/scd_profile/alone/synth_cells.txt $(PROFILE_DIR)/scd_profile_cells.txt
	@echo "profile-alone: placing scd_profile with scan flops"
	$(PROFILE_ORFS) PROFILE_DIR=$(abspath $(PROFILE_DIR)) PROFILE_ODB=$(abspath $(PROFILE_ODB)) \
		PROFILE_SDC=$(CURDIR)/flow/profile/scd_profile.sdc PROFILE_REPORT=$(CURDIR)/flow/profile/report.tcl \
		RUN_SCRIPT=$(CURDIR)/flow/profile/place.tcl RUN_LOG_NAME_STEM=profile_place run
	cp $(BUILD)/flow/orfs/logs/ihp-sg13g2/scd_profile/alone/profile_place.log $(PROFILE_DIR)/
