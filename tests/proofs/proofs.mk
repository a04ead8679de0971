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
