# Command order testbench on poppy

ORDER_THREADS ?= 4
ORDER_SIM = poppy sim -nospecify --seed $(ORDER_SEED) --threads $(ORDER_THREADS) --top order_tb \
  -DPINNER_OHT_ASSERT -DCONTEXTS=$(CONTEXTS) +seed=$(ORDER_SEED) +period_ns=$(ORDER_PERIOD)
ORDER_LIBRARY = $(ORDER_MACROS) -v $(SIM_CLOCK_GATE)
ORDER_ASSERTION_FAILED = \[ProcAssertFail\] immediate assertion failed

.PHONY: order order-bad order-bad-script order-faults $(addprefix order-bad-,$(ORDER_FAULTS)) \
  $(addprefix order-flush-,$(ORDER_FLUSH_PERIODS))

# Run every order test on the RTL
order:
	mkdir -p $(ORDER_DIR)
	$(ORDER_SIM) $(ORDER_SOURCES) $(addprefix $(ORDER_RTL_DIR)/,$(ORDER_RTL_FILES)) $(ORDER_LIBRARY) \
	  +tests=$(ORDER_TESTS) +scripts=$(ORDER_SCRIPTS) 2>&1 | tee $(ORDER_DIR)/order.log
	@grep -qx 'ORDER PASS' $(ORDER_DIR)/order.log || { echo "The order bench did not pass"; exit 1; }

# Run the flush tests at one core period
$(addprefix order-flush-,$(ORDER_FLUSH_PERIODS)): order-flush-%:
	mkdir -p $(ORDER_DIR)
	$(ORDER_SIM) $(ORDER_SOURCES) $(addprefix $(ORDER_RTL_DIR)/,$(ORDER_RTL_FILES)) $(ORDER_LIBRARY) \
	  +tests=$(ORDER_FLUSH_TESTS) +scripts= 2>&1 | tee $(ORDER_DIR)/flush_$*.log
	@grep -qx 'ORDER PASS' $(ORDER_DIR)/flush_$*.log || { echo "The flush tests did not pass at $* ns"; exit 1; }

$(addprefix order-flush-,$(ORDER_FLUSH_PERIODS)): ORDER_PERIOD = $*

order-bad: $(addprefix order-bad-,$(ORDER_FAULTS)) order-bad-script
	@echo "Every fault copy and the broken case scripts failed as expected"

order-faults:
	rm -rf $(ORDER_DIR)/bad
	python3 tests/cases/order_faults.py rtl $(ORDER_DIR)/bad

# One fault copy must fail its tests and cases with each of its own lines,
# and with an engine assertion where the fault breaks one
$(addprefix order-bad-,$(ORDER_FAULTS)): order-bad-%: order-faults
	@echo "Fault $* against $(ORDER_$*_TESTS)"
	if $(ORDER_SIM) $(ORDER_SOURCES) $(addprefix $(ORDER_DIR)/bad/$*/,$(ORDER_RTL_FILES)) $(ORDER_LIBRARY) \
	  +tests=$(call order_tests,$*) +scripts=$(call order_scripts,$*) > $(ORDER_DIR)/bad/$*.log 2>&1; then \
	  echo "The order bench passed fault $*"; exit 1; fi
	$(foreach message,$(call order_messages,$*),$(call order_require,$*,$(message)))
	if [ -n "$(ORDER_$*_ASSERTS)" ]; then grep -m 1 '$(ORDER_ASSERTION_FAILED)' $(ORDER_DIR)/bad/$*.log \
	  || { echo "Fault $* did not fail an engine assertion"; exit 1; }; fi

# A case script with a line the bench cannot read must fail, and so must a
# sweep whose cover no case met
order-bad-script:
	mkdir -p $(ORDER_DIR)/bad
	printf 'case unreadable\nfill 1 0 0\nlookup 3\n' > $(ORDER_DIR)/bad/unreadable.cases
	if $(ORDER_SIM) $(ORDER_SOURCES) $(addprefix rtl/,$(ORDER_RTL_FILES)) $(ORDER_LIBRARY) \
	  +tests=none +scripts=$(ORDER_DIR)/bad/unreadable.cases > $(ORDER_DIR)/bad/script.log 2>&1; then \
	  echo "The order bench passed an unreadable case script"; exit 1; fi
	grep -m 1 "^FAIL: unreadable: .*line 3: cannot read 'lookup'" $(ORDER_DIR)/bad/script.log
	printf 'case uncovered_a\ninstall 0 new\ncover transit\ncase uncovered_b\ninstall 0 new\ncover transit\n' \
	  > $(ORDER_DIR)/bad/uncovered.cases
	if $(ORDER_SIM) $(ORDER_SOURCES) $(addprefix rtl/,$(ORDER_RTL_FILES)) $(ORDER_LIBRARY) \
	  +tests=none +scripts=$(ORDER_DIR)/bad/uncovered.cases > $(ORDER_DIR)/bad/cover.log 2>&1; then \
	  echo "The order bench passed a sweep that no case covered"; exit 1; fi
	grep -m 1 "^FAIL: uncovered coverage: collision not reached in any case of the sweep: probe transit" \
	  $(ORDER_DIR)/bad/cover.log
