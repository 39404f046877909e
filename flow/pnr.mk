# Physical stages

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PNR_BUILD ?= $(BUILD)/flow
PNR_NETLIST ?= $(PNR_BUILD)/synth/zabrze_scd.v
PNR_SDC ?= constraints/zabrze_scd_func.sdc
PNR_THREADS ?= 8
OPENROAD ?= openroad
FLOW_PYTHON ?= $(OPENROAD) -python -no_init -exit

export FLOW_HOME PNR_BUILD PNR_NETLIST PNR_SDC PNR_THREADS

PNR_COMMON := flow/common.tcl $(PNR_SDC)
FLOORPLAN_ODB := $(PNR_BUILD)/floorplan/zabrze_scd.odb
PDN_ODB := $(PNR_BUILD)/pdn/zabrze_scd.odb
PLACED_ODB := $(PNR_BUILD)/place/zabrze_scd.odb
GLOBAL_ROUTE_ODB := $(PNR_BUILD)/global_route/zabrze_scd.odb
PLACED_CHECK_ARGS := $(PLACED_ODB)

# Run one stage with its log beside its database
define run_stage
	mkdir -p $(PNR_BUILD)/$(1)
	@echo "pnr: $(1)"
	set -o pipefail; $(OPENROAD) -no_init -exit -threads $(PNR_THREADS) flow/$(1).tcl 2>&1 | tee $(PNR_BUILD)/$(1)/$(1).log
endef

.PHONY: floorplan pdn place global_route

floorplan: $(FLOORPLAN_ODB)

pdn: $(PDN_ODB)

place: $(PLACED_ODB)

global_route: $(GLOBAL_ROUTE_ODB)

$(FLOORPLAN_ODB): $(PNR_NETLIST) flow/floorplan.tcl $(PNR_COMMON)
	$(call run_stage,floorplan)

$(PDN_ODB): $(FLOORPLAN_ODB) flow/pdn.tcl $(PNR_COMMON)
	$(call run_stage,pdn)

$(PLACED_ODB): $(PDN_ODB) flow/place.tcl flow/picture.py $(PNR_COMMON)
	$(call run_stage,place)

$(GLOBAL_ROUTE_ODB): $(PLACED_ODB) flow/global_route.tcl flow/picture.py $(PNR_COMMON)
	$(call run_stage,global_route)
