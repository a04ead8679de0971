# Narrow wrapper check on poppy

WRAPPER_DIR ?= $(BUILD)/wrappers
WRAPPER_SEED ?= 20261
WRAPPER_CYCLES ?= 4000
WRAPPER_KINDS = sram_256x128 sram_256x64
WRAPPER_WIDTH_sram_256x128 = 128
WRAPPER_WIDTH_sram_256x64 = 64
WRAPPER_TB = tests/wrappers/wrapper_compare_tb.sv
WRAPPER_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
WRAPPER_BAD_CASES = write both

# Run the bench on one folder's two wrapper copies: kind, folder
wrapper_sim = $(SIM_RUN) --top wrapper_compare_tb -G WIDTH=$(WRAPPER_WIDTH_$(1)) $(WRAPPER_TB) \
  $(2)/wrapper_product.v $(2)/wrapper_narrow.v $(WRAPPER_MODELS) +seed=$(WRAPPER_SEED) +cycles=$(WRAPPER_CYCLES)

# Give a wrapper copy a module name of its own: kind, source, role, folder
define wrapper_rename
mkdir -p $(4)
test -f $(2) || { echo "No wrapper $(2)"; exit 1; }
sed -E 's/^(\s*module\s+)$(1)\b/\1wrapper_$(3)/' $(2) > $(4)/wrapper_$(3).v
test $$(grep -c -E '^\s*module\s+wrapper_$(3)\b' $(4)/wrapper_$(3).v) -eq 1 \
  || { echo "Module $(1) of $(2) was not renamed once"; exit 1; }
endef

.PHONY: wrapper-check wrapper-check-bad $(addprefix wrapper-check-,$(WRAPPER_KINDS)) \
  $(addprefix wrapper-bad-,$(WRAPPER_BAD_CASES))

wrapper-check: $(addprefix wrapper-check-,$(WRAPPER_KINDS))
	@echo "Both narrow wrappers match the product wrappers"

# Compare one narrow wrapper with the product's, read port and macro contents
$(addprefix wrapper-check-,$(WRAPPER_KINDS)): wrapper-check-%:
	rm -rf $(WRAPPER_DIR)/$*
	$(call wrapper_rename,$*,rtl/$*.v,product,$(WRAPPER_DIR)/$*)
	$(call wrapper_rename,$*,rtl/narrow/$*.v,narrow,$(WRAPPER_DIR)/$*)
	$(call wrapper_sim,$*,$(WRAPPER_DIR)/$*) 2>&1 | tee $(WRAPPER_DIR)/$*/compare.log
	@grep -qx 'WRAPPER PASS $*' $(WRAPPER_DIR)/$*/compare.log \
	  || { echo "The wrapper check of $* did not pass"; exit 1; }

wrapper-check-bad: $(addprefix wrapper-bad-,$(WRAPPER_BAD_CASES))
	@echo "Both store wrappers with swapped bit ranges failed the wrapper check, as they must"

# Swapped write data of macros 1 and 2 must fail the read comparison. With the
# read ranges swapped too, the read data is right, and only the macro contents
# can show the fault.
WRAPPER_BAD_write_WHAT = write data of macros 1 and 2
WRAPPER_BAD_write_MESSAGE = ^FAIL: edge [0-9]*: rdata differs at address
WRAPPER_BAD_both_WHAT = write and read data of macros 1 and 2
WRAPPER_BAD_both_MESSAGE = ^FAIL: edge [0-9]*: macro 1 word 0x[0-9a-f]* holds [0-9a-f]*, not bits 63:32
WRAPPER_BAD_both_ABSENT = ^FAIL: edge [0-9]*: rdata differs

$(addprefix wrapper-bad-,$(WRAPPER_BAD_CASES)): wrapper-bad-%:
	rm -rf $(WRAPPER_DIR)/bad_$*
	python3 tests/cases/swap_macro_ranges.py --macros 1 2 --ranges $* \
	  rtl/narrow/sram_256x128.v $(WRAPPER_DIR)/bad_$*/swapped.v
	$(call wrapper_rename,sram_256x128,rtl/sram_256x128.v,product,$(WRAPPER_DIR)/bad_$*)
	$(call wrapper_rename,sram_256x128,$(WRAPPER_DIR)/bad_$*/swapped.v,narrow,$(WRAPPER_DIR)/bad_$*)
	if $(call wrapper_sim,sram_256x128,$(WRAPPER_DIR)/bad_$*) > $(WRAPPER_DIR)/bad_$*/compare.log 2>&1; then \
	  echo "The wrapper check passed a store wrapper with swapped $(WRAPPER_BAD_$*_WHAT)"; exit 1; fi
	grep -m 1 '$(WRAPPER_BAD_$*_MESSAGE)' $(WRAPPER_DIR)/bad_$*/compare.log \
	  || { echo "The wrapper check did not fail with the expected message"; exit 1; }
	grep -m 1 'WRAPPER FAIL sram_256x128' $(WRAPPER_DIR)/bad_$*/compare.log
	if [ -n '$(WRAPPER_BAD_$*_ABSENT)' ] && grep -m 1 '$(WRAPPER_BAD_$*_ABSENT)' $(WRAPPER_DIR)/bad_$*/compare.log; then \
	  echo "The read data differed, although the read ranges were swapped too"; exit 1; fi
	@echo "The wrapper check failed on a wrapper with swapped bit ranges, as it must ($(WRAPPER_BAD_$*_WHAT))"
