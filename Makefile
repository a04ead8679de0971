# Pinner-OHT build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PROJECT_ROOT := $(CURDIR)
DESIGN := pinner_oht

# Product or narrow-memory derivative
# Both share the top module and all RTL but the two SRAM wrappers. The
# derivative builds in its own folder from the settings in flow/narrow.
VARIANT ?= product
ifeq ($(VARIANT),product)
BUILD := build
CONFIG_NAME := $(DESIGN)
FLOW_SETTINGS := flow
PICTURE_DIR := doc/images
SRAM_WRAPPERS := rtl/sram_256x128.v rtl/sram_256x64.v
MACROS := fakeram_256x128 fakeram_256x64
MACRO_SET := fakeram_256x128=4 fakeram_256x64=3
PLATFORM_MACROS :=
else ifeq ($(VARIANT),narrow)
BUILD := build/narrow
CONFIG_NAME := $(DESIGN)_narrow
FLOW_SETTINGS := flow/narrow
PICTURE_DIR := doc/images/narrow
SRAM_WRAPPERS := rtl/narrow/sram_256x128.v rtl/narrow/sram_256x64.v
MACROS := fakeram7_256x32
MACRO_SET := fakeram7_256x32=22
PLATFORM_MACROS := $(MACROS)
VARIANT_SYNTH_INPUTS := flow/config.mk
VARIANT_FLOORPLAN_INPUTS := $(addprefix flow/narrow/, floorplan.tcl macro_place.tcl m7_bands.tcl)
VARIANT_PLACE_INPUTS := flow/narrow/floorplan.tcl flow/narrow/spare_cells.cfg
VARIANT_BACKEND_INPUTS := flow/backend_config.mk
else
$(error VARIANT is product or narrow, not $(VARIANT))
endif
export SRAM_MACROS := $(MACROS)
MACRO_SET_CHECK = scripts/check_macro_set $(addprefix --allow ,$(MACRO_SET))
CONFIG := signoff/$(CONFIG_NAME)_1200.toml
MISSION_CONFIG := signoff/$(CONFIG_NAME).toml
CONTEXTS ?= 6
THREADS ?= 8

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/wrappers.mk
include tests/trace/trace.mk
include tests/order/order.mk
include flow/backend.mk
include tools/backend.mk
include model/model.mk
include tests/proofs/proofs.mk

.PHONY: help bench mutants early ci ci-function ci-layout check-floorplan check-floorplan-bad

