# FUNCTIONAL ECO, LAYOUT
# The ECO revision is laid out as a change of the routed base: the ECO stage
# edits the base database by hand, and the synthesis of the patched copy
# serves the equivalence with the patched RTL and our own checks.
include tools/eco.mk

ECO_BUILD := build/eco
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_START := $(ECO_BUILD)/base_start.def
ECO_FAULTS := $(ECO_BUILD)/faults

# Patched copy and its synthesis, in the wrong copy's folder under ECO_FAULT
ECO_RTL_DIR := $(ECO_SRC)/rtl
ECO_SYNTH := $(ECO_COPY_DIR)/synth
ECO_COPY_REPORTS := $(ECO_COPY_DIR)/reports
ECO_COPY_LOGS := $(ECO_COPY_DIR)/logs
ECO_RTL_FILES = $(sort $(wildcard $(ECO_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)))

.PHONY: eco-synth eco-layout eco-equiv eco-check eco-check-changes eco-check-fault eco-check-routed \
  eco-scan-sim eco-scan-sim-fault eco-signoff
eco-synth: $(ECO_SYNTH)/clenc.v
eco-layout: $(ECO_RESULTS)/final_fill.gds

# SYNTHESIS
# The patched RTL is the copy that make eco-src writes, synthesized with the
# settings of the base. The copy is written again before it is synthesized,
# because its files keep the dates of the commit and would not show a newer
# patch.
$(ECO_RTL_DIR)/clenc.sv:
	$(ECO_MAKE) eco-src

$(ECO_SYNTH)/clenc.v: $(ECO_RTL_DIR)/clenc.sv flow/settings.tcl constraints/clenc_func.sdc $(TOOL_FILES) $(ECO_PATCHES)
	$(ECO_MAKE) eco-src
	@mkdir -p $(ECO_SYNTH) $(ECO_COPY_REPORTS) $(ECO_COPY_LOGS)
	rm -rf $(ECO_SYNTH)/stages
	RTL_FILES="$(ECO_RTL_FILES)" FLOW_RESULTS=$(abspath $(ECO_SYNTH)) FLOW_REPORTS=$(abspath $(ECO_COPY_REPORTS)) \
	  $(LIMIT) $(SYNTHESIZE) > $(ECO_COPY_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_COPY_LOGS)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_COPY_LOGS)/synth.log

# ECO STAGE
# The stage reads the routed base from the flow's results. Its DEF is kept
# beside the change as the start that the sign-off compares with, so that a
# later base cannot pass for the one that the change was made on. The edit
# takes spares and writes a DEF, the router's session routes the changed
# nets with every other net held, and their wiring is spliced into the
# edited DEF, which the last session reads, checks and times. The chains
# are the base's.
ECO_STAGES := flow/eco.tcl flow/eco_route.tcl flow/eco_final.tcl scripts/eco_splice.py

$(ECO_RESULTS)/final.odb: $(RESULTS)/final.odb $(ECO_STAGES) $(FLOW_COMMON) $(ECO_TOOL_FILES)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(RESULTS)/final.def $(ECO_START)
	cp $(REPORTS)/scan_chains.rpt $(ECO_REPORTS)/scan_chains.rpt
	BASE_RESULTS=$(abspath $(RESULTS)) FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) \
	  STAGE_SCRIPT=flow/eco.tcl $(LIMIT) $(ECO_STAGE) > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }
	FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) \
	  STAGE_SCRIPT=flow/eco_route.tcl $(LIMIT) $(ECO_STAGE) > $(ECO_LOGS)/eco_route.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_route.log; exit 1; }
	python3 scripts/eco_splice.py $(ECO_RESULTS)/eco_edit.def $(ECO_RESULTS)/eco_routed.def \
	  $(ECO_RESULTS)/eco_routed.txt $(ECO_RESULTS)/eco_spliced.def
	FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) \
	  STAGE_SCRIPT=flow/eco_final.tcl $(LIMIT) $(ECO_STAGE) > $(ECO_LOGS)/eco_final.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_final.log; exit 1; }
	@grep -h "^spares used:\|^router violations\|^antenna violations\|worst slack" $(ECO_LOGS)/eco.log $(ECO_LOGS)/eco_route.log $(ECO_LOGS)/eco_final.log

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.slow.spef $(ECO_RESULTS)/final.fast.spef \
  $(ECO_REPORTS)/scan_chains.rpt: $(ECO_RESULTS)/final.odb

