# Zabrze-SCD build

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/zabrze_scd.toml
THREADS ?= 8

.PHONY: all bench mutants coverage early check-floorplan ci signoff clean

all: place

# Synthesis, then the project's own physical stages
include flow/synth.mk
include flow/pnr.mk

# Own checks beside sign-off
include flow/checks.mk

# Hand-off views from the final database
include flow/views.mk

# Sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	$(FLOW_PYTHON) scripts/check_floorplan.py $(PLACED_CHECK_ARGS)

# Landing checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) own-checks DB=$(PLACED_ODB)

# Whole sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG) --record -j $(THREADS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
