# Physical stages

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PNR_BUILD ?= $(BUILD)/flow
PNR_NETLIST ?= $(PNR_BUILD)/synth/zabrze_scd.v
PNR_SDC ?= constraints/zabrze_scd_func.sdc
PNR_THREADS := 8
OPENROAD ?= openroad
KLAYOUT ?= klayout
FLOW_PYTHON ?= $(OPENROAD) -python -no_init -exit

export FLOW_HOME PDK_ROOT PNR_BUILD PNR_NETLIST PNR_SDC PNR_THREADS

PNR_COMMON := flow/common.tcl $(PNR_SDC)
FLOORPLAN_ODB := $(PNR_BUILD)/floorplan/zabrze_scd.odb
PDN_ODB := $(PNR_BUILD)/pdn/zabrze_scd.odb
PLACED_ODB := $(PNR_BUILD)/place/zabrze_scd.odb
GLOBAL_ROUTE_ODB := $(PNR_BUILD)/global_route/zabrze_scd.odb
CTS_ODB := $(PNR_BUILD)/cts/zabrze_scd.odb
HOLD_SHIFT_ODB := $(PNR_BUILD)/hold_shift/zabrze_scd.odb
ROUTED_ODB := $(PNR_BUILD)/route/zabrze_scd.odb
ROUTED_SPEF := $(PNR_BUILD)/route/zabrze_scd_slow.spef
ECO_ODB := $(PNR_BUILD)/eco/zabrze_scd.odb
ECO_SPEF := $(PNR_BUILD)/eco/zabrze_scd_slow.spef
ECO_SHIFT_ODB := $(PNR_BUILD)/eco_shift/zabrze_scd.odb
ECO_SHIFT_SPEF := $(PNR_BUILD)/eco_shift/zabrze_scd_slow.spef
ECO2_ODB := $(PNR_BUILD)/eco2/zabrze_scd.odb
ECO2_SPEF := $(PNR_BUILD)/eco2/zabrze_scd_slow.spef
PINS_ODB := $(PNR_BUILD)/pins/zabrze_scd.odb
PINS_SPEF := $(PNR_BUILD)/pins/zabrze_scd_slow.spef
PINS_HOLD_ODB := $(PNR_BUILD)/pins_hold/zabrze_scd.odb
PINS_HOLD_SPEF := $(PNR_BUILD)/pins_hold/zabrze_scd_slow.spef
PINS_SHIFT_TIMING := $(PNR_BUILD)/pins_hold/shift_timing.txt
SHIFT_SDC := constraints/zabrze_scd_shift.sdc
FINAL_ODB := $(PNR_BUILD)/final/zabrze_scd.odb
FINAL_GDS := $(PNR_BUILD)/final/zabrze_scd.gds
PLACED_CHECK_ARGS := $(PLACED_ODB)

# Views merged into the GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)

# The SRAM views hold empty bit-cell masters, which the merge must accept.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Run one stage with its log beside its database
define run_stage
	mkdir -p $(PNR_BUILD)/$(1)
	@echo "pnr: $(1)"
	set -o pipefail; $(3) $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) flow/$(2).tcl 2>&1 \
		| tee $(PNR_BUILD)/$(1)/$(if $(4),$(4),$(1)).log
endef

# Checksum the inputs of a stage
# The stamp is rewritten only when the sum changes, so a stage reruns when the content of a script,
# the constraints or the database before it changes, and never for a date alone.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "pnr: inputs of $(notdir $(@D)) changed"; fi
endef

.PHONY: floorplan pdn place global_route cts hold_shift route eco final FORCE

# A stage or gate that fails loses its output, so that a later make never takes it as built
# The shift timing gate writes its report before it judges it: without this a second make went past
# a failed gate.
.DELETE_ON_ERROR:

floorplan: $(FLOORPLAN_ODB)

pdn: $(PDN_ODB)

place: $(PLACED_ODB)

global_route: $(GLOBAL_ROUTE_ODB)

cts: $(CTS_ODB)

hold_shift: $(HOLD_SHIFT_ODB)

route: $(ROUTED_ODB) $(ROUTED_SPEF)

eco: $(PINS_HOLD_ODB) $(PINS_HOLD_SPEF) $(PINS_SHIFT_TIMING)

final: $(FINAL_ODB) $(FINAL_GDS)

FORCE:

