# Release 1.2: revision 2 of the control port, made in metal on release 1.1
#
# Include after flow/backend.mk. The patch in eco/ is applied to a copy of
# the sources under the build folder, and the copy is synthesized with the
# base's script and settings. tools/r12.mk holds the rules that run the
# router on release 1.1's routed database.

R12_DIR ?= $(BUILD)/r12
R12_SRC := $(R12_DIR)/src
R12_PATCH := eco/r12.patch
R12_EDITS := eco/r12_edits.csv
R12_CONFIG := signoff/$(DESIGN)_r12.toml
R12_COPIED := rtl tb model tests
R12_SOURCES = $(sort $(shell find $(R12_COPIED) -type f))
R12_STAMP := $(R12_SRC)/inputs.sha256
R12_READY := $(R12_SRC)/applied
R12_RTL := $(addprefix $(R12_SRC)/,$(sort $(wildcard rtl/*.v)))
R12_SYNTH_DIR := $(R12_DIR)/synth
R12_SYNTH_NETLIST := $(R12_SYNTH_DIR)/$(DESIGN).v
R12_FLOW := $(CURDIR)/$(R12_DIR)/flow
R12_BASE_DIR := $(CURDIR)/$(BUILD)/flow

.PHONY: r12-src r12-patch r12-synth r12-bench

# Copy the sources and apply the patch
$(R12_STAMP): $(R12_PATCH) FORCE
	$(call update_stamp,sha256sum $(R12_PATCH) $(R12_SOURCES))

$(R12_READY): $(R12_STAMP)
	rm -rf $(R12_SRC)/rtl $(R12_SRC)/tb $(R12_SRC)/model $(R12_SRC)/tests
	mkdir -p $(R12_SRC)
	cp -r $(R12_COPIED) $(R12_SRC)/
	patch -p1 -d $(R12_SRC) --no-backup-if-mismatch < $(R12_PATCH)
	touch $@

r12-src: $(R12_READY)

# Write the patch again from an edited copy
# Edit the files under build/r12/src, then run this target. The copy is
# compared with the project's own sources, file by file.
r12-patch:
	@test -f $(R12_READY) || { echo "No patched copy in $(R12_SRC)"; exit 1; }
	{ echo "Revision 2 of the control port, for release 1.2."; \
	  echo "Written by make r12-patch from the edited copy in build/r12/src."; \
	  echo "Apply with patch -p1 to a copy of rtl, tb, model and tests."; echo; \
	  for file in $$( { printf '%s\n' $(R12_SOURCES); (cd $(R12_SRC) && find $(R12_COPIED) -type f); } | sort -u); do \
	    old=$$file; new=$(R12_SRC)/$$file; \
	    [ -f $$old ] || old=/dev/null; [ -f $$new ] || new=/dev/null; \
	    if cmp -s $$old $$new; then continue; fi; \
	    diff -uN --label a/$$file --label b/$$file $$old $$new || true; \
	  done; } > $(R12_PATCH).new
	mv $(R12_PATCH).new $(R12_PATCH)
	@echo "$(R12_PATCH): $$(grep -c '^+++ ' $(R12_PATCH)) files"

# Synthesize the patched copy with the base's script and settings
# The synthesis stamp decides whether the netlist is made again.
r12-synth: $(R12_READY) $(PLATFORM_READY)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R12_SYNTH_DIR) RTL_FILES="$(R12_RTL)"

# Sign-off function checks of the change on its RTL
r12-bench: $(R12_READY)
	signoff run $(R12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/r12_bench

# Four-state reset run of the patched RTL
R12_SIM_ARGS = XSIM_TB=$(R12_SRC)/tests/xsim/reset_x_tb.sv SIM_RTL="$(R12_RTL)" \
  SIM_MACROS="$(sort $(wildcard $(R12_SRC)/tb/models/fakeram_*.v))" SIM_DIR=$(R12_DIR)/sim

.PHONY: r12-xsim-rtl
r12-xsim-rtl: $(R12_READY)
	$(MAKE) --no-print-directory xsim-rtl $(R12_SIM_ARGS)

# Hand-off views of the changed layout
# The view rules take the layout from VIEW_SOURCE_DIR, so the change's own
# rules make its database and the base's stage rules are not involved.
R12_VIEWS_DIR := $(R12_DIR)/views
R12_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_r12
R12_VIEW_ARGS = VIEW_SOURCE_DIR=$(R12_FLOW) VIEWS_DIR=$(R12_VIEWS_DIR) SIGNOFF_OUT=$(R12_SIGNOFF_OUT) \
  FINAL_GDS=$(R12_FLOW)/final.gds

.PHONY: r12-views
r12-views: r12-layout
	$(MAKE) --no-print-directory views $(R12_VIEW_ARGS)

# Sign-off of the changed layout, with the project's checks on it
# make signoff rebuilds release 1.1 and the patched copy, makes the change
# and judges it. Release 1.1's own sign-off is make signoff-base.
# The files are named one by one and not by LAYOUT_DIR, because the make
# calls inside the checks would otherwise take the base's stage rules for
# the change's folder.
R12_CHECK_ARGS = CONFIG=$(R12_CONFIG) FINAL_DEF=$(R12_FLOW)/final.def FINAL_NETLIST=$(R12_FLOW)/final.v \
  VIEW_SOURCE_DIR=$(R12_FLOW) \
  FINAL_GDS=$(R12_FLOW)/final.gds VIEWS_DIR=$(R12_VIEWS_DIR) \
  SIGNOFF_OUT=$(R12_SIGNOFF_OUT) CLOCK_REPORT_DIR=$(R12_DIR)/clock_report SPARES_DIR=$(R12_DIR)/spares \
  SPARES_EDITS=$(R12_EDITS) $(R12_SIM_ARGS) SIGNOFF_TARGETS="scan-sim xsim r12-masks r12-cone-proof"

# The frozen check and the mask list read release 1.1's DEF and GDS.
.PHONY: signoff
signoff: r12-synth r12-views $(R12_BASE_DIR)/final.def $(R12_BASE_DIR)/final.gds
	$(MAKE) --no-print-directory signoff-checks $(R12_CHECK_ARGS)

# Cones of the registers that revision 2 changes, in the copy's synthesized
# netlist and in release 1.1's routed one, from which the edit list is drawn
R12_REGISTERS = u_ahb.ahb_hreadyout u_ahb.ahb_hresp u_ahb.write_phase u_ahb.write_refused \
  'u_ahb.ahb_hrdata[0]$$' 'u_ahb.ahb_hrdata[1]$$' 'u_ahb.ahb_hrdata[5]$$'

.PHONY: r12-cones
r12-cones: r12-synth
	python3 scripts/register_cones.py $(R12_SYNTH_NETLIST) $(R12_REGISTERS) --depth 6 > $(R12_DIR)/cones_revision2.txt
	python3 scripts/register_cones.py $(BUILD)/flow/final.v $(filter-out u_ahb.write_refused,$(R12_REGISTERS)) \
	  --depth 6 > $(R12_DIR)/cones_release11.txt
	@echo "Cones in $(R12_DIR)/cones_revision2.txt and $(R12_DIR)/cones_release11.txt"

# Masks that release 1.2 changes, from the difference of the two GDS files
# The DEF reader puts the placement blockages on PLACEMENT_BLK, a layer that
# the kit's technology names but gives no number, and the GDS holds it as
# 31/0. The check fails if any layer below M1 differs.
R12_MASKS_DIFF = python3 scripts/gds_layer_diff.py --threads $(THREADS) \
  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --name 31/0=PLACEMENT_BLK

.PHONY: r12-masks r12-masks-bad
r12-masks: $(R12_BASE_DIR)/final.gds $(R12_FLOW)/final.gds
	$(R12_MASKS_DIFF) --base $(R12_BASE_DIR)/final.gds --changed $(R12_FLOW)/final.gds \
	  --report $(R12_DIR)/masks.txt

# A copy of release 1.1 with a square added on the gate layer must fail,
# with the layer named
r12-masks-bad: $(R12_BASE_DIR)/final.gds
	rm -rf $(R12_DIR)/masks_bad
	python3 tests/cases/gds_base_change.py $< $(R12_DIR)/masks_bad/final.gds --layer 7/0
	if $(R12_MASKS_DIFF) --base $< --changed $(R12_DIR)/masks_bad/final.gds \
	  --report $(R12_DIR)/masks_bad/masks.txt > $(R12_DIR)/masks_bad/check.log; then \
	  echo "The mask check passed a layout with a gate shape added"; exit 1; fi
	grep 'FAIL: base layer Gate drawing (7/0) differs' $(R12_DIR)/masks_bad/check.log
	@echo "The mask check failed on the added gate shape as expected"

# Proof of the CRC state registers that sign-off's equivalence leaves open
# The copy's synthesis draws the CRC's XOR trees anew, and the sign-off
# prover finds no inner point in common with the layout's trees. BDDs of the
# cones, with every register, port and SRAM output as an input, decide them
# at once. The row in signoff/pending names this target.
R12_PROOF_REGISTERS = u_engine.u_rehash.crc_state
R12_CONE_PROOF = python3 scripts/cone_equivalence.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
  $(addprefix --registers ,$(R12_PROOF_REGISTERS))

.PHONY: r12-cone-proof r12-cone-proof-bad
r12-cone-proof:
	$(R12_CONE_PROOF) --changed $(R12_VIEWS_DIR)/$(DESIGN).v --reference $(R12_SYNTH_NETLIST) \
	  --out $(R12_DIR)/cone_proof

# A reference with one XOR of the CRC made an XNOR must fail
r12-cone-proof-bad:
	rm -rf $(R12_DIR)/cone_proof_bad
	mkdir -p $(R12_DIR)/cone_proof_bad
	python3 tests/cases/swap_cone_gate.py $(R12_SYNTH_NETLIST) 'u_engine.u_rehash.crc_state[5]' \
	  $(R12_DIR)/cone_proof_bad/reference.v
	if $(R12_CONE_PROOF) --changed $(R12_VIEWS_DIR)/$(DESIGN).v --reference $(R12_DIR)/cone_proof_bad/reference.v \
	  --out $(R12_DIR)/cone_proof_bad > $(R12_DIR)/cone_proof_bad/check.log; then \
	  echo "The cone proof passed a reference with a swapped gate"; exit 1; fi
	grep 'FAIL: next state of u_engine.u_rehash.crc_state\[5\] differs' $(R12_DIR)/cone_proof_bad/check.log
	@echo "The cone proof failed on the swapped gate as expected"

# Picture of the change: used spares in green, routed nets in yellow
.PHONY: r12-picture
r12-picture: doc/images/change_r12.png

doc/images/change_r12.png: $(R12_FLOW)/final.gds $(R12_FLOW)/final.def $(R12_EDITS) scripts/change_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(R12_FLOW)/final.gds -rd def_path=$(R12_FLOW)/final.def \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd edits=$(R12_EDITS) -rd report=$(R12_FLOW)/r12_eco.rpt \
	  -rd png=$@ -r scripts/change_picture.py
