# Clock tree, routing, ECO, finish and views on laypnr
#
# Include after tools/layout.mk, whose stamps and paths these rules extend.
# Each stage runs the ORFS step scripts with the back-end settings of
# flow/backend_config.mk and copies its result to build/flow/STAGE.odb. A
# stage is redone when its database input is newer or when the content
# stamp of its scripts and settings changes.

BACKEND_THREADS ?= 8
BACKEND_CONFIG := $(CURDIR)/$(FLOW_SETTINGS)/backend_config.mk

# laypnr options of the tree builder
# CTS_ARGS replaces every flag that the flow would derive from its CTS
# variables, so the buffers and clustering of flow/backend_config.mk are
# repeated here. -max_skew bounds the skew that the builder would otherwise
# spend on timing, which the port skew check at sign-off would catch.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 -max_skew 30

BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BACKEND_CONFIG) WORK_HOME=$(LAYOUT_DIR) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(BACKEND_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM) $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH)) \
  'CTS_ARGS=$(CTS_TOOL_ARGS)'

BACKEND_COMMON_INPUTS = $(BACKEND_CONFIG) $(CURDIR)/tools/backend.mk $(addprefix $(CURDIR)/,$(VARIANT_BACKEND_INPUTS))
BACKEND_CTS_INPUTS = $(addprefix $(CURDIR)/flow/, clock_tree_prepare.tcl clock_tree_finish.tcl) $(CURDIR)/$(FLOW_SETTINGS)/sram_clock.cfg
BACKEND_GRT_INPUTS = $(addprefix $(CURDIR)/flow/, global_route_prepare.tcl global_route_checks.tcl band_checks.tcl)
BACKEND_ROUTE_INPUTS = $(CURDIR)/flow/route_checks.tcl
BACKEND_ECO_INPUTS = $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/extraction.tcl $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))
BACKEND_FINAL_INPUTS = $(CURDIR)/flow/final_prepare.tcl

# Rewrite a stamp only when the hashes of its inputs or the thread count change
define backend_stamp
	@mkdir -p $(LAYOUT_STAMPS)
	@{ echo "core_width $(CORE_WIDTH) threads $(BACKEND_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stale: $(notdir $@)"; fi
endef

$(LAYOUT_STAMPS)/cts.sha256: $(LAYOUT_STAMPS)/place.sha256 layout-force
	$(call backend_stamp,$< $(BACKEND_COMMON_INPUTS) $(BACKEND_CTS_INPUTS))

$(LAYOUT_STAMPS)/grt.sha256: $(LAYOUT_STAMPS)/cts.sha256 layout-force
	$(call backend_stamp,$< $(BACKEND_GRT_INPUTS))

$(LAYOUT_STAMPS)/route.sha256: $(LAYOUT_STAMPS)/grt.sha256 layout-force
	$(call backend_stamp,$< $(BACKEND_ROUTE_INPUTS))

$(LAYOUT_STAMPS)/eco.sha256: $(LAYOUT_STAMPS)/route.sha256 layout-force
	$(call backend_stamp,$< $(BACKEND_ECO_INPUTS))

$(LAYOUT_STAMPS)/final.sha256: $(LAYOUT_STAMPS)/eco.sha256 layout-force
	$(call backend_stamp,$< $(BACKEND_FINAL_INPUTS))

# Clock tree, SRAM clocks, port register balance and timing repair
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb $(LAYOUT_STAMPS)/cts.sha256
	cp $(LAYOUT_DIR)/place.odb $(LAYOUT_RESULTS)/3_place.odb
	$(BACKEND_ORFS) do-4_1_cts do-4_cts
	cp $(LAYOUT_REPORTS)/clock_tree.rpt $(LAYOUT_DIR)/cts.rpt
	cp $(LAYOUT_RESULTS)/4_cts.odb $@

# Global route with repair; fails on overflow
$(LAYOUT_DIR)/grt.odb: $(LAYOUT_DIR)/cts.odb $(LAYOUT_STAMPS)/grt.sha256
	cp $(LAYOUT_DIR)/cts.odb $(LAYOUT_RESULTS)/4_cts.odb
	$(BACKEND_ORFS) do-5_1_grt
	cp $(LAYOUT_REPORTS)/congestion.rpt $(LAYOUT_DIR)/grt_congestion.rpt 2>/dev/null || true
	cp $(LAYOUT_RESULTS)/5_1_grt.odb $@

# Detailed route and filler cells
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/grt.odb $(LAYOUT_STAMPS)/route.sha256
	cp $(LAYOUT_DIR)/grt.odb $(LAYOUT_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LAYOUT_REPORTS)/5_route_drc.rpt $(LAYOUT_DIR)/route_drc.rpt
	cp $(LAYOUT_RESULTS)/5_route.odb $@

# ECO round on the routed database
# The run target pipes into tee, so success is read from the file written.
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route.odb $(LAYOUT_STAMPS)/eco.sha256
	rm -f $(LAYOUT_RESULTS)/5_4_eco.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(LAYOUT_DIR)/route.odb ECO_OUTPUT=$(LAYOUT_RESULTS)/5_4_eco.odb \
	  ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_REPORT=$(LAYOUT_DIR)/eco.rpt
	@test -s $(LAYOUT_RESULTS)/5_4_eco.odb || { echo "ECO wrote no database"; exit 1; }
	cp $(LAYOUT_RESULTS)/5_4_eco.odb $@

# Final report, netlist and GDS merge
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/eco.odb $(LAYOUT_STAMPS)/final.sha256
	cp $(LAYOUT_DIR)/eco.odb $(LAYOUT_RESULTS)/6_1_fill.odb
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/6_1_fill.sdc
	rm -f $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.gds
	$(BACKEND_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(LAYOUT_RESULTS)/6_final.odb $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(CURDIR)/flow/gds_pins.py
	klayout -b -r $(CURDIR)/flow/gds_pins.py -rd input=$(LAYOUT_RESULTS)/6_final.gds -rd output=$@

$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

# Hand-off views
include $(CURDIR)/tools/views.mk