# Floorplan
$(PNR_BUILD)/floorplan/inputs.sha256: $(PNR_NETLIST) flow/floorplan.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(FLOORPLAN_ODB): $(PNR_BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan)

# Power grid
$(PNR_BUILD)/pdn/inputs.sha256: $(FLOORPLAN_ODB) flow/pdn.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PDN_ODB): $(PNR_BUILD)/pdn/inputs.sha256
	$(call run_stage,pdn,pdn)

# Placement and scan chains
$(PNR_BUILD)/place/inputs.sha256: $(PDN_ODB) flow/place.tcl flow/scan_chains.tcl flow/scan_enable.tcl flow/tie_cells.tcl flow/picture.py $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PLACED_ODB): $(PNR_BUILD)/place/inputs.sha256
	$(call run_stage,place,place)

# Global route of the placed design, a check of the floorplan
$(PNR_BUILD)/global_route/inputs.sha256: $(PLACED_ODB) flow/global_route.tcl flow/picture.py $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(GLOBAL_ROUTE_ODB): $(PNR_BUILD)/global_route/inputs.sha256
	$(call run_stage,global_route,global_route)

# Clock tree and timing repair
$(PNR_BUILD)/cts/inputs.sha256: $(PLACED_ODB) flow/cts.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(CTS_ODB): $(PNR_BUILD)/cts/inputs.sha256
	$(call run_stage,cts,cts)

# Hold in shift mode
$(PNR_BUILD)/hold_shift/inputs.sha256: $(CTS_ODB) flow/hold_shift.tcl flow/common.tcl $(SHIFT_SDC) FORCE
	$(stamp_inputs)

$(HOLD_SHIFT_ODB): $(PNR_BUILD)/hold_shift/inputs.sha256
	$(call run_stage,hold_shift,hold_shift,PNR_SDC=$(SHIFT_SDC))

# Global and detailed routing
$(PNR_BUILD)/route/inputs.sha256: $(HOLD_SHIFT_ODB) flow/route.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ROUTED_ODB): $(PNR_BUILD)/route/inputs.sha256
	$(call run_stage,route,route)

# Extraction of the routed design at both corners
$(PNR_BUILD)/route/extract.sha256: $(ROUTED_ODB) flow/extract.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ROUTED_SPEF): $(PNR_BUILD)/route/extract.sha256
	$(call run_stage,route,extract,EXTRACT_STAGE=route,extract)

# ECO on the extracted routed design: a functional pass, a shift-mode hold pass and a second functional pass
# The first pass repairs on the routed extraction, but the nets that it reroutes have only estimates
# while it repairs, so a second pass repairs again on the new extraction. The nets that a pass leaves with
# routing violations are routed again in a session of their own (flow/route_retry.tcl).
$(PNR_BUILD)/eco/inputs.sha256: $(ROUTED_ODB) $(ROUTED_SPEF) flow/eco.tcl flow/route_retry.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO_ODB): $(PNR_BUILD)/eco/inputs.sha256
	$(call run_stage,eco,eco,ECO_INPUT=route ECO_STAGE=eco)
	$(call run_stage,eco,route_retry,RETRY_STAGE=eco,route_retry)

$(PNR_BUILD)/eco/extract.sha256: $(ECO_ODB) flow/extract.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO_SPEF): $(PNR_BUILD)/eco/extract.sha256
	$(call run_stage,eco,extract,EXTRACT_STAGE=eco,extract)

# Shift-mode hold on the first pass's extraction, with the shift constraints
$(PNR_BUILD)/eco_shift/inputs.sha256: $(ECO_ODB) $(ECO_SPEF) flow/eco.tcl flow/route_retry.tcl flow/common.tcl $(SHIFT_SDC) FORCE
	$(stamp_inputs)

$(ECO_SHIFT_ODB): $(PNR_BUILD)/eco_shift/inputs.sha256
	$(call run_stage,eco_shift,eco,ECO_INPUT=eco ECO_STAGE=eco_shift ECO_MODE=shift PNR_SDC=$(SHIFT_SDC))
	$(call run_stage,eco_shift,route_retry,RETRY_STAGE=eco_shift PNR_SDC=$(SHIFT_SDC),route_retry)

$(PNR_BUILD)/eco_shift/extract.sha256: $(ECO_SHIFT_ODB) flow/extract.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO_SHIFT_SPEF): $(PNR_BUILD)/eco_shift/extract.sha256
	$(call run_stage,eco_shift,extract,EXTRACT_STAGE=eco_shift,extract)

