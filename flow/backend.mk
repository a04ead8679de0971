# Back end: stages, hand-off views, pictures and sign-off
#
# Include after tools/layout.mk and ahead of tools/backend.mk, which holds
# the rules that run the router and reads the folders set here.

VIEWS_DIR ?= $(BUILD)/views
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
ECO_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_REPORT_ARGS ?=

FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
STAGE_DEFS = $(addprefix $(LAYOUT_DIR)/, cts.def grt.def route.def eco.def)

.PHONY: cts grt route eco final views clock-report routed-picture signoff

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
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN), .gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/$(DESIGN).spef
	cp $< $@

# Clock skew, insertion delay and clock tree slew per mode and corner
clock-report: $(FINAL_DEF)
	python3 scripts/clock_report $(FINAL_DEF) --spef-dir $(SIGNOFF_OUT)/parasitics --out $(CLOCK_REPORT_DIR) \
	  $(CLOCK_REPORT_ARGS)

# Routed layout picture
routed-picture: doc/images/routed.png

doc/images/routed.png: $(FINAL_DEF) scripts/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(wildcard $(LAYOUT_PLATFORM)/lef/fakeram_256x*.lef)" \
	  $(PICTURE_EXE) -exit -no_splash scripts/layout_picture.tcl

# Whole sign-off and the project's own checks
# Only one whole sign-off fits in memory at a time, so the target refuses to
# start beside another. Every check runs and notes a failure in a file, and
# the last line fails if any did, or if a simulation target is not defined.
# Each check has a line of its own, because make -n runs a line that calls
# $(MAKE) in full. SIGNOFF_ARGS can narrow the sign-off (--only slack) while
# you work, and the verdict is then PARTIAL.
SIGNOFF_FAILURES = $(SIGNOFF_OUT).failed
SIGNOFF_ARGS ?=

signoff: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(STAGE_DEFS) views
	@if ps -eo args= | grep -E '(^|/)signoff run' | grep -q -v -e '--only' -e '--early'; then \
	  echo "make signoff: another whole sign-off is running"; exit 1; fi
	@mkdir -p $(dir $(SIGNOFF_FAILURES)); rm -f $(SIGNOFF_FAILURES)
	@echo "make signoff: sign-off of $(FINAL_DEF)"
	-signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILURES)
	-scripts/slvt_share $(FINAL_NETLIST) || echo slvt_share >> $(SIGNOFF_FAILURES)
	-scripts/check_no_256x256 $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS) || echo check_no_256x256 >> $(SIGNOFF_FAILURES)
	-python3 scripts/check_floorplan.py $(FINAL_DEF) --abstract $(VIEWS_DIR)/$(DESIGN).lef \
	  || echo check_floorplan >> $(SIGNOFF_FAILURES)
	-python3 scripts/clock_report $(FINAL_DEF) --spef-dir $(SIGNOFF_OUT)/parasitics --out $(CLOCK_REPORT_DIR) \
	  $(CLOCK_REPORT_ARGS) || echo clock_report >> $(SIGNOFF_FAILURES)
	-@for target in scan-sim xsim; do \
	  if $(MAKE) --no-print-directory -n $$target > /dev/null 2>&1; then \
	    echo "make signoff: $$target"; \
	    $(MAKE) --no-print-directory $$target || echo $$target >> $(SIGNOFF_FAILURES); \
	  else \
	    echo "make signoff: no $$target target"; echo "$$target (not defined)" >> $(SIGNOFF_FAILURES); \
	  fi; \
	done
	@if [ -s $(SIGNOFF_FAILURES) ]; then echo "make signoff: FAIL: $$(tr '\n' ' ' < $(SIGNOFF_FAILURES))"; exit 1; fi
	@echo "make signoff: PASS"
