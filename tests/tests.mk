include tools/sim.mk

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-fault

SIM_DIR := build/sim
SIM_LIMIT := timeout 900

# MODELS
# Kit cells and memories as the RTL and the netlists instantiate them.
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MACROS := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["macros"])')
SIM_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SIM_MACROS),$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v)

# SCAN SHIFT
# The newest of the final netlist and the stage databases from scan stitching
# on. A database is first written out as a netlist.
SCAN_RESULTS := build/flow/results
SCAN_REPORT := build/flow/reports/scan_chains.rpt
SCAN_DIR := $(SIM_DIR)/scan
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
@printf '%s\n' $(SIM_MODELS) $(2) tests/reset_x_tb.sv > $(RESET_DIR)/$(1).f
$(SIM_LIMIT) $(call SIMULATE,$(RESET_DIR)/$(1).f,reset_x_tb) > $(RESET_DIR)/$(1).log 2>&1; echo $$? > $(RESET_DIR)/$(1).status
@grep -h '^RESET' $(RESET_DIR)/$(1).log || tail -5 $(RESET_DIR)/$(1).log
endef

reset-sim:
	$(call reset_run,good,$(SIM_RTL))
	@status=$$(cat $(RESET_DIR)/good.status); \
	  if [ "$$status" = 0 ] && grep -q '^RESET X PASS' $(RESET_DIR)/good.log; then echo "reset-sim: pass"; \
	  else echo "reset-sim: FAIL (simulator exit $$status)"; exit 1; fi

# Passes only when the simulation of the patched RTL reports an unknown output.
reset-sim-fault:
	rm -rf $(RESET_DIR)/fault && mkdir -p $(RESET_DIR)/fault
	cp -r rtl $(RESET_DIR)/fault/
	patch -s -p1 -d $(RESET_DIR)/fault < $(RESET_FAULT)
	$(call reset_run,fault,$(addprefix $(RESET_DIR)/fault/,$(SIM_RTL)))
	@status=$$(cat $(RESET_DIR)/fault.status); \
	  if [ "$$status" != 0 ] && grep -q '^RESET X: ' $(RESET_DIR)/fault.log; then echo "reset-sim-fault: the fault was reported"; \
	  else echo "reset-sim-fault: FAIL, the fault went unreported (simulator exit $$status)"; exit 1; fi