# Second functional pass, which checks setup and hold again after the shift repair
$(PNR_BUILD)/eco2/inputs.sha256: $(ECO_SHIFT_ODB) $(ECO_SHIFT_SPEF) flow/eco.tcl flow/route_retry.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO2_ODB): $(PNR_BUILD)/eco2/inputs.sha256
	$(call run_stage,eco2,eco,ECO_INPUT=eco_shift ECO_STAGE=eco2)
	$(call run_stage,eco2,route_retry,RETRY_STAGE=eco2,route_retry)

$(PNR_BUILD)/eco2/extract.sha256: $(ECO2_ODB) flow/extract.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(ECO2_SPEF): $(PNR_BUILD)/eco2/extract.sha256
	$(call run_stage,eco2,extract,EXTRACT_STAGE=eco2,extract)

# Buffers at the block buffer SRAM pins, on the second pass's extraction
$(PNR_BUILD)/pins/inputs.sha256: $(ECO2_ODB) $(ECO2_SPEF) flow/eco_pins.tcl flow/route_retry.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PINS_ODB): $(PNR_BUILD)/pins/inputs.sha256
	$(call run_stage,pins,eco_pins,ECO_INPUT=eco2 ECO_STAGE=pins)
	$(call run_stage,pins,route_retry,RETRY_STAGE=pins,route_retry)

$(PNR_BUILD)/pins/extract.sha256: $(PINS_ODB) flow/extract.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PINS_SPEF): $(PNR_BUILD)/pins/extract.sha256
	$(call run_stage,pins,extract,EXTRACT_STAGE=pins,extract)

# Hold after the SRAM pin stage, on its extraction with the functional constraints
# The pin stage's buffers speed up the paths that they split: in run eco_upsize_preview a buffer on a
# u_power net took hold at a u_plane SRAM data input to -0.068 ns at the fast corner, in func and shift.
$(PNR_BUILD)/pins_hold/inputs.sha256: $(PINS_ODB) $(PINS_SPEF) flow/eco.tcl flow/route_retry.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PINS_HOLD_ODB): $(PNR_BUILD)/pins_hold/inputs.sha256
	$(call run_stage,pins_hold,eco,ECO_INPUT=pins ECO_STAGE=pins_hold ECO_MODE=hold)
	$(call run_stage,pins_hold,route_retry,RETRY_STAGE=pins_hold,route_retry)

$(PNR_BUILD)/pins_hold/extract.sha256: $(PINS_HOLD_ODB) flow/extract.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PINS_HOLD_SPEF): $(PNR_BUILD)/pins_hold/extract.sha256
	$(call run_stage,pins_hold,extract,EXTRACT_STAGE=pins_hold,extract)

# Shift-mode timing after the ECO
$(PINS_SHIFT_TIMING): $(PINS_HOLD_SPEF) flow/mode_timing.tcl $(SHIFT_SDC)
	$(call run_stage,pins_hold,mode_timing,PNR_SDC=$(SHIFT_SDC) REPORT_STAGE=pins_hold REPORT_MODE=shift,shift_timing)

# Final database, netlist, DEF and GDS
# The technology file names its LEFs relative to the DEF, so it is written beside the DEF.
$(PNR_BUILD)/final/inputs.sha256: $(PINS_HOLD_ODB) $(PINS_HOLD_SPEF) $(PINS_SHIFT_TIMING) flow/finish.tcl $(PNR_COMMON) $(GDS_CELLS) FORCE
	$(stamp_inputs)

$(FINAL_ODB): $(PNR_BUILD)/final/inputs.sha256
	$(call run_stage,final,finish)

$(FINAL_GDS): $(FINAL_ODB)
	@echo "pnr: gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(PNR_BUILD)/final/zabrze_scd.lyt \
		--lef-files $(GDS_LEFS) \
		--reference-dir $(PNR_BUILD)/final \
		--map-files $(PLATFORM_DIR)/sg13g2.map
	set -o pipefail; $(KLAYOUT) -zz \
		-rd design_name=zabrze_scd \
		-rd in_def=$(PNR_BUILD)/final/zabrze_scd.def \
		-rd in_files="$(GDS_CELLS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(PNR_BUILD)/final/zabrze_scd.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR_BUILD)/final/gds.log
	$(KLAYOUT) -zz -r flow/layout_picture.py -rd gds=$@ -rd out=$(PNR_BUILD)/final/zabrze_scd_layout.png
