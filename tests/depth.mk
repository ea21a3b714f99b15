ifndef SIMULATE
include tools/sim.mk
endif

.PHONY: depth-sim depth-sim-fault depth-sim-verilator depth-data

# OUTPUT FIFO DEPTH
# The bench holds pk_ready low until the input is refused, and every run must
# see at least the depth it is given in words before that. Each stall starts
# after a chosen word, in the middle of a record or at a frame end.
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

# Arguments: run name, design description, and a folder that holds a
# patched copy of rtl/ (default the tree's). The file list carries the
# description's defines.
define depth_list
@mkdir -p $(DEPTH_DIR) && rm -f $(DEPTH_DIR)/$(1).log $(DEPTH_DIR)/$(1).status
@test -f $(2) || { echo "$(1): no design description $(2)"; exit 1; }
@printf '%s\n' $(addprefix +define+,$(call DESIGN_FIELD,$(2),defines)) $(DEPTH_CELLS) \
  $(foreach macro,$(call DESIGN_FIELD,$(2),macros),$(DEPTH_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(addprefix $(3),$(call DESIGN_FIELD,$(2),files)) $(DEPTH_BENCH) > $(DEPTH_DIR)/$(1).f
endef

# Arguments: run name, design description, depth in words, more plusargs,
# patched RTL folder. The exit status is kept beside the log for the verdict.
define depth_run
$(call depth_list,$(1),$(2),$(5))
$(DEPTH_LIMIT) $(call SIMULATE,$(DEPTH_DIR)/$(1).f,clenc_depth_tb,+depth=$(3) $(4)) > $(DEPTH_DIR)/$(1).log 2>&1; echo $$? > $(DEPTH_DIR)/$(1).status
@echo "$(1): exit $$(cat $(DEPTH_DIR)/$(1).status)"; \
  { grep -h -e '^ERROR' -e '^FIGURE' -e '^BENCH' $(DEPTH_DIR)/$(1).log || tail -5 $(DEPTH_DIR)/$(1).log; } | head -20
endef

# VERDICTS
# Arguments: run name and a pattern that its log must hold. A run that
# misses is added to the target's list of misses.
define depth_expect_pass
@if [ "$$(cat $(DEPTH_DIR)/$(1).status 2>/dev/null)" = 0 ] \
    && [ "$$(grep '^BENCH' $(DEPTH_DIR)/$(1).log | tail -1)" = "BENCH PASS" ] \
    && grep -q -e '$(2)' $(DEPTH_DIR)/$(1).log; then echo "$(1): pass"; \
  else echo "$(1): FAIL"; echo $(1) >> $(DEPTH_DIR)/$@.misses; fi
endef

define depth_expect_fail
@if [ "$$(cat $(DEPTH_DIR)/$(1).status 2>/dev/null)" != 0 ] && grep -q '^BENCH FAIL' $(DEPTH_DIR)/$(1).log \
    && grep -q -e '$(2)' $(DEPTH_DIR)/$(1).log; then echo "$(1): failed on '$(2)'"; \
  else echo "$(1): MISSED, no failure on '$(2)'"; echo $(1) >> $(DEPTH_DIR)/$@.misses; fi
endef

define depth_start
@mkdir -p $(DEPTH_DIR) && rm -f $(DEPTH_DIR)/$@.misses
endef

define depth_verdict
@if [ -s $(DEPTH_DIR)/$@.misses ]; then echo "$@: FAIL on $$(tr '\n' ' ' < $(DEPTH_DIR)/$@.misses)"; exit 1; \
  else echo "$@: pass"; fi
endef

# RUNS
# The base holds 256 words and the derivative 512. The reset runs reset the
# block twice with the FIFO full, once with pk_ready low and once with it high.
DEPTH_PASSED := FIGURE words_after_first_backpressure
DEPTH_RESET_PASSED := FIGURE resets_with_fifo_full 2

depth-sim:
	$(depth_start)
	$(call depth_run,base,design.json,256)
	$(call depth_expect_pass,base,$(DEPTH_PASSED))
	$(call depth_run,deep,design_deep.json,512)
	$(call depth_expect_pass,deep,$(DEPTH_PASSED))
	$(call depth_run,base_reset,design.json,256,+reset_full)
	$(call depth_expect_pass,base_reset,$(DEPTH_RESET_PASSED))
	$(call depth_run,deep_reset,design_deep.json,512,+reset_full)
	$(call depth_expect_pass,deep_reset,$(DEPTH_RESET_PASSED))
	$(depth_verdict)

# FAULTS
# Each run must fail, and on its own check. The first runs ask for more than
# the design gives or leave out a stall kind. The frame_strobe run pulses at a
# third edge after each release, which counts, so the frame numbers are off by
# one. The patched copies keep a waiting word valid across a reset, or end the
# start-up sweep after 128 shapes, and the marks run reads a mark file shifted
# by one word.
DEPTH_FAULT_DIR = $(DEPTH_DIR)/faults

# Arguments: copy name and patch file under tests/faults.
define depth_patch
rm -rf $(DEPTH_FAULT_DIR)/$(1) && mkdir -p $(DEPTH_FAULT_DIR)/$(1)
cp -r rtl $(DEPTH_FAULT_DIR)/$(1)/
patch -s -p1 -d $(DEPTH_FAULT_DIR)/$(1) < tests/faults/$(2)
endef

depth-sim-fault:
	$(depth_start)
	$(call depth_run,deep_fault,design_deep.json,1024)
	$(call depth_expect_fail,deep_fault,fewer than the depth of)
	$(call depth_run,base_fault,design.json,512)
	$(call depth_expect_fail,base_fault,fewer than the depth of)
	$(call depth_run,base_place_fault,design.json,256,+place=record)
	$(call depth_expect_fail,base_place_fault,no stall started at a frame end)
	$(call depth_run,deep_wrap_fault,design_deep.json,512,+wraps=20)
	$(call depth_expect_fail,deep_wrap_fault,fewer than 20 times the depth)
	$(call depth_run,base_strobe_fault,design.json,256,+strobe_edges=3)
	$(call depth_expect_fail,base_strobe_fault,word 0: got a500010000000000)
	$(call depth_patch,valid_kept,out_fifo_valid_kept.patch)
	$(call depth_run,base_reset_fault,design.json,256,+reset_full,$(DEPTH_FAULT_DIR)/valid_kept/)
	$(call depth_expect_fail,base_reset_fault,reset 1 with the FIFO full: )
	$(call depth_run,deep_reset_fault,design_deep.json,512,+reset_full,$(DEPTH_FAULT_DIR)/valid_kept/)
	$(call depth_expect_fail,deep_reset_fault,reset 1 with the FIFO full: )
	$(call depth_patch,sweep_short,init_sweep_short.patch)
	$(call depth_run,base_sweep_fault,design.json,256,,$(DEPTH_FAULT_DIR)/sweep_short/)
	$(call depth_expect_fail,base_sweep_fault,power-up reset: seg_ready rose)
	rm -rf $(DEPTH_FAULT_DIR)/marks && mkdir -p $(DEPTH_FAULT_DIR)/marks
	cp tests/depth/depth.stim tests/depth/depth.exp tests/depth/depth.count $(DEPTH_FAULT_DIR)/marks/
	sed 2d tests/depth/depth.mark > $(DEPTH_FAULT_DIR)/marks/depth.mark
	$(call depth_run,base_marks_fault,design.json,256,+data=$(DEPTH_FAULT_DIR)/marks)
	$(call depth_expect_fail,base_marks_fault,depth.mark does not mark)
	$(depth_verdict)

# VERILATOR
# The same four runs built by Verilator, as the sign-off benches are, with
# the wall time of each run.
DEPTH_VERILATOR = verilator --binary --timing -Wno-fatal -j 4 --top-module clenc_depth_tb

# Arguments: build name, design description.
define depth_verilate
$(call depth_list,$(1),$(2))
rm -rf $(DEPTH_DIR)/$(1).obj
$(DEPTH_LIMIT) $(DEPTH_VERILATOR) --Mdir $(DEPTH_DIR)/$(1).obj -o clenc_depth_tb -f $(DEPTH_DIR)/$(1).f \
  > $(DEPTH_DIR)/$(1).build.log 2>&1 || { tail -20 $(DEPTH_DIR)/$(1).build.log; exit 1; }
endef

# Arguments: run name, build name, depth in words, more plusargs.
define depth_verilator_run
@rm -f $(DEPTH_DIR)/$(1).log $(DEPTH_DIR)/$(1).status
@start=$$(date +%s%N); \
  $(DEPTH_LIMIT) $(DEPTH_DIR)/$(2).obj/clenc_depth_tb +depth=$(3) $(4) +period_ns=7.5 > $(DEPTH_DIR)/$(1).log 2>&1; \
  echo $$? > $(DEPTH_DIR)/$(1).status; end=$$(date +%s%N); \
  echo "$(1): exit $$(cat $(DEPTH_DIR)/$(1).status) after $$(( (end - start) / 1000000 )) ms"
endef

depth-sim-verilator:
	$(depth_start)
	$(call depth_verilate,vl_base,design.json)
	$(call depth_verilate,vl_deep,design_deep.json)
	$(call depth_verilator_run,vl_base_run,vl_base,256)
	$(call depth_expect_pass,vl_base_run,$(DEPTH_PASSED))
	$(call depth_verilator_run,vl_deep_run,vl_deep,512)
	$(call depth_expect_pass,vl_deep_run,$(DEPTH_PASSED))
	$(call depth_verilator_run,vl_base_reset,vl_base,256,+reset_full)
	$(call depth_expect_pass,vl_base_reset,$(DEPTH_RESET_PASSED))
	$(call depth_verilator_run,vl_deep_reset,vl_deep,512,+reset_full)
	$(call depth_expect_pass,vl_deep_reset,$(DEPTH_RESET_PASSED))
	$(depth_verdict)

# The stream, its expected words, due counts and word marks, from the
# reference model.
depth-data:
	python3 tests/depth/gen_depth.py
