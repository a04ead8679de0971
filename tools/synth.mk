# Synthesis, netlist checks and equivalence

PLATFORM_DIR ?= $(BUILD)/platform/asap7
PLATFORM_READY := $(PLATFORM_DIR)/platform.sha256
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 4
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
RTL_FILES = $(sort $(filter-out rtl/sram_256x%.v,$(wildcard rtl/*.v)) $(SRAM_WRAPPERS))
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc constraints/common.sdc tools/synth.tcl $(PLATFORM_READY)

CHECK_NETLIST ?= $(SYNTH_NETLIST)

EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NETLIST ?= $(EQUIVALENCE_NETLIST)
EQCHECK_DIR ?= $(BUILD)/eqcheck
EQCHECK_WALL ?= 3600
EQCHECK_THREADS ?= 4
EQCHECK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
	$(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

.PHONY: platform synth check-netlist eqcheck equivalence FORCE

# Rewrite a stamp only when the hash of its inputs changes, so that the
# stages behind it follow content and not file dates.
define update_stamp
	@mkdir -p $(dir $@)
	@$(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run-time platform without the 256x256 macro
$(BUILD)/platform/asap7.sha256: flow/make_platform.sh FORCE
	$(call update_stamp,{ sha256sum flow/make_platform.sh; $(if $(PLATFORM_MACROS),echo "memories $(PLATFORM_MACROS)";) \
		find $(FLOW_HOME)/platforms/asap7 -type f | sort | xargs sha256sum; })

$(PLATFORM_READY): $(BUILD)/platform/asap7.sha256
	flow/make_platform.sh $(PLATFORM_DIR) $(PLATFORM_MACROS)
	cp $< $@

platform: $(PLATFORM_READY)

# Synthesis at the slow corner
$(SYNTH_STAMP): $(SYNTH_INPUTS) FORCE
	$(call update_stamp,{ sha256sum $(SYNTH_INPUTS); echo "CONTEXTS=$(CONTEXTS) MACROS=$(MACROS)"; gatesyn --version; })

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_MACROS="$(MACROS)" CONTEXTS=$(CONTEXTS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_RTL="$(RTL_FILES)" gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Netlist checks, on the synthesized netlist unless CHECK_NETLIST names another
check-netlist: $(CHECK_NETLIST)
	scripts/check_no_256x256 $(CHECK_NETLIST)
	scripts/slvt_share $(CHECK_NETLIST)

# Equivalence of EQCHECK_NETLIST (the synthesized one by default) with the RTL.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one level down.
eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/inputs
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBERTY)) -G CONTEXTS=$(CONTEXTS) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/inputs/ref.v.found -o $(EQCHECK_DIR)/inputs/ref.v $(RTL_FILES)
	python3 tools/eqcheck_job.py --work $(EQCHECK_DIR) --reference $(EQCHECK_DIR)/inputs/ref.v \
		--netlist $(EQCHECK_NETLIST) --hints $(SYNTH_DIR)/stages --liberty $(EQCHECK_LIBERTY) \
		--wall $(EQCHECK_WALL) --threads $(EQCHECK_THREADS)
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out

FORCE:

# Tool-neutral name for the project Makefile
equivalence: eqcheck
