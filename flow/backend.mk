# Back end: stages, hand-off views, pictures and sign-off
#
# Include after tools/layout.mk and ahead of tools/backend.mk, which holds
# the rules that run the router and reads the folders set here.

VIEWS_DIR ?= $(BUILD)/views
SIGNOFF_OUT ?= $(BUILD)/signoff/$(CONFIG_NAME)_1200
MISSION_SIGNOFF_OUT ?= $(BUILD)/signoff/$(CONFIG_NAME)
# Parasitics that a hand-run ECO round may take from an earlier sign-off
# run. The flow leaves it empty, so that the ECO stage extracts its own and
# does not depend on the sign-off that follows it.
ECO_SPEF_DIR ?=
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_REPORT_ARGS ?=

FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
STAGE_DEFS = $(addprefix $(LAYOUT_DIR)/, cts.def grt.def route.def eco.def)

.PHONY: cts grt route eco final views clock-report routed-picture congestion-map drop-map signoff signoff-design \
  signoff-checks

cts: $(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def
grt: $(LAYOUT_DIR)/grt.odb $(LAYOUT_DIR)/grt.def
route: $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def
eco: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.def
final: $(LAYOUT_DIR)/final.odb $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(STAGE_DEFS)

# Hand-off views
# ASAP7 has one set of extraction rules, so the three corners share one
# extraction and their SPEF files are copies of it.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_TIMING_MODE = func
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN), .gds .lef .v _physical.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/$(DESIGN).spef
	cp $< $@

# One file for each mode, with the port delays of every corner
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/parts/$(DESIGN)_%_$(corner).sdc) \
    flow/merge_constraints.tcl
	tclsh flow/merge_constraints.tcl $* $@ $(filter %.sdc,$^)

# Keep each corner's file, which names its reference registers
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/parts/$(DESIGN)_$(mode)_$(corner).sdc))

# The timing views read the hand-off constraints without the port drivers
VIEW_TIMING_SDC = $(VIEWS_DIR)/parts/undriven_$(VIEW_TIMING_MODE).sdc

$(VIEW_TIMING_SDC): $(VIEWS_DIR)/$(DESIGN)_$(VIEW_TIMING_MODE).sdc
	grep -v '^set_driving_cell ' $< > $@

# Read-back of the views, and their timing model against flat timing
# Flat timing takes the sign-off parasitics; VIEWS_SPEF_DIR names others.
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_CHECK_JOBS ?= 3
VIEWS_CHECK = python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DEF) \
  --platform $(LAYOUT_PLATFORM) --jobs $(VIEWS_CHECK_JOBS)
VIEWS_COMPARE = python3 scripts/compare_timing_model.py --views $(VIEWS_DIR) --spef-dir $(VIEWS_SPEF_DIR) \
  --liberty-dir $(LAYOUT_PLATFORM)/lib/NLDM --jobs $(VIEWS_CHECK_JOBS)

.PHONY: views-check views-check-bad views-compare views-compare-bad views-bad

views-check:
	$(VIEWS_CHECK) --out $(VIEWS_DIR)/check

views-compare:
	$(VIEWS_COMPARE) --out $(VIEWS_DIR)/compare

# The read-back on constraints that source a project file, which must fail
views-check-bad:
	mkdir -p $(VIEWS_DIR)/bad
	if $(VIEWS_CHECK) --sdc func=tests/cases/handoff_sources.sdc --out $(VIEWS_DIR)/bad/check \
	  > $(VIEWS_DIR)/bad/check.log 2>&1; then \
	  echo "The read-back passed constraints that source a file"; exit 1; fi
	grep -q "FAIL  func constraints source no file" $(VIEWS_DIR)/bad/check.log \
	  || { echo "The read-back failed for another reason"; tail -5 $(VIEWS_DIR)/bad/check.log; exit 1; }
	@echo "The read-back failed on constraints that source a file, as it must"

