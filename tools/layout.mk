# Layout through placement on laypnr
#
# Include from the project Makefile and run make from the project root.
# ORFS's own synthesis is skipped: the synthesized netlist is copied in as
# 1_2_yosys.v and each stage is run by its do- target, while the rules
# below decide by content stamps which stages are stale. The constraints
# are sourced from where they stand, since they source files beside them.

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= /usr/local/bin/openroad
LAYOUT_THREADS ?= 4
LAYOUT_DIR ?= $(CURDIR)/$(BUILD)/flow
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_PLATFORM ?= $(abspath $(PLATFORM_DIR))
LAYOUT_CONFIG := $(CURDIR)/$(FLOW_SETTINGS)/config.mk

LAYOUT_RESULTS := $(LAYOUT_DIR)/results/asap7/pinner_oht/base
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/asap7/pinner_oht/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/asap7/pinner_oht/base
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps

LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_DIR) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH))

LAYOUT_MACRO_LEFS = $(foreach macro,$(MACROS),$(LAYOUT_PLATFORM)/lef/$(macro).lef)
LAYOUT_SYNTH_INPUTS = $(LAYOUT_NETLIST) $(wildcard $(dir $(LAYOUT_SDC))*.sdc) $(LAYOUT_CONFIG) \
  $(LAYOUT_PLATFORM)/config.mk $(LAYOUT_MACRO_LEFS) \
  $(foreach macro,$(MACROS),$(LAYOUT_PLATFORM)/lib/NLDM/$(macro).lib) $(CURDIR)/tools/layout.mk \
  $(addprefix $(CURDIR)/,$(VARIANT_SYNTH_INPUTS))
LAYOUT_FLOORPLAN_INPUTS = $(addprefix $(CURDIR)/flow/, dont_use.tcl floorplan.tcl pins.tcl \
  pin_order.cfg macro_place.tcl m7_bands.tcl pdn.tcl scan_swap.tcl) $(addprefix $(CURDIR)/,$(VARIANT_FLOORPLAN_INPUTS))
LAYOUT_PLACE_INPUTS = $(addprefix $(CURDIR)/flow/, global_place_finish.tcl spare_cells.tcl spare_cells.cfg scan_stitch.tcl) \
  $(addprefix $(CURDIR)/,$(VARIANT_PLACE_INPUTS))

# Rewrite a stamp only when the hashes of its inputs change
define layout_stamp
	@mkdir -p $(LAYOUT_STAMPS)
	@{ echo "core_width $(CORE_WIDTH)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stale: $(notdir $@)"; fi
endef

# The netlist and the platform are made first when their rules are known
$(LAYOUT_STAMPS)/synth.sha256: layout-force | $(LAYOUT_NETLIST) $(PLATFORM_READY)
	$(call layout_stamp,$(LAYOUT_SYNTH_INPUTS))

$(LAYOUT_STAMPS)/floorplan.sha256: $(LAYOUT_STAMPS)/synth.sha256 layout-force
	$(call layout_stamp,$< $(LAYOUT_FLOORPLAN_INPUTS))

$(LAYOUT_STAMPS)/place.sha256: $(LAYOUT_STAMPS)/floorplan.sha256 layout-force
	$(call layout_stamp,$< $(LAYOUT_PLACE_INPUTS))

.PHONY: layout-force
layout-force:

# Netlist into the flow
$(LAYOUT_DIR)/synth.odb: $(LAYOUT_STAMPS)/synth.sha256
	@test -f $(LAYOUT_NETLIST) || { echo "No netlist at $(LAYOUT_NETLIST)"; exit 1; }
	@test -f $(LAYOUT_SDC) || { echo "No constraints at $(LAYOUT_SDC)"; exit 1; }
	@test -d $(LAYOUT_PLATFORM) || { echo "No platform at $(LAYOUT_PLATFORM)"; exit 1; }
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_ORFS) do-1_synth
	cp $(LAYOUT_RESULTS)/1_synth.odb $@

