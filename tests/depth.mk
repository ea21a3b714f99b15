ifndef SIMULATE
include tools/sim.mk
endif

.PHONY: depth-sim depth-sim-fault depth-data

# OUTPUT FIFO DEPTH
# The bench holds pk_ready low until the input is refused, and every run must
# see at least the depth it is given in words before that.
DEPTH_DIR ?= build/sim/depth
DEPTH_LIMIT := timeout 600
DEPTH_BENCH := tests/clenc_depth_tb.sv
DEPTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DEPTH_CELLS := $(DEPTH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(DEPTH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(DEPTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(DEPTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Arguments: design description, key. A missing file or key gives nothing,
# and the run then stops at its own file check.
DESIGN_FIELD = $(shell python3 -c 'import json, sys; print(*(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)

# Arguments: run name, design description, depth in words. The file list
# carries the description's defines, and the exit status is kept beside the
# log for the verdict.
define depth_run
@mkdir -p $(DEPTH_DIR) && rm -f $(DEPTH_DIR)/$(1).log $(DEPTH_DIR)/$(1).status
@test -f $(2) || { echo "$(1): no design description $(2)"; exit 1; }
@printf '%s\n' $(addprefix +define+,$(call DESIGN_FIELD,$(2),defines)) $(DEPTH_CELLS) \
  $(foreach macro,$(call DESIGN_FIELD,$(2),macros),$(DEPTH_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(call DESIGN_FIELD,$(2),files) $(DEPTH_BENCH) > $(DEPTH_DIR)/$(1).f
$(DEPTH_LIMIT) $(call SIMULATE,$(DEPTH_DIR)/$(1).f,clenc_depth_tb,+depth=$(3)) > $(DEPTH_DIR)/$(1).log 2>&1; echo $$? > $(DEPTH_DIR)/$(1).status
@echo "$(1): exit $$(cat $(DEPTH_DIR)/$(1).status)"; grep -h -e '^ERROR' -e '^FIGURE' -e '^BENCH' $(DEPTH_DIR)/$(1).log || tail -5 $(DEPTH_DIR)/$(1).log
endef

# The base holds 256 words and the derivative 512.
depth-sim:
	$(call depth_run,base,design.json,256)
	$(call depth_run,deep,design_deep.json,512)
	@failed=""; for run in base deep; do \
	  if [ "$$(cat $(DEPTH_DIR)/$$run.status)" != 0 ] || [ "$$(grep '^BENCH' $(DEPTH_DIR)/$$run.log | tail -1)" != "BENCH PASS" ] \
	    || ! grep -q '^FIGURE words_held_at_backpressure' $(DEPTH_DIR)/$$run.log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "$@: pass"; else echo "$@: FAIL on$$failed"; exit 1; fi

# Each configuration is asked for twice its depth. Passes only when both runs
# fail, and on the depth check itself.
depth-sim-fault:
	$(call depth_run,deep_fault,design_deep.json,1024)
	$(call depth_run,base_fault,design.json,512)
	@missed=""; for run in deep_fault base_fault; do \
	  if [ "$$(cat $(DEPTH_DIR)/$$run.status)" = 0 ] || ! grep -q '^BENCH FAIL' $(DEPTH_DIR)/$$run.log \
	    || ! grep -q 'fewer than the depth of' $(DEPTH_DIR)/$$run.log; then missed="$$missed $$run"; fi; \
	done; \
	if [ -z "$$missed" ]; then echo "$@: both runs failed on the depth"; else echo "$@: FAIL, no depth failure in$$missed"; exit 1; fi

# The stream, its expected words and due counts, from the reference model.
depth-data:
	python3 tests/depth/gen_depth.py