# The comparison on an SS model with one arc made 30 ps late, which must fail
views-compare-bad:
	mkdir -p $(VIEWS_DIR)/bad
	python3 tests/cases/shift_model_arc.py $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/bad/$(DESIGN)_SS_shifted.lib
	if $(VIEWS_COMPARE) --corners SS --model SS=$(VIEWS_DIR)/bad/$(DESIGN)_SS_shifted.lib \
	  --out $(VIEWS_DIR)/bad/compare > $(VIEWS_DIR)/bad/compare.log 2>&1; then \
	  echo "The comparison passed a model with a shifted arc"; exit 1; fi
	grep -q "SS lookup output delay, max: model" $(VIEWS_DIR)/bad/compare.log \
	  || { echo "The comparison failed for another reason"; tail -5 $(VIEWS_DIR)/bad/compare.log; exit 1; }
	@echo "The comparison failed on the shifted arc, as it must"

views-bad: views-check-bad views-compare-bad views-driver-bad

# Spare cells of the final layout
.PHONY: spares-check spares-bad spares-picture

SPARES_DIR ?= $(BUILD)/spares
SPARES_PLATFORM_ARGS = --lef-dir $(PLATFORM_DIR)/lef --liberty-dir $(PLATFORM_DIR)/lib/NLDM
SPARES_CHECK = python3 scripts/check_spares.py --settings $(CURDIR)/$(FLOW_SETTINGS) --def $(FINAL_DEF) \
  --netlist $(VIEWS_DIR)/$(DESIGN).v --netlist $(VIEWS_DIR)/$(DESIGN)_physical.v $(SPARES_PLATFORM_ARGS)

# Check the spare groups, their ties, scan and clock, and their reach
spares-check: $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v
	mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --report $(SPARES_DIR)/spares.rpt

# A copy with a group taken out, an input left open and an output joined to
# a functional net must fail, with a message for each fault
spares-bad: $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/$(DESIGN).v
	rm -rf $(SPARES_DIR)/bad
	python3 tests/cases/spare_bad.py $(LAYOUT_DIR)/final.def $(VIEWS_DIR)/$(DESIGN).v \
	  $(SPARES_DIR)/bad/final.def $(SPARES_DIR)/bad/$(DESIGN).v
	if python3 scripts/check_spares.py --def $(SPARES_DIR)/bad/final.def --netlist $(SPARES_DIR)/bad/$(DESIGN).v \
	  $(SPARES_PLATFORM_ARGS) > $(SPARES_DIR)/bad/check.log; then \
	  echo "The spare check passed a layout with three faults"; exit 1; fi
	grep 'FAIL: planned groups missing: spare_g12$$' $(SPARES_DIR)/bad/check.log
	grep 'FAIL: spare_g20_nand2_0 B is unconnected' $(SPARES_DIR)/bad/check.log
	grep 'FAIL: output spare_g33_inv4 Y drives net' $(SPARES_DIR)/bad/check.log
	@echo "The spare check failed on each of the three faults as expected"

# Routed layout with the spare cells marked
spares-picture: $(PICTURE_DIR)/spares.png

$(PICTURE_DIR)/spares.png: $(FINAL_GDS) $(FINAL_DEF) scripts/spare_picture.py
	mkdir -p $(@D)
	klayout -zz -rd gds=$(FINAL_GDS) -rd def_path=$(FINAL_DEF) \
	  -rd lyp=$(LAYOUT_PLATFORM)/KLayout/asap7.lyp -rd png=$@ -r scripts/spare_picture.py

# Clock skew, insertion delay and clock tree slew per mode and corner
clock-report: $(FINAL_DEF)
	python3 scripts/clock_report $(FINAL_DEF) --spef-dir $(SIGNOFF_OUT)/parasitics --platform $(LAYOUT_PLATFORM) --out $(CLOCK_REPORT_DIR) \
	  $(CLOCK_REPORT_ARGS)

