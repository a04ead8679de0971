# Churn trace of the workload run

# The same target traces another release's RTL, for example a worktree of it
TRACE_RTL ?= rtl
TRACE_RELEASE ?= 2.3
TRACE_PERIOD_PS ?= 833
TRACE_BENCH_ARGS = +test=workload +contexts=6
TRACE_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(TRACE_PERIOD_PS) / 1000 }')
TRACE_DIR ?= $(BUILD)/trace
TRACE_LOG = $(TRACE_DIR)/churn_trace.log
TRACE_PAIRS ?= 40-44
TRACE_AVERAGE ?= 16-95
TRACE_BAD_DIR = $(TRACE_DIR)_bad

include tools/trace.mk

.PHONY: churn-trace churn-trace-bad

# Trace the bench's churn and break its pairs down
churn-trace: $(TRACE_LOG)
	@grep -qx 'BENCH PASS' $(TRACE_SIM_LOG) || { echo "The workload run did not pass"; exit 1; }
	@grep -q '^FIGURE churn_interval_cycles ' $(TRACE_SIM_LOG) || { echo "The workload run gave no churn figure"; exit 1; }
	python3 scripts/churn_trace.py $(TRACE_LOG) --pairs $(TRACE_PAIRS) --average $(TRACE_AVERAGE) \
	  --figure $$(awk '$$1 == "FIGURE" && $$2 == "churn_interval_cycles" { print $$3 }' $(TRACE_SIM_LOG)) \
	  | tee $(TRACE_DIR)/breakdown.txt

# Each damaged copy of the trace must fail the breakdown
churn-trace-bad:
	@test -f $(TRACE_LOG) || { echo "No trace in $(TRACE_LOG): run make churn-trace first"; exit 1; }
	rm -rf $(TRACE_BAD_DIR)
	mkdir -p $(TRACE_BAD_DIR)
	head -n $$(( $$(wc -l < $(TRACE_LOG)) / 2 )) $(TRACE_LOG) > $(TRACE_BAD_DIR)/cut.log
	sed '0,/ DELETE_HASH /s/ DELETE_HASH / DELETE_HAS /' $(TRACE_LOG) > $(TRACE_BAD_DIR)/state.log
	sed '0,/^[0-9]* [0-9] ROWS /{/^[0-9]* [0-9] ROWS /d}' $(TRACE_LOG) > $(TRACE_BAD_DIR)/gap.log
	sed 's/ hold rule5$$//' $(TRACE_LOG) > $(TRACE_BAD_DIR)/unheld.log
	sed '0,/ hold rule5$$/s/ hold rule5$$/ hold unknown/' $(TRACE_LOG) > $(TRACE_BAD_DIR)/unknown.log
	for case in missing cut state gap unheld unknown; do \
	  if python3 scripts/churn_trace.py $(TRACE_BAD_DIR)/$$case.log > $(TRACE_BAD_DIR)/$$case.txt; then \
	    echo "The breakdown passed the $$case trace"; exit 1; fi; \
	  grep '^FAIL: ' $(TRACE_BAD_DIR)/$$case.txt | head -n 1; \
	done
	@echo "Every damaged trace failed as expected"
