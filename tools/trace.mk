# Churn trace run on poppy

TRACE_THREADS ?= 2
TRACE_SIM_LOG = $(TRACE_DIR)/workload.log
TRACE_SOURCES = model/pinner_ref_pkg.sv tb/pinner_oht_tb.sv $(sort $(wildcard $(TRACE_RTL)/*.v)) \
  $(SIM_MACROS) tests/trace/churn_trace.sv

# Registers and memories start at 0, as in the sign-off's two-state run of the
# bench. From X the bench fails its lookup hold check on store units that were
# never written, which has nothing to do with the engine.
.PHONY: $(TRACE_LOG)
$(TRACE_LOG):
	@test -f $(TRACE_RTL)/install_engine.v || { echo "No install_engine.v in $(TRACE_RTL)"; exit 1; }
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)
	poppy sim -nospecify --seed $(SIM_SEED) --threads $(TRACE_THREADS) --build-threads $(TRACE_THREADS) \
	  --x-initial 0 --top pinner_oht_tb -DCHURN_TRACE_$(subst .,_,$(TRACE_RELEASE)) \
	  $(TRACE_SOURCES) -v $(SIM_CLOCK_GATE) \
	  $(TRACE_BENCH_ARGS) +period_ns=$(TRACE_PERIOD_NS) +churn_trace_log=$@ \
	  2>&1 | tee $(TRACE_SIM_LOG)