# GDS
# The same merge as the base's.
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def scripts/gds_merge.py
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(ECO_RESULTS)/final.def --top clenc \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACRO_MASTERS),--gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) \
	  --out $@ > $(ECO_LOGS)/gds_merge.log 2>&1 || { tail -20 $(ECO_LOGS)/gds_merge.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds_merge.log

# The fill is drawn again on the changed wiring.
$(eval $(call metal_fill_rule,$(ECO_RESULTS)/final_fill.gds,$(ECO_RESULTS)/final.gds,$(ECO_LOGS)/metal_fill.log,$(ECO_RESULTS)/final.def))

# EQUIVALENCE
eco-equiv: $(ECO_SYNTH)/clenc.v $(ECO_RESULTS)/final.odb
	$(CHECK_ECO_EQUIVALENCE)

# OWN CHECKS
# Every check runs even after a failure, and the last line names those that
# failed. The bench runs of the patched copy come first. Under ECO_FAULT they
# run on the wrong copy, and the layout checks still on the ECO layout.
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_CHECKS := eco-bench eco-check-changes eco-check-fault eco-check-routed eco-scan-sim eco-scan-sim-fault

eco-check: $(ECO_RESULTS)/final.odb
	@failed=""; \
	for check in $(ECO_CHECKS); do $(ECO_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "eco-check: failed:$$failed"; exit 1; fi; echo "eco-check: all passed"

# What the sign-off cannot judge: the spares in use lie in the labeler,
# the new register is a spare on an ungated leaf and in a chain, and the
# Metal5 supply straps are the base's.
ECO_REGISTER = $(shell sed -n 's/^register: //p' $(ECO_REPORTS)/eco.rpt)
ECO_CHANGES = python3 scripts/check_eco.py $(ECO_START) $(1) flow/settings.tcl $(ECO_REPORTS)/scan_chains.rpt

eco-check-changes: $(ECO_RESULTS)/final.def
	$(call ECO_CHANGES,$(ECO_RESULTS)/final.def)

# Three broken copies of the ECO layout, each of which one check must
# refuse: a spare outside the labeler in use, the register on a gated
# leaf, and a Metal5 strap moved by one track.
ECO_GATED_FLOP := u_labeler.step_q\[0\]$$_DFF_PP0_
ECO_FAULT_CHECKS := stray_spare:every.spare.in.use.lies.in.the.labeler.region \
  gated_register:sits.on.an.ungated.leaf moved_strap:Metal5.supply.straps.unchanged

eco-check-fault: $(ECO_RESULTS)/final.def
	@mkdir -p $(ECO_FAULTS)
	python3 scripts/eco_fault_defs.py $< $(ECO_REGISTER) '$(ECO_GATED_FLOP)' $(ECO_FAULTS)
	@failed=""; for entry in $(ECO_FAULT_CHECKS); do \
	  copy=$${entry%%:*}; label=$$(echo $${entry#*:} | tr . ' '); \
	  $(call ECO_CHANGES,$(ECO_FAULTS)/$$copy.def) > $(ECO_FAULTS)/$$copy.log; status=$$?; \
	  grep '^FAIL' $(ECO_FAULTS)/$$copy.log; \
	  if [ $$status -ne 0 ] && grep '^FAIL' $(ECO_FAULTS)/$$copy.log | grep -q "$$label"; then \
	    echo "eco-check-fault: $$copy refused"; \
	  else echo "eco-check-fault: FAIL, $$copy passed (exit $$status)"; failed="$$failed $$copy"; fi; \
	done; test -z "$$failed"

# The floorplan, scan and clock-leaf check on the routed ECO layout, whose
# cells are the patched RTL's synthesis.
eco-check-routed: $(ECO_RESULTS)/final.def $(ECO_SYNTH)/clenc.v
	python3 scripts/check_floorplan.py $< flow/settings.tcl flow/pins_north.txt --clock_tree --synthesis $(ECO_SYNTH)/clenc.v --limits signoff/clenc.limits.toml $(FLOORPLAN_MISSES)

# The scan shift through the ECO netlist and its chain report, and its two
# broken copies, in a simulation folder of their own.
ECO_SCAN = SCAN_RESULTS=$(ECO_RESULTS) SCAN_REPORT=$(ECO_REPORTS)/scan_chains.rpt SCAN_DIR=$(ECO_BUILD)/sim/scan

eco-scan-sim: $(ECO_RESULTS)/final.v
	$(ECO_MAKE) scan-sim $(ECO_SCAN)

eco-scan-sim-fault: $(ECO_RESULTS)/final.v
	$(ECO_MAKE) scan-sim-fault $(ECO_SCAN)

# SIGN-OFF
# One whole run of the ECO revision, into build/signoff/clenc_eco.
eco-signoff: $(ECO_RESULTS)/final.gds
	$(SIGNOFF_LIMIT) signoff run signoff/clenc_eco.toml -j $(SIGNOFF_THREADS)
