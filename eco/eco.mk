# Functional ECOs on the released databases
# ECO 1 runs on the release 1.1 final database and gives release 1.2. ECO 2 runs on release 1.2's
# ECO database and gives release 1.3. Each has its patched sources, their synthesis, its stage,
# extraction, timing of both modes and GDS.

ECO_SIGNOFF_CONFIG := signoff/zabrze_scd_eco1.toml
ECO_SYNTH_NETLIST := $(BUILD)/eco1/synth/zabrze_scd.v
ECO_DIR := $(PNR_BUILD)/eco1
ECO1_ODB := $(ECO_DIR)/zabrze_scd.odb
ECO1_SPEF := $(ECO_DIR)/zabrze_scd_slow.spef
ECO1_GDS := $(ECO_DIR)/zabrze_scd.gds
ECO1_TIMING := $(ECO_DIR)/func_timing.txt $(ECO_DIR)/shift_timing.txt

ECO2_SIGNOFF_CONFIG := signoff/zabrze_scd_eco2.toml
ECO2_SYNTH_NETLIST := $(BUILD)/eco2/synth/zabrze_scd.v
ECO2_STAGE := handshake_eco
ECO2_DIR := $(PNR_BUILD)/$(ECO2_STAGE)
HANDSHAKE_ODB := $(ECO2_DIR)/zabrze_scd.odb
HANDSHAKE_SPEF := $(ECO2_DIR)/zabrze_scd_slow.spef
HANDSHAKE_GDS := $(ECO2_DIR)/zabrze_scd.gds
HANDSHAKE_TIMING := $(ECO2_DIR)/func_timing.txt $(ECO2_DIR)/shift_timing.txt

ECO_PROCS := eco/eco_procs.tcl

.PHONY: eco-synth eco1 eco-own-checks eco-views eco2-synth handshake-eco eco2-own-checks eco2-views

eco-synth: $(ECO_SYNTH_NETLIST)

eco1: $(ECO1_ODB) $(ECO1_SPEF) $(ECO1_TIMING) $(ECO1_GDS)

eco2-synth: $(ECO2_SYNTH_NETLIST)

handshake-eco: $(HANDSHAKE_ODB) $(HANDSHAKE_SPEF) $(HANDSHAKE_TIMING) $(HANDSHAKE_GDS)

# Synthesis of patched RTL by the release 1.1 synthesis settings
define eco_synth
	@echo "eco: synthesis of the $(1) RTL"
	$(ORFS) FLOW_VARIANT=$(1) LANES=8 VERILOG_FILES="$(sort $(wildcard $(abspath $(2))/rtl/*.sv))" clean_synth
	$(ORFS) FLOW_VARIANT=$(1) LANES=8 VERILOG_FILES="$(sort $(wildcard $(abspath $(2))/rtl/*.sv))" synth
	$(call collect_synth,$(1),$(BUILD)/$(1)/synth)
endef

$(ECO_SYNTH_NETLIST): $(ECO_SRC_STAMP) $(SYNTH_INPUTS)
	$(call eco_synth,eco1,$(ECO_SRC))

$(ECO2_SYNTH_NETLIST): $(ECO2_SRC_STAMP) $(SYNTH_INPUTS)
	$(call eco_synth,eco2,$(ECO2_SRC))

# Run an ECO script on the database before it
define eco_stage
	mkdir -p $(1)
	@echo "pnr: $(notdir $(1))"
	set -o pipefail; $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) $(2) 2>&1 | tee $(1)/$(notdir $(1)).log
endef

# Extract, time both modes and stream out an ECO stage's database
# A mode that misses stops the build.
define eco_results
$(1)/extract.sha256: $(1)/zabrze_scd.odb flow/extract.tcl $(PNR_COMMON) FORCE
	$$(stamp_inputs)

$(1)/zabrze_scd_slow.spef: $(1)/extract.sha256
	$$(call run_stage,$(2),extract,EXTRACT_STAGE=$(2),extract)

$(1)/func_timing.txt: $(1)/zabrze_scd_slow.spef flow/mode_timing.tcl $(PNR_SDC)
	$$(call run_stage,$(2),mode_timing,REPORT_STAGE=$(2) REPORT_MODE=func,func_timing)

$(1)/shift_timing.txt: $(1)/zabrze_scd_slow.spef flow/mode_timing.tcl $(SHIFT_SDC)
	$$(call run_stage,$(2),mode_timing,PNR_SDC=$(SHIFT_SDC) REPORT_STAGE=$(2) REPORT_MODE=shift,shift_timing)

$(1)/zabrze_scd.gds: $(1)/zabrze_scd.odb $(1)/func_timing.txt $(1)/shift_timing.txt
	@echo "pnr: $(2) gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(1)/zabrze_scd.lyt \
		--lef-files $(GDS_LEFS) \
		--reference-dir $(1) \
		--map-files $(PLATFORM_DIR)/sg13g2.map
	set -o pipefail; $(KLAYOUT) -zz \
		-rd design_name=zabrze_scd \
		-rd in_def=$(1)/zabrze_scd.def \
		-rd in_files="$(GDS_CELLS)" \
		-rd seal_file="" \
		-rd out_file=$$@ \
		-rd tech_file=$(1)/zabrze_scd.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log
	$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$$@ -rd out=$(1)/zabrze_scd_layout.png
endef

# ECO 1: the DROPPED saturation gates on the release 1.1 final database
$(ECO_DIR)/inputs.sha256: $(FINAL_ODB) eco/eco1.tcl $(ECO_PROCS) $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO1_ODB): $(ECO_DIR)/inputs.sha256
	$(call eco_stage,$(ECO_DIR),eco/eco1.tcl)

$(eval $(call eco_results,$(ECO_DIR),eco1))

# ECO 2: the fabric reset handshake on the release 1.2 database
$(ECO2_DIR)/inputs.sha256: $(ECO1_ODB) eco/eco2.tcl $(ECO_PROCS) $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(HANDSHAKE_ODB): $(ECO2_DIR)/inputs.sha256
	$(call eco_stage,$(ECO2_DIR),eco/eco2.tcl)

$(eval $(call eco_results,$(ECO2_DIR),$(ECO2_STAGE)))

# Own checks on an ECO database and its patched RTL
eco-own-checks: eco1 $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks DB=$(ECO1_ODB) SPEF_DIR=$(ECO_DIR) RTL=$(ECO_SRC)/rtl \
		CHECKS_BUILD=$(BUILD)/checks_eco1

eco2-own-checks: handshake-eco $(ECO2_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks DB=$(HANDSHAKE_ODB) SPEF_DIR=$(ECO2_DIR) RTL=$(ECO2_SRC)/rtl \
		CHECKS_BUILD=$(BUILD)/checks_eco2

# Hand-off views of an ECO database
eco-views: eco1
	$(MAKE) --no-print-directory views views-check DB=$(ECO1_ODB) VIEWS_BUILD=$(BUILD)/views_eco1

eco2-views: handshake-eco
	$(MAKE) --no-print-directory views views-check DB=$(HANDSHAKE_ODB) VIEWS_BUILD=$(BUILD)/views_eco2
