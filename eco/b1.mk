# ----------------------------------------------------------------------
# b1.mk
# Revision B1 sources, patched copies of the RTL, bench and model
# ----------------------------------------------------------------------

# rtl/, tb/ and model/ keep the function of A0 and B0. B1 is built from
# copies under $(B1_SRC) with the patches of eco/b1 applied in name
# order, and from design descriptions that name those copies.
B1_DIR     := $(BUILD)/b1
B1_SRC     := $(B1_DIR)/src
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))
B1_ORIGINS := $(sort $(wildcard rtl/*/*.v tb/* model/*))

$(B1_DIR)/src.sum: FORCE
	@$(call stamp,$(B1_PATCHES) $(B1_ORIGINS) eco/b1_design.py,b1)

$(B1_SRC)/applied: $(B1_DIR)/src.sum
	@echo "B1 sources"
	@rm -rf $(B1_SRC) && mkdir -p $(B1_SRC)
	@cp -r rtl tb model $(B1_SRC)/
	@for patch in $(B1_PATCHES); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(B1_SRC) < $$patch > $(B1_DIR)/patch.log 2>&1 \
	    || { cat $(B1_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(B1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a B1 patch left rejects"; exit 1; fi
	@$(PYTHON) eco/b1_design.py --source designs/bpa_slice.json --prefix $(B1_SRC) --out $(B1_DIR)/bpa_slice.json
	@$(PYTHON) eco/b1_design.py --source design.json --prefix $(B1_SRC) --out $(B1_DIR)/bpa_top.json
	@touch $@

.PHONY: b1-sources
b1-sources: $(B1_SRC)/applied

# ----------------------------------------------------------------------
# B1 bench
# ----------------------------------------------------------------------

# The design bench and the slice bench on the B1 copies, as make bench
# and make bench-slice run them on A0
B1_BENCH_ARGS = BENCH_DIR=$(BUILD)/bench_b1 SLICE_BENCH_DIR=$(BUILD)/bench_slice_b1 \
    BENCH_RTL="$(addprefix $(B1_SRC)/,$(BENCH_RTL))" \
    SLICE_BENCH_RTL="$(addprefix $(B1_SRC)/,$(SLICE_BENCH_RTL))" \
    BENCH_SOURCES="$(addprefix $(B1_SRC)/,$(BENCH_SOURCES))" \
    BENCH_HEADERS="$(addprefix $(B1_SRC)/,$(BENCH_HEADERS))" \
    BENCH_INCLUDE=$(B1_SRC)/tb SLICE_BENCH_TB=$(B1_SRC)/tb/bpa_slice_tb.sv

.PHONY: bench-b1 bench-slice-b1
bench-b1: b1-sources
	$(MAKE) --no-print-directory bench $(B1_BENCH_ARGS)

bench-slice-b1: b1-sources
	$(MAKE) --no-print-directory bench-slice $(B1_BENCH_ARGS)

# The four-state reset check on the B1 copies
.PHONY: xcheck-b1
xcheck-b1: b1-sources
	$(MAKE) --no-print-directory xcheck $(B1_BENCH_ARGS)