help:
	@echo "make bench        sign-off lock, design and bench checks on the RTL"
	@echo "make mutants      the bench against mutants of the RTL"
	@echo "make synth        synthesis of the RTL"
	@echo "make place        floorplan and placement"
	@echo "make early        sign-off early check on the placed DEF"
	@echo "make cts grt route eco final   clock tree, global and detailed routing, ECO, GDS"
	@echo "make views        hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "make views-check  read every hand-off view back in the tool that uses it"
	@echo "make views-compare  timing model against flat timing at the ports, per corner"
	@echo "make views-bad    the view checks on bad inputs, each of which must fail"
	@echo "make clock-report skew, insertion delay and clock-pin slew of the final layout"
	@echo "make sram-windows SRAM clock arrivals of the final layout against sram_clock.cfg of the settings"
	@echo "make sram-windows-bad  the window check with a window moved past its macro, which must fail"
	@echo "make hold-budget  hold buffers of the final netlist against hold_buffer_budget.cfg of the settings"
	@echo "make hold-budget-bad  the hold buffer count against a tight budget, which must fail"
	@echo "make spares-check spare cells of the final layout against spare_cells.cfg of the settings"
	@echo "make spares-bad   the spare check on a copy with three faults, which must fail"
	@echo "make spares-picture  picture of the routed layout with the spare cells marked"
	@echo "make routed-picture  picture of the routed layout, ROUTED_PICTURE_WIDTH pixels wide (600) in PICTURE_COLOURS colours (128)"
	@echo "make congestion-map  global-route congestion by region, with a picture"
	@echo "make drop-map     static drop of each rail by region, from the last sign-off"
	@echo "make power-table  power by unit and register group, from the last sign-off of both grades"
	@echo "make power-table-bad  the power table on a damaged power report, which must fail"
	@echo "make scan-sim     scan shift through every chain of the netlist"
	@echo "make xsim         four-state reset check of the RTL and the netlist, with every clock gate's enable"
	@echo "make xsim-gate-bad  the four-state run on RTL with an unreset gate enable, which must fail"
	@echo "make order        directed tests of the command order, with the engine's assertions on"
	@echo "make order-bad    the order tests on faulty copies of the engine, each of which must fail"
	@echo "make order-flush  the tests of flushes cut by a fabric reset, at 833 and 909 ps"
	@echo "make churn-trace  where the churn run's delete and install pairs spend their cycles"
	@echo "make churn-trace-bad  the breakdown on damaged traces, each of which must fail"
	@echo "make wrapper-check  each narrow SRAM wrapper against the product's, cycle by cycle and macro by macro"
	@echo "make wrapper-check-bad  the wrapper check on store wrappers with two macros' bit ranges swapped, which must fail"
	@echo "make model        protocol models (outside CI)"
	@echo "make mutant-proofs  equivalence proofs of the surviving mutants (outside CI)"
	@echo "make check-floorplan-bad  the floorplan check on an overfull layout, which must fail"
	@echo "make check-floorplan-narrow-bad  the derivative's floorplan check on a store macro turned the wrong way (VARIANT=narrow)"
	@echo "make macro-set-bad  the macro set check on a netlist with a 256x256 macro, which must fail"
	@echo "make tie-cell-markers  LISD markers of lone tie cells under the flow's DRC deck"
	@echo "make counter-proof  proof that each error counter holds, steps by one, saturates or clears"
	@echo "make counter-proof-bad  the same proof on a split counter, which must fail"
	@echo "make gating-proofs  with scan_en at 0, the engine against its open copy, the intake and control port against release 2.1"
	@echo "make gating-proofs-bad  the engine proof on gates that miss the flush clear or the rehash load, which must fail"
	@echo "make ci           everything CI runs (the test command is make -j2 ci), in three parts:"
	@echo "  ci-function     lock, design and bench at both grades, coverage and mutants at 833 ps, the four-state"
	@echo "                  runs and their bad cases, the command order tests and faulty copies, the flush tests at"
	@echo "                  833 and 909 ps, the counter proof and the gating proofs, each with its bad case"
	@echo "  ci-layout       synthesis, netlist checks, placement through global placement with its checks and their"
	@echo "                  bad constraints, equivalence of the placed netlist, the early sign-off check, the floorplan"
	@echo "                  check and its failing case"
	@echo "  ci-narrow       the derivative: bench and coverage, wrapper check and its bad cases, the flush tests at"
	@echo "                  833 and 909 ps, flow through global placement with its checks, macro set check and its"
	@echo "                  bad case, equivalence, early sign-off, floorplan check and its failing case"
	@echo "make signoff      both designs to GDS, sign-off of both grades and the project's checks"
	@echo "                  (VARIANT=narrow with any target builds the derivative in build/narrow)"

# Run the function checks on the RTL at both grades
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench
	signoff run $(MISSION_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_mission

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# Judge constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --platform $(LAYOUT_PLATFORM)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK) $(PLACED_DEF)

# The floorplan check on a layout packed past its utilization window
FLOORPLAN_BAD_SOURCE ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(GLOBAL_PLACED_DEF))
check-floorplan-bad:
	@mkdir -p $(BUILD)/floorplan_bad
	python3 tests/cases/overfill_layout.py $(FLOORPLAN_BAD_SOURCE) $(BUILD)/floorplan_bad/overfull.def
	if $(FLOORPLAN_CHECK) $(BUILD)/floorplan_bad/overfull.def \
	  > $(BUILD)/floorplan_bad/check.log; then \
	  cat $(BUILD)/floorplan_bad/check.log; echo "Floorplan check passed an overfull layout"; exit 1; fi
	cat $(BUILD)/floorplan_bad/check.log
	grep -q "FAIL, 1 findings" $(BUILD)/floorplan_bad/check.log \
	  && grep -q "FAIL: utilization .* outside 54 to 67 %" $(BUILD)/floorplan_bad/check.log \
	  || { echo "Floorplan check failed for another reason"; exit 1; }
	@echo "Floorplan check failed on an overfull layout, as it must"

