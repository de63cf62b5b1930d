# ----------------------------------------------------------------------
# model.mk
# Model checking of the line protocol and slice pipeline
# ----------------------------------------------------------------------

MODEL_DIR     ?= /var/cache/bpa/formal
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

export MODEL_DIR MODEL_THREADS MODEL_LIMIT

CHECK_MODEL := formal/check.sh
CHI_MODEL   := formal/bpa_chi.m
PIPE_MODEL  := formal/bpa_pipe.m
ONE_LINE    := LINES=1

.PHONY: model

# Every run is made even when an earlier one fails, so one call lists
# every result. A variant passes when it reports its counterexample.
model:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@failed=0; \
	$(CHECK_MODEL) chi                   $(CHI_MODEL)  pass || failed=1; \
	$(CHECK_MODEL) chi_settle            $(CHI_MODEL)  pass $(ONE_LINE) SETTLE_CHECK=true || failed=1; \
	$(CHECK_MODEL) chi_mask_above_count  $(CHI_MODEL)  'owner holds the latest line' $(ONE_LINE) MASK_ABOVE_COUNT=false || failed=1; \
	$(CHECK_MODEL) chi_wb_second_snoop   $(CHI_MODEL)  'two request nodes returned the line' $(ONE_LINE) WB_SECOND_SNOOP_I=false || failed=1; \
	$(CHECK_MODEL) chi_wb_copyback       $(CHI_MODEL)  'clean snoop data differs from memory' $(ONE_LINE) WB_COPYBACK_I=false || failed=1; \
	$(CHECK_MODEL) chi_dirty_from_state  $(CHI_MODEL)  'clean snoop data differs from memory' $(ONE_LINE) DIRTY_FROM_STATE=false || failed=1; \
	$(CHECK_MODEL) chi_fill_repack       $(CHI_MODEL)  'clean snoop data differs from memory' $(ONE_LINE) FILL_REPACK_DIRTY=false || failed=1; \
	$(CHECK_MODEL) pipe                  $(PIPE_MODEL) pass || failed=1; \
	$(CHECK_MODEL) pipe_snoop_fill       $(PIPE_MODEL) 'a line is held in one place' SNOOP_WAITS_FOR_FILL=false || failed=1; \
	$(CHECK_MODEL) pipe_fill_high        $(PIPE_MODEL) 'push finds the line full' FILL_SPILLS_HIGH_LINE=false || failed=1; \
	$(CHECK_MODEL) pipe_spill_retry      $(PIPE_MODEL) 'push finds the line full' SPILL_RETRY=false || failed=1; \
	$(CHECK_MODEL) pipe_old_marks        $(PIPE_MODEL) 'no opposite move' CAPACITY=8 HIGH=5 || failed=1; \
	exit $$failed