# Routed layout picture, small enough for the README: drawn at
# ROUTED_PICTURE_WIDTH pixels, then reduced to a palette of PICTURE_COLOURS
ROUTED_PICTURE_WIDTH ?= 600
PICTURE_COLOURS ?= 128
PICTURE_WORK = $(BUILD)/pictures

routed-picture: $(PICTURE_DIR)/routed.png

$(PICTURE_DIR)/routed.png: $(FINAL_DEF) scripts/layout_picture.tcl scripts/png_palette.py
	mkdir -p $(@D) $(PICTURE_WORK)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PICTURE_WORK)/routed_full.png \
	  PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  PICTURE_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(LAYOUT_MACRO_LEFS)" \
	  $(PICTURE_EXE) -exit -no_splash scripts/layout_picture.tcl
	python3 scripts/png_palette.py $(PICTURE_WORK)/routed_full.png $@ --colours $(PICTURE_COLOURS) \
	  --comment "Generated by make routed-picture (scripts/layout_picture.tcl, scripts/png_palette.py) from the routed DEF of $(CONFIG_NAME)"

# Global-route congestion of the placed layout, by region and as a picture
# The router runs again on the DEF of the global-route stage, since the heat
# map is only filled with the GUI running.
CONGESTION_DIR = $(BUILD)/congestion
congestion-map: $(PICTURE_DIR)/congestion.png

$(PICTURE_DIR)/congestion.png: $(LAYOUT_DIR)/grt.def scripts/congestion_heatmap.tcl scripts/congestion_map.py
	mkdir -p $(CONGESTION_DIR) $(@D)
	rm -f $(CONGESTION_DIR)/routing.csv
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< \
	  PICTURE_CSV=$(CONGESTION_DIR)/routing.csv \
	  PICTURE_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(LAYOUT_MACRO_LEFS)" \
	  $(PICTURE_EXE) -gui -no_splash -threads $(BACKEND_THREADS) scripts/congestion_heatmap.tcl \
	  < /dev/null > $(CONGESTION_DIR)/route.log 2>&1
	@test -s $(CONGESTION_DIR)/routing.csv || { tail -5 $(CONGESTION_DIR)/route.log; echo "No congestion map"; exit 1; }
	python3 scripts/congestion_map.py $(CONGESTION_DIR)/routing.csv $< --platform $(LAYOUT_PLATFORM) --png $@ | tee $(CONGESTION_DIR)/regions.rpt

# Static drop of each rail by region, from the last sign-off
drop-map: $(FINAL_DEF)
	python3 scripts/drop_by_region.py $(SIGNOFF_OUT)/ir $(FINAL_DEF) --platform $(LAYOUT_PLATFORM)

# Whole sign-off and the project's own checks
# make signoff builds and signs off the product and then the derivative, and
# fails if either fails; signoff-design does one design, the one that
# VARIANT names. Only one whole sign-off fits in memory at a time, so the
# target refuses to start beside another, and the two grades are signed off
# one after the other on the same layout. Every check runs and notes a failure in a file,
# and the last line fails if any did, or if a simulation target is not
# defined. Each check has a line of its own, because make -n runs a line
# that calls $(MAKE) in full. SIGNOFF_ARGS can narrow both sign-offs (--only
# slack) while you work, and the verdicts are then PARTIAL.
SIGNOFF_FAILURES = $(SIGNOFF_OUT).failed
SIGNOFF_ARGS ?=
SIGNOFF_TARGETS ?= scan-sim xsim

signoff:
	@mkdir -p build; rm -f build/signoff_designs.failed
	-$(MAKE) --no-print-directory VARIANT=product signoff-design || echo product >> build/signoff_designs.failed
	-$(MAKE) --no-print-directory VARIANT=narrow signoff-design || echo narrow >> build/signoff_designs.failed
	@if [ -s build/signoff_designs.failed ]; then \
	  echo "make signoff: FAIL for $$(tr '\n' ' ' < build/signoff_designs.failed)"; exit 1; fi
	@echo "make signoff: PASS for the product and the derivative"

