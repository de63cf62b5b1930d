# ----------------------------------------------------------------------
# bench.mk
# Testbench runs in both simulators and the four-state check
# ----------------------------------------------------------------------

BENCH_RTL     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
BENCH_MODELS  ?= $(wildcard sim/macros/*.v) sim/cells/ICGx1_ASAP7_75t_R.v
BENCH_ROOT    ?= $(BUILD)/bench_src
BENCH_SOURCES := $(addprefix $(BENCH_ROOT)/,model/bpa_ref.sv tb/bpa_tb_pkg.sv tb/bpa_tb_home.sv tb/bpa_tb.sv tb/bpa_tb_states.sv)
BENCH_HEADERS := $(addprefix $(BENCH_ROOT)/,tb/bpa_tb_node.svh tb/bpa_tb_tests.svh tb/bpa_tb_cycles.svh)
BENCH_INCLUDE ?= $(BENCH_ROOT)/tb
BENCH_DIR     ?= $(BUILD)/bench
BENCH_PERIOD  ?= 1.30
BENCH_THREADS ?= 4
BENCH_SEED    ?= 1
BENCH_RUNS    ?= workload latency refill_spill host_free fanin reset_quiesced reset_raw \
                 disable_snoop quota dma_refill config random idle_churn repack replay_timing \
                 backing_links
VERILATOR     ?= verilator

SLICE_BENCH_RTL  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/bpa_slice.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
SLICE_BENCH_DIR  ?= $(BUILD)/bench_slice
SLICE_BENCH_RUNS ?= reset_ports snoop_fill_order
SLICE_BENCH_TB   ?= $(BENCH_ROOT)/tb/bpa_slice_tb.sv

.PHONY: bench bench-four-state xcheck bench-build bench-slice

# ----------------------------------------------------------------------
# Bench copies
# ----------------------------------------------------------------------

# The bench and model in tb/ and model/ stay as they were locked. The cases
# and model rules of the mended function are tb/mends.patch, and
# tb/mend_tests.patch runs each directed case of a mend as a test of its
# own. Both are applied to copies, and each level's design description
# names those copies.
BENCH_COPY    := $(BUILD)/bench_src
BENCH_PATCHES := tb/mends.patch tb/mend_tests.patch
BENCH_ORIGINS := $(sort $(wildcard tb/*.sv tb/*.svh model/*))

$(BENCH_COPY)/src.sum: FORCE
	@$(call stamp,$(BENCH_PATCHES) $(BENCH_ORIGINS) scripts/patched_design.py,bench)

$(BENCH_COPY)/applied: $(BENCH_COPY)/src.sum
	@echo "bench copies"
	@rm -rf $(BENCH_COPY)/tb $(BENCH_COPY)/model && mkdir -p $(BENCH_COPY)/tb
	@cp tb/*.sv tb/*.svh $(BENCH_COPY)/tb/ && cp -r model $(BENCH_COPY)/
	@for patch in $(BENCH_PATCHES); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(BENCH_COPY) < $$patch > $(BENCH_COPY)/patch.log 2>&1 \
	    || { cat $(BENCH_COPY)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(BENCH_COPY) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a bench patch left rejects"; exit 1; fi
	@$(PYTHON) scripts/patched_design.py --folders "tb model" --prefix $(BENCH_COPY) \
	    --source designs/bpa_slice.json --out $(BENCH_COPY)/bpa_slice.json
	@$(PYTHON) scripts/patched_design.py --folders "tb model" --prefix $(BENCH_COPY) \
	    --source design.json --out $(BENCH_COPY)/bpa_top.json
	@touch $@

$(addprefix $(BENCH_COPY)/,$(patsubst %,tb/%,$(notdir $(wildcard tb/*.sv tb/*.svh))) model/bpa_ref.sv): $(BENCH_COPY)/applied ;

.PHONY: bench-sources
bench-sources: $(BENCH_COPY)/applied

# ----------------------------------------------------------------------
# Source list
# ----------------------------------------------------------------------

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------
# Two-state runs
# ----------------------------------------------------------------------

$(BENCH_DIR)/verilator/Vbpa_tb: $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_HEADERS)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	    --top-module bpa_tb -I$(BENCH_INCLUDE) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator -o Vbpa_tb \
	    -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_DIR)/verilator/Vbpa_tb

bench: $(BENCH_DIR)/verilator/Vbpa_tb
	tb/run_bench.sh $(BENCH_DIR)/verilator "$(BENCH_DIR)/verilator/Vbpa_tb" "+period_ns=$(BENCH_PERIOD)" \
	    $(BENCH_RUNS)

# Each directed case of a mend as a run of its own. BENCH_RTL may name
# other RTL, such as that of a commit before the mends.
MEND_RUNS := mend_link_snoop_data mend_link_writeback mend_link_snoop_taken mend_enable_around_fill \
             mend_enable_no_acquire mend_desc_write_while_parked mend_refill_neighbours \
             mend_refill_stray_last mend_refill_in_flight mend_refill_depth_first mend_refill_only_row

.PHONY: bench-mends
bench-mends:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_MENDS_DIR) BENCH_RUNS="$(MEND_RUNS)"

BENCH_MENDS_DIR ?= $(BUILD)/bench_mends

# ----------------------------------------------------------------------
# Slice bench
# ----------------------------------------------------------------------

$(SLICE_BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' sim/macros/fakeregfile_64x64.v sim/macros/fakeram_256x64.v sim/cells/ICGx1_ASAP7_75t_R.v \
	    $(SLICE_BENCH_RTL) $(SLICE_BENCH_TB) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SLICE_BENCH_DIR)/verilator/Vbpa_slice_tb: $(SLICE_BENCH_DIR)/files.f $(SLICE_BENCH_RTL) $(SLICE_BENCH_TB)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	    --top-module bpa_slice_tb -j $(BENCH_THREADS) --Mdir $(SLICE_BENCH_DIR)/verilator -o Vbpa_slice_tb \
	    -f $(SLICE_BENCH_DIR)/files.f > $(SLICE_BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(SLICE_BENCH_DIR)/verilator.log; exit 1; }

bench-slice: $(SLICE_BENCH_DIR)/verilator/Vbpa_slice_tb
	tb/run_bench.sh $(SLICE_BENCH_DIR)/verilator "$(SLICE_BENCH_DIR)/verilator/Vbpa_slice_tb" "+period_ns=$(BENCH_PERIOD)" \
	    $(SLICE_BENCH_RUNS)

# ----------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------

bench-four-state: $(BENCH_DIR)/files.f $(BENCH_SOURCES) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_DIR)/four_state
	tb/run_bench.sh $(BENCH_DIR)/four_state \
	    "$(call four_state_sim,$(BENCH_DIR)/files.f,bpa_tb,$(BENCH_SEED))" \
	    "+period_ns=$(BENCH_PERIOD)" $(BENCH_RUNS)

xcheck: $(BENCH_DIR)/files.f $(BENCH_SOURCES) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_DIR)/xcheck
	tb/run_bench.sh $(BENCH_DIR)/xcheck \
	    "$(call four_state_sim,$(BENCH_DIR)/files.f,bpa_tb,$(BENCH_SEED))" \
	    "+period_ns=$(BENCH_PERIOD)" xcheck
