include tools/sim.mk

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-fault random-start-sim random-start-sim-fault \
  reset-sim-eco random-start-sim-eco edge-tag-proof edge-tag-proof-eco open-gates-sim

SIM_DIR := build/sim
SIM_LIMIT := timeout 900

# MODELS
# Kit cells and memories as the RTL and the netlists instantiate them.
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The derivative runs from its own description, with its defines ahead of
# the files: make reset-sim SIM_DESIGN=design_deep.json SIM_DIR=build/sim_deep
SIM_DESIGN := design.json
SIM_MACROS := $(shell python3 -c 'import json; print(*json.load(open("$(SIM_DESIGN)"))["macros"])')
SIM_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(SIM_DESIGN)"))["files"])')
SIM_DEFINES := $(addprefix +define+,$(shell python3 -c 'import json; print(*json.load(open("$(SIM_DESIGN)")).get("defines") or [])'))
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SIM_MACROS),$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v)

# SCAN SHIFT
# The newest of the final netlist and the stage databases from scan stitching
# on. A database is first written out as a netlist.
SCAN_RESULTS := $(RESULTS)
SCAN_REPORT := $(REPORTS)/scan_chains.rpt
SCAN_DIR := $(SIM_DIR)/scan$(if $(filter 150 deep,$(GRADE)),_$(GRADE))
SCAN_CANDIDATES = $(wildcard $(addprefix $(SCAN_RESULTS)/,final.v detail_route.odb global_route.odb \
  cts.odb detail_place.odb scan_stitch.odb))
SCAN_SOURCE = $(if $(SCAN_CANDIDATES),$(firstword $(shell ls -t $(SCAN_CANDIDATES))))
SCAN_NETLIST = $(if $(filter %.odb,$(SCAN_SOURCE)),$(SCAN_DIR)/$(basename $(notdir $(SCAN_SOURCE))).v,$(SCAN_SOURCE))
SCAN_OPTIONS = --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --harness tests/scan_shift_tb.sv \
  $(addprefix --model ,$(SIM_MODELS)) --work $(SCAN_DIR) --simulate '$(call SIMULATE,{files},{top},{args})'

define scan_netlist
@test -n "$(SCAN_SOURCE)" || { echo "scan shift: no netlist or database after scan stitching in $(SCAN_RESULTS)"; exit 1; }
@echo "scan shift: netlist from $(SCAN_SOURCE)"
$(if $(filter %.odb,$(SCAN_SOURCE)),$(call WRITE_NETLIST,$(SCAN_SOURCE),$(SCAN_NETLIST)),@true)
endef

scan-sim:
	$(scan_netlist)
	python3 scripts/scan_shift.py $(SCAN_OPTIONS)

# Passes only when both broken copies of the netlist are reported.
scan-sim-fault:
	$(scan_netlist)
	python3 scripts/scan_shift.py $(SCAN_OPTIONS) --fault swap
	python3 scripts/scan_shift.py $(SCAN_OPTIONS) --fault cut

# RESET
RESET_DIR := $(SIM_DIR)/reset
RESET_FAULT := tests/faults/out_fifo_skid_reset.patch

# Arguments: name, RTL files. The simulator's exit status is kept in a file
# beside the log, for the verdict.
define reset_run
@mkdir -p $(RESET_DIR)
@printf '%s\n' $(SIM_DEFINES) $(SIM_MODELS) $(2) tests/reset_x_tb.sv > $(RESET_DIR)/$(1).f
$(SIM_LIMIT) $(call SIMULATE,$(RESET_DIR)/$(1).f,reset_x_tb) > $(RESET_DIR)/$(1).log 2>&1; echo $$? > $(RESET_DIR)/$(1).status
@grep -h '^RESET' $(RESET_DIR)/$(1).log || tail -5 $(RESET_DIR)/$(1).log
endef

# Argument: name. Passes when the run exited 0 and reported no unknown output.
define reset_verdict
@status=$$(cat $(RESET_DIR)/$(1).status); \
  if [ "$$status" = 0 ] && grep -q '^RESET X PASS' $(RESET_DIR)/$(1).log; then echo "$@: pass"; \
  else echo "$@: FAIL (simulator exit $$status)"; exit 1; fi
endef

reset-sim:
	$(call reset_run,good,$(SIM_RTL))
	$(call reset_verdict,good)

# The same on the ECO revision's patched copy.
reset-sim-eco: eco-src
	$(call reset_run,eco,$(addprefix $(ECO_SRC)/,$(SIM_RTL)))
	$(call reset_verdict,eco)

# Passes only when the simulation of the patched RTL reports an unknown output.
reset-sim-fault:
	rm -rf $(RESET_DIR)/fault && mkdir -p $(RESET_DIR)/fault
	cp -r rtl $(RESET_DIR)/fault/
	patch -s -p1 -d $(RESET_DIR)/fault < $(RESET_FAULT)
	$(call reset_run,fault,$(addprefix $(RESET_DIR)/fault/,$(SIM_RTL)))
	@status=$$(cat $(RESET_DIR)/fault.status); \
	  if [ "$$status" != 0 ] && grep -q '^RESET X: ' $(RESET_DIR)/fault.log; then echo "reset-sim-fault: the fault was reported"; \
	  else echo "reset-sim-fault: FAIL, the fault went unreported (simulator exit $$status)"; exit 1; fi

