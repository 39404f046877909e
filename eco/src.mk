# ECO patched sources
# ECO 1's sources are the frozen ones with ECO 1's patches. ECO 2's are the frozen ones with ECO 1's
# patches and then ECO 2's, in a copy of their own.

ECO_SRC := $(BUILD)/eco1/src
ECO_SRC_STAMP := $(ECO_SRC)/patched.stamp
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
ECO2_SRC := $(BUILD)/eco2/src
ECO2_SRC_STAMP := $(ECO2_SRC)/patched.stamp
ECO2_PATCHES := eco/rtl2.patch eco/tb2.patch eco/design2.patch
ECO_FROZEN := $(wildcard rtl/*.sv tb/*.sv model/*.sv) design.json
ECO_BENCH_THREADS ?= 4

.PHONY: eco-src eco-bench eco2-src eco2-bench

eco-src: $(ECO_SRC_STAMP)

eco2-src: $(ECO2_SRC_STAMP)

# Copy the frozen sources to $(1) and apply the patches $(2) in order. Fuzz is off, so a patch whose
# context has moved stops the build instead of landing on the wrong lines.
define patch_sources
	@echo "eco: copying the release 1.1 sources to $(1)"
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model design.json $(1)/
	@for patch in $(2); do \
		echo "eco: applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch \
			|| { echo "eco: $$patch does not apply" >&2; exit 1; }; \
	done
	touch $(1)/patched.stamp
endef

$(ECO_SRC_STAMP): $(ECO_PATCHES) $(ECO_FROZEN)
	$(call patch_sources,$(ECO_SRC),$(ECO_PATCHES))

$(ECO2_SRC_STAMP): $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_FROZEN)
	$(call patch_sources,$(ECO2_SRC),$(ECO_PATCHES) $(ECO2_PATCHES))

# Bench runs on the patched sources
eco-bench: $(ECO_SRC_STAMP)
	signoff run signoff/zabrze_scd_eco1.toml --only lock,design,bench -j $(ECO_BENCH_THREADS) --out $(BUILD)/signoff/eco1_bench

eco2-bench: $(ECO2_SRC_STAMP)
	signoff run signoff/zabrze_scd_eco2.toml --only lock,design,bench -j $(ECO_BENCH_THREADS) --out $(BUILD)/signoff/eco2_bench
