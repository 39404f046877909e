# Zabrze-SCD build

SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/zabrze_scd.toml
THREADS ?= 8
SIGNOFF_THREADS ?= 4

.PHONY: all bench mutants coverage early check-floorplan ci signoff signoff-1-1 signoff-eco1 signoff-eco2 clean

all: place

# Synthesis, then the project's own physical stages
include flow/synth.mk
include flow/pnr.mk

# Own checks beside sign-off
include flow/checks.mk

# Hand-off views from the final database
include flow/views.mk

# ECOs on the release 1.1 and 1.2 databases: patched sources, synthesis, stages and sign-off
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
	$(MAKE) eco2-bench

# Whole sign-off from a clean checkout
# Release 1.1 is rebuilt, and ECO 1 and ECO 2 run in turn on it. Each database that a later ECO starts
# from must have its release's SHA-256, or the run stops there. The three configurations are then
# signed off side by side. Only ECO 2's run records its figures, and the other two compare theirs
# with the rows that their releases recorded, so that no two runs write runs/signoff.csv.
signoff:
	$(MAKE) final
	sha256sum -c eco/start.sha256 || { echo "signoff: the rebuilt final database is not that of release 1.1"; exit 1; }
	$(MAKE) eco1
	sha256sum -c eco/eco1.sha256 || { echo "signoff: the rebuilt ECO 1 database is not that of release 1.2"; exit 1; }
	$(MAKE) -j 3 signoff-1-1 signoff-eco1 signoff-eco2

signoff-1-1: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-eco1: eco1 eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

signoff-eco2: handshake-eco eco2-synth
	signoff run $(ECO2_SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS); status=$$?; \
	$(MAKE) eco2-own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