# RANDOM START
# The bench's resets run from random register values, one run for each seed
# of the start state. The power-on reset must clear them before the first
# word is compared, and no assertion may fire ahead of it.
RANDOM_DIR := $(SIM_DIR)/random_start
RANDOM_SEEDS := 1 2 3
RANDOM_RUN := +test=resets +seed=8 +gap=20 +stall=30 +long=300 +stream_resets

# Arguments: name, RTL files, and optionally the bench and the cases folder
# (default those of the tree). Each seed leaves its log and the simulator's
# exit status.
define random_runs
@rm -rf $(RANDOM_DIR)/$(1) && mkdir -p $(RANDOM_DIR)/$(1)
@printf '%s\n' $(SIM_DEFINES) $(SIM_MODELS) $(abspath $(2) $(or $(3),tb/clenc_tb.sv)) > $(RANDOM_DIR)/$(1)/files.f
@for seed in $(RANDOM_SEEDS); do \
  cd $(RANDOM_DIR)/$(1) && $(SIM_LIMIT) $(call SIMULATE_RANDOM_START,files.f,clenc_tb,$$seed,$(RANDOM_RUN) +cases=$(abspath $(or $(4),tests/cases))) \
    > seed$$seed.log 2>&1; echo $$? > seed$$seed.status; cd $(CURDIR); \
  echo "seed $$seed: exit $$(cat $(RANDOM_DIR)/$(1)/seed$$seed.status), $$(grep -h '^BENCH' $(RANDOM_DIR)/$(1)/seed$$seed.log || echo 'no verdict')"; \
done
endef

# Argument: name. Passes when every seed's run passed.
define random_verdict
@failed=""; for seed in $(RANDOM_SEEDS); do \
  if [ "$$(cat $(RANDOM_DIR)/$(1)/seed$$seed.status)" != 0 ] || ! grep -q '^BENCH PASS' $(RANDOM_DIR)/$(1)/seed$$seed.log; then failed="$$failed $$seed"; fi; \
done; \
if [ -z "$$failed" ]; then echo "$@: pass"; else echo "$@: FAIL on seeds$$failed"; exit 1; fi
endef

random-start-sim:
	$(call random_runs,good,$(SIM_RTL))
	$(call random_verdict,good)

# The same on the ECO revision's patched copy, with its bench and cases.
random-start-sim-eco: eco-src
	$(call random_runs,eco,$(addprefix $(ECO_SRC)/,$(SIM_RTL)),$(ECO_SRC)/tb/clenc_tb.sv,$(ECO_SRC)/tests/cases)
	$(call random_verdict,eco)

# Passes only when the bench fails on every seed with the RTL whose output
# skid has no reset.
random-start-sim-fault:
	rm -rf $(RANDOM_DIR)/fault_rtl && mkdir -p $(RANDOM_DIR)/fault_rtl
	cp -r rtl $(RANDOM_DIR)/fault_rtl/
	patch -s -p1 -d $(RANDOM_DIR)/fault_rtl < $(RESET_FAULT)
	$(call random_runs,fault,$(addprefix $(RANDOM_DIR)/fault_rtl/,$(SIM_RTL)))
	@missed=""; for seed in $(RANDOM_SEEDS); do \
	  grep -q '^BENCH FAIL' $(RANDOM_DIR)/fault/seed$$seed.log || missed="$$missed $$seed"; \
	done; \
	if [ -z "$$missed" ]; then echo "random-start-sim-fault: every seed failed"; else echo "random-start-sim-fault: FAIL, no failed bench on seeds$$missed"; exit 1; fi

# EDGE-TAG PROOF
# Mutant 4 of the sign-off's draw holds an address bit at 1 in the load
# condition of an upper-range edge tag, which its clock gate already decides.
# The sign-off sets such a mutant aside only when its own analysis finishes,
# and on this block it does not. This proof stands in: the mutated and the
# design's condition agree at every edge that the gate passes in function
# mode. Its variants with the test enable free and on the lower range must
# fail, and a load of every upper-range tag must be reachable.
FORMAL_DIR := build/formal

edge-tag-proof:
	python3 scripts/edge_tag_proof.py --work $(FORMAL_DIR)/edge_tag_base

# The same on the ECO revision's patched copy of the RTL.
edge-tag-proof-eco: eco-src
	python3 scripts/edge_tag_proof.py --rtl $(ECO_SRC)/rtl --work $(FORMAL_DIR)/edge_tag_eco

# OPEN GATES
# Every run of the bench with the 39 clock gates of release 1.1 held open,
# which the plan's rule for those gates says changes no word, and with the
# gates of release 1.0 held open, which must fail.
open-gates-sim:
	python3 scripts/open_gates_sim.py --work $(SIM_DIR)/open_gates $(addprefix --model ,$(SIM_MODELS)) \
	  --simulate '$(call SIMULATE,{files},{top},{args})'
