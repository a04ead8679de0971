# Mutant equivalence proofs

PROOFS_BUILD ?= $(BUILD)/proofs
PROOFS_JOBS ?= 3
PROOFS_TIME_LIMIT ?= 1800

.PHONY: mutant-proofs mutant-proofs-bad

# Prove the surviving mutants equivalent at their units' ports
mutant-proofs:
	python3 tests/proofs/run_proofs.py --build $(PROOFS_BUILD) --jobs $(PROOFS_JOBS) \
	  --time-limit $(PROOFS_TIME_LIMIT)

# Check that observable mutations give counterexamples
mutant-proofs-bad:
	python3 tests/proofs/run_proofs.py --build $(PROOFS_BUILD) --jobs $(PROOFS_JOBS) \
	  --time-limit $(PROOFS_TIME_LIMIT) --bad

# Clock gating proofs

GATING_JOBS ?= 3
GATING_TIME_LIMIT ?= 900

.PHONY: gating-proofs gating-proofs-bad

# Prove with scan_en at 0 that the engine's gates open on every write of
# their groups, and the intake and the control port equal to release 2.1
gating-proofs:
	python3 tests/proofs/run_proofs.py --gating --build $(PROOFS_BUILD)/gating --jobs $(GATING_JOBS) \
	  --time-limit $(GATING_TIME_LIMIT)

# Check that the engine proof fails on a copy whose error counter gate
# misses the flush clear, and on one whose context hash gate misses the
# rehash load
gating-proofs-bad:
	python3 tests/proofs/run_proofs.py --gating --bad --build $(PROOFS_BUILD)/gating_bad --jobs $(GATING_JOBS) \
	  --time-limit $(GATING_TIME_LIMIT)

# Proof of the error counters and the snapshot copy

COUNTERS_DIR ?= $(PROOFS_BUILD)/counters
COUNTERS_TIME_LIMIT ?= 240
COUNTERS_PROGRESS = summary: (engine|counterexample|successful|\s+failed)|DONE|ERROR|Reached TIMEOUT|Assert failed|Trying induction in step|Checking assertions in step

.PHONY: counter-proof counter-proof-bad

# Copy the RTL in $(1)/rtl to $(2) as the proofs read it: every module
# renamed gold_*, and each clock gate made an enable on its flops
counters_gold = python3 -B -c 'import sys; from pathlib import Path; sys.path.insert(0, "tests/proofs"); \
  import run_proofs; run_proofs.ROOT = Path(sys.argv[1]).resolve(); \
  run_proofs.copy_rtl(Path(sys.argv[2]), "gold", None)' $(1) $(2)

# Run the proof on the copy in $(1), print its progress as $(2), and write
# its result (PASS, FAIL, UNKNOWN, TIMEOUT or ERROR) to $(1)/result
define counters_run
cp tests/proofs/error_counters_check.sv $(1)/
sed 's/^\[options\]$$/[options]\ntimeout $(COUNTERS_TIME_LIMIT)/' tests/proofs/error_counters_check.sby \
  > $(1)/error_counters_check.sby
cd $(1) && { timeout $$(($(COUNTERS_TIME_LIMIT) + 60)) sby -f error_counters_check.sby 2>&1 || true; } \
  | tee sby.log | { grep --line-buffered -E '$(COUNTERS_PROGRESS)' || true; } \
  | sed -u 's/^SBY [0-9:]* \[[a-z_]*\] /$(2): /'
@result=$$(cut -d' ' -f1 $(1)/error_counters_check/status 2>/dev/null || true); \
  [ -n "$$result" ] || result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(1)/sby.log | tail -1); \
  echo "$${result:-ERROR}" > $(1)/result
endef

# Prove that each error counter only holds, steps by one, stays at 0xFFFF or
# clears, and that every snapshot copies values that the counters held
counter-proof:
	rm -rf $(COUNTERS_DIR)/good
	mkdir -p $(COUNTERS_DIR)/good
	date +%s > $(COUNTERS_DIR)/good/start
	$(call counters_gold,.,$(COUNTERS_DIR)/good/gold)
	$(call counters_run,$(COUNTERS_DIR)/good,counter-proof)
	@seconds=$$(($$(date +%s) - $$(cat $(COUNTERS_DIR)/good/start))); result=$$(cat $(COUNTERS_DIR)/good/result); \
	  if [ "$$result" = PASS ]; then \
	    echo "counter-proof: PASS, the counters and the snapshot copy are proven by induction in $$seconds s"; \
	  else \
	    echo "counter-proof: FAIL, the proof ended $$result in $$seconds s (log $(COUNTERS_DIR)/good/sby.log)"; \
	    exit 1; fi

# The same proof on a copy whose err_malformed takes the carry out of its
# low two bits one edge late, which must fail on that counter's step
counter-proof-bad:
	rm -rf $(COUNTERS_DIR)/bad
	mkdir -p $(COUNTERS_DIR)/bad
	date +%s > $(COUNTERS_DIR)/bad/start
	python3 tests/cases/split_counter.py rtl $(COUNTERS_DIR)/bad/rtl --counter err_malformed --low-bits 2
	$(call counters_gold,$(COUNTERS_DIR)/bad,$(COUNTERS_DIR)/bad/gold)
	$(call counters_run,$(COUNTERS_DIR)/bad,counter-proof-bad)
	@seconds=$$(($$(date +%s) - $$(cat $(COUNTERS_DIR)/bad/start))); result=$$(cat $(COUNTERS_DIR)/bad/result); \
	  if [ "$$result" != FAIL ]; then \
	    echo "counter-proof-bad: FAIL, the proof on the split counter ended $$result in $$seconds s, not with a counterexample"; \
	    exit 1; fi; \
	  if ! grep -q 'summary:   failed assertion error_counters_check.malformed_steps ' $(COUNTERS_DIR)/bad/sby.log; then \
	    echo "counter-proof-bad: FAIL, the proof on the split counter failed on another assertion"; \
	    exit 1; fi; \
	  echo "counter-proof-bad: PASS, the proof failed on the split counter's step in $$seconds s, as it must"
