# ECO 1 patched sources

ECO_SRC := $(BUILD)/eco1/src
ECO_SRC_STAMP := $(ECO_SRC)/patched.stamp
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
ECO_FROZEN := $(wildcard rtl/*.sv tb/*.sv model/*.sv) design.json
ECO_BENCH_THREADS ?= 4

.PHONY: eco-src eco-bench

eco-src: $(ECO_SRC_STAMP)

# Copy the frozen sources and patch the copy. Fuzz is off, so a patch whose context has moved
# stops the build instead of landing on the wrong lines.
$(ECO_SRC_STAMP): $(ECO_PATCHES) $(ECO_FROZEN)
	@echo "eco: copying the release 1.1 sources to $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
			|| { echo "eco: $$patch does not apply" >&2; exit 1; }; \
	done
	touch $@

# Bench runs on the patched sources
eco-bench: $(ECO_SRC_STAMP)
	signoff run signoff/zabrze_scd_eco1.toml --only lock,design,bench -j $(ECO_BENCH_THREADS) --out $(BUILD)/signoff/eco1_bench
