.PHONY: throughput-sim throughput-sim-fault shift-checks-sim shift-checks-sim-fault

# THROUGHPUT
# Cycles per segment against the budget of the interface specification, with
# the output drained. Either bench can run on another folder that holds an
# rtl/ copy, for instance an earlier release:
#   git archive dd59dad rtl | tar -x -C build/sim/rtl_old
#   make throughput-sim THROUGHPUT_RTL_DIR=build/sim/rtl_old
THROUGHPUT_DIR := $(SIM_DIR)/throughput
THROUGHPUT_RTL_DIR :=
THROUGHPUT_FAULT := tests/faults/throughput_jobs4.patch
THROUGHPUT_ARGS := +seed=1 +frames=6

# SHIFT CHECKS
# Scan shifts in the middle of traffic, each followed by a functional reset;
# no assertion of the design may fire.
SHIFT_DIR := $(SIM_DIR)/shift_checks
SHIFT_RTL_DIR :=
SHIFT_FAULT := tests/faults/shift_checks_live.patch
SHIFT_ARGS := +seed=1 +runs=40

# Argument: folder that holds rtl/, or nothing for the tree.
bench_rtl = $(addprefix $(if $(1),$(1)/),$(SIM_RTL))

# Arguments: folder, name, RTL files, bench, top, plusargs, verdict pattern.
# The simulator's exit status is kept in a file beside the log.
define bench_run
@mkdir -p $(1)
@printf '%s\n' $(SIM_DEFINES) $(SIM_MODELS) $(3) $(4) > $(1)/$(2).f
$(SIM_LIMIT) $(call SIMULATE,$(1)/$(2).f,$(5),$(6)) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status
@grep -h -e '$(7)' $(1)/$(2).log || tail -5 $(1)/$(2).log
endef

# Arguments: folder, name, PASS line. Passes on exit 0 with the PASS line.
define bench_verdict
@status=$$(cat $(1)/$(2).status); \
  if [ "$$status" = 0 ] && grep -q '^$(3)' $(1)/$(2).log; then echo "$@: pass"; \
  else echo "$@: FAIL (simulator exit $$status)"; exit 1; fi
endef

# Arguments: folder, patch. A fresh copy of rtl/ with the patch applied.
define bench_fault_copy
rm -rf $(1)/fault && mkdir -p $(1)/fault
cp -r rtl $(1)/fault/
patch -s -p1 -d $(1)/fault < $(2)
endef

throughput-sim:
	$(call bench_run,$(THROUGHPUT_DIR),good,$(call bench_rtl,$(THROUGHPUT_RTL_DIR)),tests/throughput_tb.sv,throughput_tb,$(THROUGHPUT_ARGS),^THROUGHPUT)
	$(call bench_verdict,$(THROUGHPUT_DIR),good,THROUGHPUT PASS)

# Passes only when the bench reports a case over its budget on the patched
# RTL.
throughput-sim-fault:
	$(call bench_fault_copy,$(THROUGHPUT_DIR),$(THROUGHPUT_FAULT))
	$(call bench_run,$(THROUGHPUT_DIR),fault,$(call bench_rtl,$(THROUGHPUT_DIR)/fault),tests/throughput_tb.sv,throughput_tb,$(THROUGHPUT_ARGS),^THROUGHPUT)
	@status=$$(cat $(THROUGHPUT_DIR)/fault.status); \
	  if [ "$$status" != 0 ] && grep -q '^THROUGHPUT FAIL$$' $(THROUGHPUT_DIR)/fault.log; then echo "$@: the fault was reported"; \
	  else echo "$@: FAIL, the fault went unreported (simulator exit $$status)"; exit 1; fi

# A design assertion that fires leaves the bench's own line as it was and
# shows only in the exit status.
shift-checks-sim:
	$(call bench_run,$(SHIFT_DIR),good,$(call bench_rtl,$(SHIFT_RTL_DIR)),tests/shift_checks_tb.sv,shift_checks_tb,$(SHIFT_ARGS),^SHIFT CHECKS)
	$(call bench_verdict,$(SHIFT_DIR),good,SHIFT CHECKS PASS)

# Passes only when the run on the patched RTL ends non-zero after the bench
# has printed its verdict, which tells a fired assertion or a word mismatch
# from a run that never started.
shift-checks-sim-fault:
	$(call bench_fault_copy,$(SHIFT_DIR),$(SHIFT_FAULT))
	$(call bench_run,$(SHIFT_DIR),fault,$(call bench_rtl,$(SHIFT_DIR)/fault),tests/shift_checks_tb.sv,shift_checks_tb,$(SHIFT_ARGS),^SHIFT CHECKS)
	@status=$$(cat $(SHIFT_DIR)/fault.status); \
	  if [ "$$status" != 0 ] && grep -q '^SHIFT CHECKS' $(SHIFT_DIR)/fault.log; then echo "$@: the fault was reported"; \
	  else echo "$@: FAIL, the fault went unreported (simulator exit $$status)"; exit 1; fi

# The same on the ECO revision's patched copy.
.PHONY: throughput-sim-eco shift-checks-sim-eco
throughput-sim-eco: eco-src
	$(MAKE) throughput-sim THROUGHPUT_RTL_DIR=$(ECO_SRC) THROUGHPUT_DIR=$(SIM_DIR)/throughput_eco

shift-checks-sim-eco: eco-src
	$(MAKE) shift-checks-sim SHIFT_RTL_DIR=$(ECO_SRC) SHIFT_DIR=$(SIM_DIR)/shift_checks_eco
