# Zabrze-SCD build

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/zabrze_scd.toml
THREADS ?= 8
SIGNOFF_THREADS ?= 6

.PHONY: all bench mutants coverage early check-floorplan ci signoff signoff-1-1 signoff-eco1 clean

all: place

# Synthesis, then the project's own physical stages
include flow/synth.mk
include flow/pnr.mk

# Own checks beside sign-off
include flow/checks.mk

# Hand-off views from the final database
include flow/views.mk

# ECO 1 on the release 1.1 database: patched sources, synthesis, stage and sign-off
include eco/src.mk
include eco/eco.mk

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
	$(MAKE) eco-bench

# Whole sign-off from a clean checkout
# Release 1.1 is rebuilt and signed off while the ECO stage runs on its final database; the ECO
# configuration is signed off after both, so that the two runs never write runs/signoff.csv together.
signoff:
	$(MAKE) final
	@sha256sum -c eco/start.sha256 && echo "signoff: the rebuilt final database is that of release 1.1" \
		|| echo "signoff: the rebuilt final database differs from that of release 1.1"
	$(MAKE) -j 2 signoff-1-1 eco1 eco-synth; status=$$?; \
	$(MAKE) signoff-eco1 || status=1; \
	exit $$status

signoff-1-1: final
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-eco1: eco1 eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
