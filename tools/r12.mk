# Release 1.2 on laypnr: the metal change on release 1.1's routed database
#
# Include after flow/r12.mk. The change runs the ORFS run target with
# flow/r12_eco.tcl on build/flow/final.odb, as a variant of its own in
# build/r12/flow, and finishes with the flow's final report and GDS merge.

R12_RESULTS := $(R12_FLOW)/results/asap7/pinner_oht/r12
R12_STAMPS := $(R12_FLOW)/stamps
R12_BASE_RESULTS := $(R12_BASE_DIR)/results/asap7/pinner_oht/base
R12_ECO_INPUTS = $(CURDIR)/flow/r12_eco.tcl $(CURDIR)/$(R12_EDITS) $(CURDIR)/flow/extraction.tcl \
  $(BACKEND_CONFIG) $(CURDIR)/tools/r12.mk

R12_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BACKEND_CONFIG) WORK_HOME=$(R12_FLOW) FLOW_VARIANT=r12 \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(BACKEND_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  PLATFORM_DIR=$(LAYOUT_PLATFORM)

.PHONY: r12-layout

# Redo the change when the base database or the change's inputs differ
$(R12_STAMPS)/eco.sha256: $(R12_BASE_DIR)/final.odb layout-force
	@mkdir -p $(@D)
	@{ echo "threads $(BACKEND_THREADS)"; sha256sum $(R12_BASE_DIR)/final.odb $(R12_ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stale: r12 $(notdir $@)"; fi

# Rewire the spares and route the touched nets, then the final report and GDS
$(R12_FLOW)/final.odb: $(R12_STAMPS)/eco.sha256
	mkdir -p $(R12_RESULTS)
	cp $(R12_BASE_RESULTS)/1_2_yosys.sdc $(R12_RESULTS)/1_2_yosys.sdc
	rm -f $(R12_RESULTS)/6_1_fill.odb $(R12_RESULTS)/6_final.odb $(R12_RESULTS)/6_final.gds
	$(R12_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/r12_eco.tcl RUN_LOG_NAME_STEM=r12_eco \
	  R12_BASE=$(R12_BASE_DIR)/final.odb R12_EDITS=$(CURDIR)/$(R12_EDITS) \
	  R12_OUTPUT=$(R12_RESULTS)/6_1_fill.odb R12_REPORT=$(R12_FLOW)/r12_eco.rpt
	@test -s $(R12_RESULTS)/6_1_fill.odb || { echo "The change wrote no database"; exit 1; }
	cp $(R12_BASE_RESULTS)/5_route.sdc $(R12_RESULTS)/5_route.sdc
	cp $(R12_BASE_RESULTS)/5_route.sdc $(R12_RESULTS)/6_1_fill.sdc
	$(R12_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(R12_RESULTS)/6_final.v $(R12_FLOW)/final.v
	cp $(R12_RESULTS)/6_final.odb $@

$(R12_FLOW)/final.v: $(R12_FLOW)/final.odb

$(R12_FLOW)/final.def: $(R12_FLOW)/final.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_EXE) -exit -no_init -threads $(BACKEND_THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl > $(R12_FLOW)/final.def.log 2>&1 \
	  || { tail -20 $(R12_FLOW)/final.def.log; exit 1; }

$(R12_FLOW)/final.gds: $(R12_FLOW)/final.odb $(CURDIR)/flow/gds_pins.py
	klayout -b -r $(CURDIR)/flow/gds_pins.py -rd input=$(R12_RESULTS)/6_final.gds -rd output=$@

r12-layout: $(R12_FLOW)/final.odb $(R12_FLOW)/final.def $(R12_FLOW)/final.gds $(R12_FLOW)/final.v