# Floorplan, macros, pins, taps, bands and power grid
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/synth.odb $(LAYOUT_STAMPS)/floorplan.sha256
	$(LAYOUT_ORFS) do-floorplan
	cp $(LAYOUT_RESULTS)/2_floorplan.odb $@

# Global placement and scan stitching
$(LAYOUT_DIR)/place_gp.odb: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_STAMPS)/place.sha256
	$(LAYOUT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(LAYOUT_REPORTS)/scan_chains.rpt $(LAYOUT_DIR)/scan_chains.rpt
	cp $(LAYOUT_RESULTS)/3_3_place_gp.odb $@

# Repair, detailed placement and timing repair
$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place_gp.odb
	$(LAYOUT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing
	cp $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $@

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT_DIR)/$*.def.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$*.def.log; exit 1; }

# Placed netlist, taps left out, for the equivalence check
$(LAYOUT_DIR)/place.v: $(LAYOUT_DIR)/place.odb $(CURDIR)/flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) \
	  $(CURDIR)/flow/write_netlist.tcl > $(LAYOUT_DIR)/place.v.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/place.v.log; exit 1; }

# Globally placed netlist, for the equivalence check in CI
$(LAYOUT_DIR)/place_gp.v: $(LAYOUT_DIR)/place_gp.odb $(CURDIR)/flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) \
	  $(CURDIR)/flow/write_netlist.tcl > $(LAYOUT_DIR)/place_gp.v.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/place_gp.v.log; exit 1; }

# Timing and area of the placed design
# The run target pipes into tee, so success is read from the file written.
$(LAYOUT_DIR)/place.rpt: $(LAYOUT_DIR)/place.odb $(CURDIR)/flow/report_place.tcl
	rm -f $@
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place REPORT_FILE=$@
	@test -s $@ || { echo "No placement report"; exit 1; }

PLACED_DEF := $(LAYOUT_DIR)/place.def
PLACED_NETLIST := $(LAYOUT_DIR)/place.v
GLOBAL_PLACED_DEF := $(LAYOUT_DIR)/place_gp.def
GLOBAL_PLACED_NETLIST := $(LAYOUT_DIR)/place_gp.v

.PHONY: floorplan place ci-place ci-place-bad layout-picture
floorplan: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def

place: $(LAYOUT_DIR)/place.odb $(PLACED_DEF) $(PLACED_NETLIST) $(LAYOUT_DIR)/place.rpt

# Through global placement, with the checks that CI holds it to
ci-place: $(LAYOUT_DIR)/place_gp.odb $(GLOBAL_PLACED_DEF) $(GLOBAL_PLACED_NETLIST)
	rm -f $(LAYOUT_DIR)/place_checks.pass
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl \
	  RUN_LOG_NAME_STEM=place_checks CHECK_PASS=$(LAYOUT_DIR)/place_checks.pass
	@test -f $(LAYOUT_DIR)/place_checks.pass || { echo "Placement checks failed"; exit 1; }

# The same checks on bad constraints, which must fail
ci-place-bad: $(LAYOUT_DIR)/place_gp.odb
	rm -f $(LAYOUT_DIR)/place_checks_bad.pass
	if $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl \
	  RUN_LOG_NAME_STEM=place_checks_bad CHECK_PASS=$(LAYOUT_DIR)/place_checks_bad.pass \
	  PLACE_CHECK_SDC=$(CURDIR)/tests/cases/place_checks_bad.sdc; then \
	  echo "Placement checks passed bad constraints"; exit 1; fi
	@test ! -f $(LAYOUT_DIR)/place_checks_bad.pass || { echo "Placement checks passed bad constraints"; exit 1; }
	grep -q "FAIL: constraint matches nothing" $(LAYOUT_LOGS)/place_checks_bad.log \
	  || { echo "Placement checks failed for another reason"; exit 1; }
	@echo "Placement checks failed on bad constraints, as they must"

layout-picture: $(PICTURE_DIR)/placed.png

$(PICTURE_DIR)/placed.png: $(LAYOUT_DIR)/place.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(LAYOUT_MACRO_LEFS)" \
	  $(PICTURE_EXE) -exit -no_splash scripts/layout_picture.tcl
