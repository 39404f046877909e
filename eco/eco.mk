# ECO 1 on the release 1.1 database

ECO_SIGNOFF_CONFIG := signoff/zabrze_scd_eco1.toml
ECO_SYNTH_NETLIST := $(BUILD)/eco1/synth/zabrze_scd.v
ECO_DIR := $(PNR_BUILD)/eco1
ECO1_ODB := $(ECO_DIR)/zabrze_scd.odb
ECO1_SPEF := $(ECO_DIR)/zabrze_scd_slow.spef
ECO1_GDS := $(ECO_DIR)/zabrze_scd.gds
ECO1_TIMING := $(ECO_DIR)/func_timing.txt $(ECO_DIR)/shift_timing.txt

.PHONY: eco-synth eco1 eco-own-checks eco-views

eco-synth: $(ECO_SYNTH_NETLIST)

eco1: $(ECO1_ODB) $(ECO1_SPEF) $(ECO1_TIMING) $(ECO1_GDS)

# Synthesis of the patched RTL by the release 1.1 synthesis settings
$(ECO_SYNTH_NETLIST): $(ECO_SRC_STAMP) $(SYNTH_INPUTS)
	@echo "eco: synthesis of the patched RTL"
	$(ORFS) FLOW_VARIANT=eco1 LANES=8 VERILOG_FILES="$(sort $(wildcard $(abspath $(ECO_SRC))/rtl/*.sv))" clean_synth
	$(ORFS) FLOW_VARIANT=eco1 LANES=8 VERILOG_FILES="$(sort $(wildcard $(abspath $(ECO_SRC))/rtl/*.sv))" synth
	$(call collect_synth,eco1,$(BUILD)/eco1/synth)

# Gates of the change on the final database
$(ECO_DIR)/inputs.sha256: $(FINAL_ODB) eco/eco1.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO1_ODB): $(ECO_DIR)/inputs.sha256
	mkdir -p $(ECO_DIR)
	@echo "pnr: eco1"
	set -o pipefail; $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) eco/eco1.tcl 2>&1 | tee $(ECO_DIR)/eco1.log

# Extraction at both corners
$(ECO_DIR)/extract.sha256: $(ECO1_ODB) flow/extract.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO1_SPEF): $(ECO_DIR)/extract.sha256
	$(call run_stage,eco1,extract,EXTRACT_STAGE=eco1,extract)

# Both modes at both corners; a mode that misses stops the build
$(ECO_DIR)/func_timing.txt: $(ECO1_SPEF) flow/mode_timing.tcl $(PNR_SDC)
	$(call run_stage,eco1,mode_timing,REPORT_STAGE=eco1 REPORT_MODE=func,func_timing)

$(ECO_DIR)/shift_timing.txt: $(ECO1_SPEF) flow/mode_timing.tcl $(SHIFT_SDC)
	$(call run_stage,eco1,mode_timing,PNR_SDC=$(SHIFT_SDC) REPORT_STAGE=eco1 REPORT_MODE=shift,shift_timing)

# GDS and layout picture
$(ECO1_GDS): $(ECO1_ODB) $(ECO1_TIMING)
	@echo "pnr: eco1 gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(ECO_DIR)/zabrze_scd.lyt \
		--lef-files $(GDS_LEFS) \
		--reference-dir $(ECO_DIR) \
		--map-files $(PLATFORM_DIR)/sg13g2.map
	set -o pipefail; $(KLAYOUT) -zz \
		-rd design_name=zabrze_scd \
		-rd in_def=$(ECO_DIR)/zabrze_scd.def \
		-rd in_files="$(GDS_CELLS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(ECO_DIR)/zabrze_scd.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/gds.log
	$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$@ -rd out=$(ECO_DIR)/zabrze_scd_layout.png

# Own checks on the ECO database and the patched RTL
eco-own-checks: eco1 $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory own-checks DB=$(ECO1_ODB) SPEF_DIR=$(ECO_DIR) RTL=$(ECO_SRC)/rtl \
		CHECKS_BUILD=$(BUILD)/checks_eco1

# Hand-off views of the ECO database
eco-views: eco1
	$(MAKE) --no-print-directory views views-check DB=$(ECO1_ODB) VIEWS_BUILD=$(BUILD)/views_eco1