# The derivative's floorplan check on a layout with one store macro turned the wrong way
NARROW_FLOORPLAN_BAD_SOURCE ?= $(GLOBAL_PLACED_DEF)
.PHONY: check-floorplan-narrow-bad
check-floorplan-narrow-bad:
	@test "$(VARIANT)" = narrow || { echo "check-floorplan-narrow-bad runs with VARIANT=narrow"; exit 1; }
	@mkdir -p $(BUILD)/floorplan_bad
	python3 tests/cases/narrow_floorplan_bad.py $(NARROW_FLOORPLAN_BAD_SOURCE) $(BUILD)/floorplan_bad/turned.def
	if $(FLOORPLAN_CHECK) $(BUILD)/floorplan_bad/turned.def > $(BUILD)/floorplan_bad/turned.log; then \
	  cat $(BUILD)/floorplan_bad/turned.log; echo "Floorplan check passed a store macro facing the wrong way"; exit 1; fi
	cat $(BUILD)/floorplan_bad/turned.log
	grep -q "FAIL, 2 findings" $(BUILD)/floorplan_bad/turned.log \
	  && grep -q "FAIL: u_store_bank1.u_macro2 is MX, its pins face west; store bank 1 needs them east" \
	  $(BUILD)/floorplan_bad/turned.log \
	  && grep -q "FAIL: no 4.0 um hold buffer strip on the pin side of u_store_bank1.u_macro2$$" \
	  $(BUILD)/floorplan_bad/turned.log \
	  || { echo "Floorplan check failed for another reason"; exit 1; }
	@echo "Floorplan check failed on a store macro facing the wrong way, as it must"

# The macro set check on a netlist that holds a 256x256 macro, which must fail
.PHONY: macro-set-bad
macro-set-bad:
	@mkdir -p $(BUILD)/macro_set_bad
	if $(MACRO_SET_CHECK) tests/cases/netlist_with_256x256.v > $(BUILD)/macro_set_bad/check.log; then \
	  cat $(BUILD)/macro_set_bad/check.log; echo "Macro set check passed a 256x256 macro"; exit 1; fi
	cat $(BUILD)/macro_set_bad/check.log
	grep -q "FAIL tests/cases/netlist_with_256x256.v: line [0-9]*: fakeram7_256x256 is not an allowed macro (1 instance)$$" \
	  $(BUILD)/macro_set_bad/check.log \
	  && grep -q "^check_macro_set: FAIL, [0-9]* faults$$" $(BUILD)/macro_set_bad/check.log \
	  || { echo "Macro set check failed for another reason"; exit 1; }
	@echo "Macro set check failed on a 256x256 macro, as it must"

# Markers of the kit's tie cells on their own
.PHONY: tie-cell-markers
tie-cell-markers:
	$${PYTHON_EXE:-python3} scripts/tie_cell_markers.py --platform $(FLOW_HOME)/platforms/asap7 --out $(BUILD)/tie_cells