signoff-design: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(STAGE_DEFS) views
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@if ps -eo args= | grep -E '(^|/)signoff run' | grep -q -v -e '--only' -e '--early'; then \
	  echo "make signoff: another whole sign-off is running"; exit 1; fi
	@mkdir -p $(dir $(SIGNOFF_FAILURES)); rm -f $(SIGNOFF_FAILURES)
	@echo "make signoff: sign-off of $(FINAL_DEF) ($(VARIANT))"
	-signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILURES)
	@echo "make signoff: sign-off of the same layout at the mission's period"
	-signoff run $(MISSION_CONFIG) -j $(THREADS) --out $(MISSION_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  || echo signoff_mission >> $(SIGNOFF_FAILURES)
	-scripts/slvt_share $(FINAL_NETLIST) || echo slvt_share >> $(SIGNOFF_FAILURES)
	-scripts/check_no_256x256 $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS) || echo check_no_256x256 >> $(SIGNOFF_FAILURES)
	-$(MACRO_SET_CHECK) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS) || echo check_macro_set >> $(SIGNOFF_FAILURES)
	-$(FLOORPLAN_CHECK) $(FINAL_DEF) --abstract $(VIEWS_DIR)/$(DESIGN).lef \
	  || echo check_floorplan >> $(SIGNOFF_FAILURES)
	-python3 scripts/clock_report $(FINAL_DEF) --spef-dir $(SIGNOFF_OUT)/parasitics --platform $(LAYOUT_PLATFORM) --out $(CLOCK_REPORT_DIR) \
	  $(CLOCK_REPORT_ARGS) || echo clock_report >> $(SIGNOFF_FAILURES)
	-scripts/check_sram_windows $(FINAL_DEF) --spef-dir $(SIGNOFF_OUT)/parasitics --platform $(LAYOUT_PLATFORM) --config $(SRAM_CLOCK_SETTINGS) \
	  --out $(SRAM_WINDOWS_DIR) \
	  || echo check_sram_windows >> $(SIGNOFF_FAILURES)
	-mkdir -p $(HOLD_BUDGET_DIR); python3 scripts/hold_buffers.py $(FINAL_NETLIST) --platform $(LAYOUT_PLATFORM) --budget $(HOLD_BUDGET) \
	  --out $(HOLD_BUDGET_DIR)/report.txt || echo hold_budget >> $(SIGNOFF_FAILURES)
	-python3 scripts/compare_timing_model.py --views $(VIEWS_DIR) --spef-dir $(SIGNOFF_OUT)/parasitics \
	  --liberty-dir $(LAYOUT_PLATFORM)/lib/NLDM --out $(VIEWS_DIR)/compare || echo compare_timing_model >> $(SIGNOFF_FAILURES)
	-$(VIEWS_CHECK) --out $(VIEWS_DIR)/check || echo check_views >> $(SIGNOFF_FAILURES)
	-mkdir -p $(SPARES_DIR); $(SPARES_CHECK) --report $(SPARES_DIR)/spares.rpt || echo check_spares >> $(SIGNOFF_FAILURES)
	-@for target in $(SIGNOFF_TARGETS); do \
	  if $(MAKE) --no-print-directory -n $$target > /dev/null 2>&1; then \
	    echo "make signoff: $$target"; \
	    $(MAKE) --no-print-directory $$target || echo $$target >> $(SIGNOFF_FAILURES); \
	  else \
	    echo "make signoff: no $$target target"; echo "$$target (not defined)" >> $(SIGNOFF_FAILURES); \
	  fi; \
	done
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "make signoff: FAIL ($(VARIANT)): $$(tr '\n' ' ' < $(SIGNOFF_FAILURES))"; exit 1; fi
	@echo "make signoff: PASS ($(VARIANT))"
