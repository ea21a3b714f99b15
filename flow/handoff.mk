# HAND-OFF VIEWS
include tools/handoff.mk

HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 2
HANDOFF_LIMIT := timeout 1800
HANDOFF_INPUTS := flow/handoff.tcl flow/settings.tcl tools/handoff.mk

# REVISIONS
HANDOFF_RESULTS_base := build/flow/results
HANDOFF_RESULTS_eco := build/eco/results
HANDOFF_RESULTS_150 := build/flow150/results
HANDOFF_RESULTS_deep := build/flowdeep/results
HANDOFF_SDC_base := constraints/clenc_func.sdc
HANDOFF_SDC_eco := constraints/clenc_func.sdc
HANDOFF_SDC_150 := constraints/clenc_func_150.sdc
HANDOFF_SDC_deep := constraints/clenc_func.sdc
HANDOFF_VARIANT_deep := deep

.PHONY: handoff handoff-base handoff-eco handoff-150 handoff-deep
handoff: handoff-base handoff-eco handoff-150 handoff-deep

# SESSIONS
# Arguments: revision, corner, mode, constraints, views, session name.
define handoff_session
@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
FLOW_VARIANT=$(or $(HANDOFF_VARIANT_$(1)),base) HANDOFF_RESULTS=$(HANDOFF_RESULTS_$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
  HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_SDC=$(4) HANDOFF_VIEWS="$(5)" \
  HANDOFF_REPORT=$(HANDOFF_DIR)/work/$(1)/$(6).rpt $(HANDOFF_LIMIT) $(HANDOFF_SESSION) \
  > $(HANDOFF_DIR)/work/$(1)/$(6).log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/$(1)/$(6).log; exit 1; }
endef

# VIEWS OF A REVISION
# Argument: revision. The views go to build/handoff/<revision>, and the
# logs, slack reports and model constraints to build/handoff/work/<revision>.
define handoff_revision
$(eval handoff_out := $(HANDOFF_DIR)/$(1))
$(eval handoff_work := $(HANDOFF_DIR)/work/$(1))
$(eval handoff_results := $(HANDOFF_RESULTS_$(1)))
$(eval handoff_sdc := $(HANDOFF_SDC_$(1)))

$(handoff_out)/clenc.odb: $(handoff_results)/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(handoff_out)/clenc.def: $(handoff_results)/final.def
	@mkdir -p $$(@D)
	cp $$< $$@

# The filled GDS is handed off. A revision without a make rule for its GDS
# can leave one from an earlier layout, so a GDS older than the DEF is
# refused.
$(handoff_out)/clenc.gds: $(handoff_results)/final_fill.gds $(handoff_results)/final.def
	@mkdir -p $$(@D)
	@test ! $(handoff_results)/final.def -nt $$< || { echo "$$< is older than $(handoff_results)/final.def"; exit 1; }
	cp $$< $$@

$(handoff_out)/clenc_%.spef: $(handoff_results)/final.%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The timing models are written without the drivers of the ports. The
# clock port's driver would otherwise enter every arc, and the chip brings
# its own drivers.
$(handoff_work)/clenc_func_model.sdc: $(handoff_sdc)
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(handoff_out)/clenc.lef $(handoff_out)/clenc.v $(handoff_out)/clenc_func.sdc $(handoff_work)/views_func.rpt &: \
    $(handoff_results)/final.odb $(handoff_out)/clenc_slow.spef $(handoff_sdc) $(HANDOFF_INPUTS)
	$$(call handoff_session,$(1),slow,func,$(handoff_sdc),sdc lef netlist,views_func)

$(handoff_out)/clenc_shift.sdc $(handoff_work)/views_shift.rpt &: \
    $(handoff_results)/final.odb $(handoff_out)/clenc_slow.spef constraints/clenc_shift.sdc $(HANDOFF_INPUTS)
	$$(call handoff_session,$(1),slow,shift,constraints/clenc_shift.sdc,sdc,views_shift)

$(handoff_out)/clenc_slow.lib $(handoff_work)/model_slow.rpt &: \
    $(handoff_results)/final.odb $(handoff_out)/clenc_slow.spef $(handoff_work)/clenc_func_model.sdc $(HANDOFF_INPUTS)
	$$(call handoff_session,$(1),slow,func,$(handoff_work)/clenc_func_model.sdc,model,model_slow)

$(handoff_out)/clenc_fast.lib $(handoff_work)/model_fast.rpt &: \
    $(handoff_results)/final.odb $(handoff_out)/clenc_fast.spef $(handoff_work)/clenc_func_model.sdc $(HANDOFF_INPUTS)
	$$(call handoff_session,$(1),fast,func,$(handoff_work)/clenc_func_model.sdc,model,model_fast)

# READ-BACK
# The written netlist, SPEF and SDC of each mode are timed again, and the
# check compares the slack with that of the routed database.
$(handoff_work)/readback_%.rpt: $(handoff_out)/clenc.v $(handoff_out)/clenc_slow.spef $(handoff_out)/clenc_%.sdc $(HANDOFF_INPUTS)
	$$(call handoff_session,$(1),slow,$$*,$(handoff_out)/clenc_$$*.sdc,readback,readback_$$*)

HANDOFF_FILES_$(1) := $(addprefix $(handoff_out)/,clenc.odb clenc.def clenc.gds clenc.lef clenc.v \
  clenc_slow.lib clenc_fast.lib clenc_slow.spef clenc_fast.spef clenc_func.sdc clenc_shift.sdc)

$(handoff_out)/SHA256SUMS: $$(HANDOFF_FILES_$(1))
	cd $(handoff_out) && sha256sum $$(notdir $$^) > SHA256SUMS

handoff-$(1): $$(HANDOFF_FILES_$(1)) $(handoff_out)/SHA256SUMS \
    $(addprefix $(handoff_work)/,views_func.rpt views_shift.rpt model_slow.rpt model_fast.rpt readback_func.rpt readback_shift.rpt)
	FLOW_VARIANT=$(or $(HANDOFF_VARIANT_$(1)),base) python3 scripts/check_handoff.py $(handoff_out) $(handoff_work) flow/settings.tcl flow/pins_north.txt
endef

$(eval $(call handoff_revision,base))
$(eval $(call handoff_revision,eco))
$(eval $(call handoff_revision,150))
$(eval $(call handoff_revision,deep))
