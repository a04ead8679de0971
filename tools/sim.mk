# Scan shift and four-state simulations on poppy

FLOW_HOME ?= /opt/orfs/flow
SIM_DIR ?= $(BUILD)/sim
CONTEXTS ?= 6
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_RUN = poppy sim -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS)

# The back end's routed netlist, or the placed one until it exists
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
XSIM_NETLIST ?= $(SCAN_NETLIST)
SCAN_BAD_CHAIN ?= 7
XSIM_TB ?= tests/xsim/reset_x_tb.sv tests/xsim/gate_enable_check.sv

SIM_RTL ?= $(RTL_FILES)
SIM_MACROS ?= $(foreach macro,$(MACROS),tb/models/$(macro).v)
SIM_CELL_SOURCE ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_FILES = $(sort $(wildcard $(SIM_CELL_SOURCE)/asap7sc7p5t_*_RVT_*.v))
SIM_CLOCK_GATE = $(wildcard $(SIM_CELL_SOURCE)/asap7sc7p5t_SEQ_RVT_*.v)
SIM_CELLS = $(foreach flavour,R L SL,$(SIM_DIR)/cells/asap7sc7p5t_$(flavour).v)
SIM_NETLIST_LIBRARY = $(SIM_MACROS) $(addprefix -v ,$(SIM_CELLS))

.PHONY: scan-sim scan-sim-bad xsim xsim-rtl xsim-netlist xsim-bad xsim-gate-bad

# The platform models only the RVT cells, so the LVT and SLVT names are
# made from them. The flavours differ in timing alone, which -nospecify drops.
$(SIM_DIR)/cells/asap7sc7p5t_%.v: $(SIM_CELL_FILES)
	@test -n "$(SIM_CELL_FILES)" || { echo "No cell models in $(SIM_CELL_SOURCE)"; exit 1; }
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SIM_CELL_FILES) > $@.partial
	mv $@.partial $@

# Shift every chain of the netlist
scan-sim: $(SCAN_NETLIST) $(SIM_CELLS)
	rm -rf $(SIM_DIR)/scan
	mkdir -p $(SIM_DIR)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --output $(SIM_DIR)/scan/chains.txt \
	  | tee $(SIM_DIR)/scan/chains.log
	$(SIM_RUN) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SIM_NETLIST_LIBRARY) \
	  +chains=$(SIM_DIR)/scan/chains.txt 2>&1 | tee $(SIM_DIR)/scan/scan_sim.log
	@grep -qx 'SCAN PASS' $(SIM_DIR)/scan/scan_sim.log || { echo "Scan shift did not pass"; exit 1; }

# A chain cut in a copy must fail the chain walk, and fail the simulation when
# the intact netlist's chain table is given, while the other chains still pass
scan-sim-bad: $(SCAN_NETLIST) $(SIM_CELLS)
	rm -rf $(SIM_DIR)/scan_bad
	mkdir -p $(SIM_DIR)/scan_bad
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --output $(SIM_DIR)/scan_bad/chains.txt \
	  > $(SIM_DIR)/scan_bad/intact.log
	python3 tests/cases/cut_scan_chain.py --chain $(SCAN_BAD_CHAIN) $(SCAN_NETLIST) $(SIM_DIR)/scan_bad/cut.v
	if python3 scripts/scan_chains.py $(SIM_DIR)/scan_bad/cut.v > $(SIM_DIR)/scan_bad/walk.log; then \
	  echo "The chain walk passed a cut chain"; exit 1; fi
	grep 'FAIL: chain $(SCAN_BAD_CHAIN) is cut' $(SIM_DIR)/scan_bad/walk.log
	if $(SIM_RUN) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(SIM_DIR)/scan_bad/cut.v $(SIM_NETLIST_LIBRARY) \
	  +chains=$(SIM_DIR)/scan_bad/chains.txt > $(SIM_DIR)/scan_bad/scan_sim.log 2>&1; then \
	  echo "The scan shift passed a cut chain"; exit 1; fi
	grep '^chain $(SCAN_BAD_CHAIN): FAIL, ' $(SIM_DIR)/scan_bad/scan_sim.log
	test $$(grep -c '^chain [0-9]*: pass' $(SIM_DIR)/scan_bad/scan_sim.log) -eq 15
	@echo "Cut chain $(SCAN_BAD_CHAIN) failed as expected"

xsim: xsim-rtl xsim-netlist

# Reset from X and watch the control outputs
xsim-rtl:
	mkdir -p $(SIM_DIR)/xsim
	$(SIM_RUN) --top reset_x_tb -DCONTEXTS=$(CONTEXTS) $(XSIM_TB) $(SIM_RTL) $(SIM_MACROS) \
	  -v $(SIM_CLOCK_GATE) 2>&1 | tee $(SIM_DIR)/xsim/rtl.log
	@grep -qx 'XSIM PASS' $(SIM_DIR)/xsim/rtl.log || { echo "Four-state run of the RTL did not pass"; exit 1; }

xsim-netlist: $(XSIM_NETLIST) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)/xsim
	$(SIM_RUN) --top reset_x_tb $(XSIM_TB) $(XSIM_NETLIST) $(SIM_NETLIST_LIBRARY) \
	  2>&1 | tee $(SIM_DIR)/xsim/netlist.log
	@grep -qx 'XSIM PASS' $(SIM_DIR)/xsim/netlist.log || { echo "Four-state run of the netlist did not pass"; exit 1; }

# RTL without the reset of install_rsp_valid must fail on that output
xsim-bad:
	rm -rf $(SIM_DIR)/xsim_bad
	python3 tests/cases/drop_control_reset.py rtl $(SIM_DIR)/xsim_bad/rtl
	if $(SIM_RUN) --top reset_x_tb -DCONTEXTS=$(CONTEXTS) $(XSIM_TB) $(SIM_DIR)/xsim_bad/rtl/*.v \
	  $(SIM_MACROS) -v $(SIM_CLOCK_GATE) > $(SIM_DIR)/xsim_bad/rtl.log 2>&1; then \
	  echo "The four-state run passed an unreset install_rsp_valid"; exit 1; fi
	grep -m 1 '^FAIL: install_rsp_valid is x' $(SIM_DIR)/xsim_bad/rtl.log
	@echo "Unreset install_rsp_valid failed as expected"

# RTL whose age-order gate opens on an unreset register must fail on that gate
xsim-gate-bad:
	rm -rf $(SIM_DIR)/xsim_gate_bad
	python3 tests/cases/unknown_gate_enable.py rtl $(SIM_DIR)/xsim_gate_bad/rtl
	if $(SIM_RUN) --top reset_x_tb -DCONTEXTS=$(CONTEXTS) $(XSIM_TB) $(SIM_DIR)/xsim_gate_bad/rtl/*.v \
	  $(SIM_MACROS) -v $(SIM_CLOCK_GATE) > $(SIM_DIR)/xsim_gate_bad/rtl.log 2>&1; then \
	  echo "The four-state run passed a gate enable that no reset sets"; exit 1; fi
	grep -m 1 '^FAIL: reset_x_tb.dut.u_engine.u_age_gate.u_cell.u_enable_check enable is x' \
	  $(SIM_DIR)/xsim_gate_bad/rtl.log
	@if grep '^FAIL: ' $(SIM_DIR)/xsim_gate_bad/rtl.log | grep -v -q 'u_age_gate'; then \
	  echo "The four-state run failed elsewhere too"; exit 1; fi
	@echo "Unknown gate enable failed as expected"
