# Hand-off views on laypnr
#
# Included at the end of tools/backend.mk. The rules stand in a file of
# their own, because tools/backend.mk is an input of the clock tree stamp
# and a change to a view rule must not redo the layout.

VIEW_THREADS ?= $(BACKEND_THREADS)
VIEW_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(VIEW_THREADS)
VIEW_SCRIPTS = $(CURDIR)/flow/view_libraries.tcl $(CURDIR)/flow/extraction.tcl
VIEW_LIBERTY_DIR = $(LAYOUT_PLATFORM)/lib/NLDM
VIEW_SETTINGS = $(CURDIR)/tools/view_settings.tcl

# Folder of the layout whose views are written; a change names its own
VIEW_SOURCE_DIR ?= $(LAYOUT_DIR)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_SOURCE_DIR)/final.odb $(CURDIR)/flow/abstract.tcl $(CURDIR)/flow/band_checks.tcl
	mkdir -p $(@D)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ $(VIEW_RUN) \
	  $(CURDIR)/flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Parasitics in OpenROAD from the DEF, as the sign-off command extracts them
# laypnr's own extraction gave the AHB input paths about 2 % less delay
# than the sign-off parasitics, 10.9 ps on the worst one at SS.
PARASITICS_LEFS = $(addprefix $(LAYOUT_PLATFORM)/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_SRAM_1x_220121a.lef $(addsuffix .lef,$(MACROS)))

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEW_SOURCE_DIR)/final.def $(CURDIR)/flow/parasitics.tcl $(VIEW_SCRIPTS)
	mkdir -p $(@D)
	PARASITICS_DEF=$(abspath $<) PARASITICS_SPEF=$@ RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules \
	  PARASITICS_LEFS="$(PARASITICS_LEFS)" openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) \
	  $(CURDIR)/flow/parasitics.tcl > $(VIEWS_DIR)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/parasitics.log; exit 1; }

# Netlists without and with the taps, fillers and decaps
$(VIEWS_DIR)/$(DESIGN).v: $(VIEW_SOURCE_DIR)/final.odb $(CURDIR)/flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(VIEW_RUN) \
	  $(CURDIR)/flow/write_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_physical.v: $(VIEW_SOURCE_DIR)/final.odb $(CURDIR)/flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ NETLIST_PHYSICAL=1 $(VIEW_RUN) \
	  $(CURDIR)/flow/write_netlist.tcl > $(VIEWS_DIR)/netlist_physical.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist_physical.log; exit 1; }

# Constraints of one mode at one corner, each corner in a session of its own
# The stem is MODE_CORNER.
$(VIEWS_DIR)/parts/$(DESIGN)_%.sdc: $(VIEW_SOURCE_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(VIEW_SCRIPTS) \
    $(CURDIR)/flow/mode_constraints.tcl $(wildcard $(CURDIR)/constraints/*.sdc)
	mkdir -p $(@D)
	VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_ODB=$< VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN).spef VIEW_OUTPUT=$@ \
	  VIEW_SDC=$(CURDIR)/constraints/$(firstword $(subst _, ,$*)).sdc VIEW_LIBERTY_DIR=$(VIEW_LIBERTY_DIR) \
	  $(VIEW_RUN) $(CURDIR)/flow/mode_constraints.tcl > $(VIEWS_DIR)/parts/constraints_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/parts/constraints_$*.log; exit 1; }
	@test -s $@ || { echo "No constraints for $*"; exit 1; }

# Timing view of one corner, each in a session of its own
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_SOURCE_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(VIEW_SCRIPTS) \
    $(CURDIR)/flow/timing_view.tcl $(VIEW_SETTINGS) $(VIEW_TIMING_SDC)
	VIEW_CORNER=$* VIEW_ODB=$< VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN).spef VIEW_LIB=$@ \
	  VIEW_SDC=$(VIEW_TIMING_SDC) VIEW_LIBERTY_DIR=$(VIEW_LIBERTY_DIR) VIEW_SETTINGS=$(VIEW_SETTINGS) \
	  $(VIEW_RUN) $(CURDIR)/flow/timing_view.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }
	@test -s $@ || { echo "No timing view for $*"; exit 1; }

# The timing view refuses constraints with a port driver
.PHONY: views-driver-bad
views-driver-bad:
	mkdir -p $(VIEWS_DIR)/bad
	rm -f $(VIEWS_DIR)/bad/driven_SS.lib
	if VIEW_CORNER=SS VIEW_ODB=$(LAYOUT_DIR)/final.odb VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	  VIEW_LIB=$(VIEWS_DIR)/bad/driven_SS.lib VIEW_SDC=$(CURDIR)/tests/cases/view_constraints_driven.sdc \
	  VIEW_LIBERTY_DIR=$(VIEW_LIBERTY_DIR) $(VIEW_RUN) $(CURDIR)/flow/timing_view.tcl \
	  > $(VIEWS_DIR)/bad/timing_driven.log 2>&1; then \
	  echo "The timing view took constraints with a driving cell"; exit 1; fi
	grep -q "sets a driving cell" $(VIEWS_DIR)/bad/timing_driven.log \
	  || { echo "The timing view failed for another reason"; tail -5 $(VIEWS_DIR)/bad/timing_driven.log; exit 1; }
	@test ! -f $(VIEWS_DIR)/bad/driven_SS.lib || { echo "A timing view was written"; exit 1; }
	@echo "The timing view refused constraints with a driving cell, as it must"