# Everything CI runs, in parts that can go side by side
ci: ci-function ci-layout ci-narrow

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function
	signoff run $(MISSION_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_mission
	$(MAKE) --no-print-directory xsim-rtl xsim-bad xsim-gate-bad
	$(MAKE) --no-print-directory order order-bad order-flush
	$(MAKE) --no-print-directory counter-proof counter-proof-bad
	$(MAKE) --no-print-directory gating-proofs gating-proofs-bad

ci-layout: platform synth check-netlist ci-place
	$(MAKE) --no-print-directory ci-place-bad
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(GLOBAL_PLACED_NETLIST)
	signoff run $(CONFIG) --early $(GLOBAL_PLACED_DEF) --out $(BUILD)/signoff/ci_early
	$(FLOORPLAN_CHECK) $(GLOBAL_PLACED_DEF)
	$(MAKE) --no-print-directory check-floorplan-bad FLOORPLAN_BAD_SOURCE=$(GLOBAL_PLACED_DEF)

# The derivative: bench and coverage on its RTL, the wrapper check, and its
# flow through global placement with the same checks as the product's
ci-narrow:
	$(MAKE) --no-print-directory VARIANT=narrow ci-narrow-checks

ci-narrow-checks: platform synth check-netlist ci-place
	@test "$(VARIANT)" = narrow || { echo "ci-narrow-checks runs with VARIANT=narrow"; exit 1; }
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_function
	$(MAKE) --no-print-directory wrapper-check wrapper-check-bad
	$(MAKE) --no-print-directory order-flush
	$(MACRO_SET_CHECK) $(SYNTH_NETLIST) $(GLOBAL_PLACED_NETLIST) $(GLOBAL_PLACED_DEF)
	$(MAKE) --no-print-directory macro-set-bad
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(GLOBAL_PLACED_NETLIST)
	signoff run $(CONFIG) --early $(GLOBAL_PLACED_DEF) --out $(BUILD)/signoff/ci_early
	$(FLOORPLAN_CHECK) $(GLOBAL_PLACED_DEF)
	$(MAKE) --no-print-directory check-floorplan-narrow-bad

# Power by unit and register group, from the last sign-off of both grades
POWER_RUN ?= $(BUILD)/signoff
POWER_NETLIST ?= $(BUILD)/flow/final.v
POWER_TABLE_DIR = $(BUILD)/power_table

.PHONY: power-table power-table-bad

power-table:
	@mkdir -p $(POWER_TABLE_DIR)
	python3 scripts/power_by_group.py $(POWER_RUN)/$(CONFIG_NAME)_1200/power $(POWER_NETLIST) \
	  --csv $(POWER_TABLE_DIR)/$(CONFIG_NAME)_1200.csv | tee $(POWER_TABLE_DIR)/$(CONFIG_NAME)_1200.rpt
	python3 scripts/power_by_group.py $(POWER_RUN)/$(CONFIG_NAME)/power $(POWER_NETLIST) \
	  --csv $(POWER_TABLE_DIR)/$(CONFIG_NAME).csv | tee $(POWER_TABLE_DIR)/$(CONFIG_NAME).rpt

# The power table on a copy with a cut row and an unfinished group list
POWER_BAD_SOURCE ?= $(POWER_RUN)/$(CONFIG_NAME)_1200
power-table-bad:
	@mkdir -p $(BUILD)/power_table_bad
	python3 tests/cases/damage_power_table.py $(POWER_BAD_SOURCE) $(BUILD)/power_table_bad/run
	if python3 scripts/power_by_group.py $(BUILD)/power_table_bad/run/power $(POWER_NETLIST) \
	  > $(BUILD)/power_table_bad/check.log; then \
	  cat $(BUILD)/power_table_bad/check.log; echo "Power table passed a damaged power report"; exit 1; fi
	cat $(BUILD)/power_table_bad/check.log
	grep -q "^power_by_group: FAIL, instances.tsv line [0-9]*: 5 fields, expected 6" $(BUILD)/power_table_bad/check.log \
	  && grep -q "^power_by_group: FAIL, .*clocks.log has no SCRIPT FINISHED line" $(BUILD)/power_table_bad/check.log \
	  && grep -q "^power_by_group: FAIL, 2 faults in the power files" $(BUILD)/power_table_bad/check.log \
	  || { echo "Power table failed for another reason"; exit 1; }
	@echo "Power table failed on a damaged power report, as it must"

# SRAM clock arrivals of the final layout against their windows
SRAM_WINDOWS_DIR ?= $(BUILD)/sram_windows_check
SRAM_WINDOWS_BAD_DIR = $(BUILD)/sram_windows_bad

.PHONY: sram-windows sram-windows-bad hold-budget hold-budget-bad

SRAM_CLOCK_SETTINGS = $(FLOW_SETTINGS)/sram_clock.cfg
SRAM_WINDOWS_CHECK = scripts/check_sram_windows $(FINAL_DEF) --spef-dir $(SIGNOFF_OUT)/parasitics --platform $(LAYOUT_PLATFORM)

sram-windows:
	$(SRAM_WINDOWS_CHECK) --config $(SRAM_CLOCK_SETTINGS) --out $(SRAM_WINDOWS_DIR)

# The window check with store bank 0's window moved 80 ps later, which must fail on that bank's macros
SRAM_WINDOWS_BAD_ENTRY = $(if $(filter narrow,$(VARIANT)),u_store_bank0,u_store_bank0.u_macro)
SRAM_WINDOWS_BAD_MACRO = $(if $(filter narrow,$(VARIANT)),u_store_bank0.u_macro[0-3],u_store_bank0.u_macro)
sram-windows-bad:
	@mkdir -p $(SRAM_WINDOWS_BAD_DIR)
	python3 tests/cases/sram_clock_shifted.py $(SRAM_CLOCK_SETTINGS) $(SRAM_WINDOWS_BAD_DIR)/sram_clock.cfg \
	  --macro $(SRAM_WINDOWS_BAD_ENTRY)
	if $(SRAM_WINDOWS_CHECK) --config $(SRAM_WINDOWS_BAD_DIR)/sram_clock.cfg --out $(SRAM_WINDOWS_BAD_DIR) \
	  > $(SRAM_WINDOWS_BAD_DIR)/check.log; then \
	  cat $(SRAM_WINDOWS_BAD_DIR)/check.log; echo "Window check passed a window moved past its macro"; exit 1; fi
	cat $(SRAM_WINDOWS_BAD_DIR)/check.log
	grep -q "^check_sram_windows: $(SRAM_WINDOWS_BAD_MACRO) at SS, .* before its window ([-0-9.]* to [-0-9.]*)$$" \
	  $(SRAM_WINDOWS_BAD_DIR)/check.log \
	  && grep -q "^check_sram_windows: $(SRAM_WINDOWS_BAD_MACRO) at FF, .* before its window ([-0-9.]* to [-0-9.]*)$$" \
	  $(SRAM_WINDOWS_BAD_DIR)/check.log \
	  && grep -q "^check_sram_windows: FAIL, [0-9]* faults$$" $(SRAM_WINDOWS_BAD_DIR)/check.log \
	  || { echo "Window check failed for another reason"; exit 1; }
	@echo "Window check failed on the moved window, as it must"

# Hold buffers of the final netlist against their budget
HOLD_BUDGET ?= $(FLOW_SETTINGS)/hold_buffer_budget.cfg
HOLD_BUDGET_DIR ?= $(BUILD)/hold_buffers

hold-budget:
	@mkdir -p $(HOLD_BUDGET_DIR)
	python3 scripts/hold_buffers.py $(FINAL_NETLIST) --platform $(LAYOUT_PLATFORM) --budget $(HOLD_BUDGET) \
	  --out $(HOLD_BUDGET_DIR)/report.txt

# The hold buffer count against a budget under the routed counts
hold-budget-bad:
	@mkdir -p $(HOLD_BUDGET_DIR)/bad
	if python3 scripts/hold_buffers.py $(FINAL_NETLIST) --platform $(LAYOUT_PLATFORM) --budget tests/cases/hold_budget_tight.cfg \
	  > $(HOLD_BUDGET_DIR)/bad/check.log; then \
	  cat $(HOLD_BUDGET_DIR)/bad/check.log; echo "Hold buffer budget passed counts over a tight budget"; exit 1; fi
	tail -4 $(HOLD_BUDGET_DIR)/bad/check.log
	grep -q "^hold_buffers: sram [0-9]* buffers, budget 50: OVER$$" $(HOLD_BUDGET_DIR)/bad/check.log \
	  && grep -q "^hold_buffers: total [0-9]* buffers, budget 500: OVER$$" $(HOLD_BUDGET_DIR)/bad/check.log \
	  && grep -q "^hold_buffers: FAIL, 2 budget faults: sram [0-9]* over 50, total [0-9]* over 500$$" \
	  $(HOLD_BUDGET_DIR)/bad/check.log \
	  || { echo "Hold buffer budget failed for another reason"; exit 1; }
	@echo "Hold buffer budget failed on a tight budget, as it must"
