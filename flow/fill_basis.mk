# FILL CAPACITANCE BASIS
include tools/fill_basis.mk

# Layouts of another build, such as a release's, are read with
# FILL_BASIS_FROM=FOLDER.
FILL_BASIS_FROM := build
FILL_BASIS_DIR := build/fill_basis
FILL_BASIS_PATHS := 20
FILL_BASIS_REVISIONS := base eco 150 deep
FILL_BASIS_INPUTS := flow/fill_basis.tcl flow/common.tcl flow/settings.tcl tools/fill_basis.mk
FILL_BASIS_SCRIPTS := scripts/fill_basis.py scripts/fill_basis_threshold.py scripts/fill_basis_geometry.py \
  flow/path_slack.tcl tools/flow.mk

# A layout whose sampled nets gain less than this, on the mean, holds no fill
# that the extraction sees.
FILL_BASIS_EXPECT := 0.01

FILL_BASIS_RESULTS_base = $(FILL_BASIS_FROM)/flow/results
FILL_BASIS_RESULTS_eco = $(FILL_BASIS_FROM)/eco/results
FILL_BASIS_RESULTS_150 = $(FILL_BASIS_FROM)/flow150/results
FILL_BASIS_RESULTS_deep = $(FILL_BASIS_FROM)/flowdeep/results
FILL_BASIS_SDC_base := constraints/clenc_func.sdc
FILL_BASIS_SDC_eco := constraints/clenc_func.sdc
FILL_BASIS_SDC_150 := constraints/clenc_func_150.sdc
FILL_BASIS_SDC_deep := constraints/clenc_func.sdc
FILL_BASIS_VARIANT_deep := deep

FILL_BASIS_KIT := $(shell echo 'source flow/settings.tcl; puts "$$rcx_rules $$tech_lef"' | tclsh)

.PHONY: fill-basis fill-basis-fault
fill-basis: $(foreach revision,$(FILL_BASIS_REVISIONS),$(FILL_BASIS_DIR)/$(revision)/summary.txt)
	@cat $^

# SESSIONS
# Arguments: revision, name (nofill or fill), routed DEF, folder, and for
# the floating fill the number of paths and FILL_BASIS_FLOAT=1.
define fill_basis_session
@mkdir -p $(4)
FLOW_VARIANT=$(or $(FILL_BASIS_VARIANT_$(1)),base) FLOW_RESULTS=$(abspath $(4)) FLOW_REPORTS=$(abspath $(4)) FLOW_FUNC_SDC=$(abspath $(FILL_BASIS_SDC_$(1))) \
  FILL_BASIS_NAME=$(2) FILL_BASIS_DEF=$(abspath $(3)) FILL_BASIS_PATHS=$(or $(5),$(FILL_BASIS_PATHS)) $(6) \
  $(LIMIT) $(FILL_BASIS_SESSION) > $(4)/$(2).log 2>&1 || { tail -20 $(4)/$(2).log; exit 1; }
@grep -h '^fill boxes\|^floating fill boxes\|^fill_float\|^worst slack max\|^sample:' $(4)/$(2).log
endef

# Arguments: revision, bisection folder, target slack (ns).
define fill_basis_threshold
FLOW_VARIANT=$(or $(FILL_BASIS_VARIANT_$(1)),base) FLOW_RESULTS=$(abspath $(FILL_BASIS_RESULTS_$(1))) FLOW_REPORTS=$(abspath $(2)) \
  FLOW_FUNC_SDC=$(abspath $(FILL_BASIS_SDC_$(1))) \
  $(LIMIT) python3 scripts/fill_basis_threshold.py --command "$(TIME_PATHS)" --reports $(2) --target $(3) --label $(1)
endef

# REVISIONS
# Argument: revision.
define fill_basis_revision
$(eval fill_basis_out := $(FILL_BASIS_DIR)/$(1))
$(eval fill_basis_results := $(FILL_BASIS_RESULTS_$(1)))

$(fill_basis_out)/fill.def: $(fill_basis_results)/final_fill.gds $(fill_basis_results)/final.def scripts/fill_basis_def.py
	@mkdir -p $$(@D)
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/fill_basis_def.py $$< $(fill_basis_results)/final.def $$@

$(fill_basis_out)/nofill.sample.tsv: $(fill_basis_results)/final.def $(FILL_BASIS_INPUTS) $(FILL_BASIS_SDC_$(1))
	$$(call fill_basis_session,$(1),nofill,$(fill_basis_results)/final.def,$(fill_basis_out))

$(fill_basis_out)/fill.sample.tsv: $(fill_basis_out)/fill.def $(FILL_BASIS_INPUTS) $(FILL_BASIS_SDC_$(1))
	$$(call fill_basis_session,$(1),fill,$(fill_basis_out)/fill.def,$(fill_basis_out))

# The allowance that matches the fill is bisected to the worst slack of the
# extraction with the fill, which the first line of its sample gives.
$(fill_basis_out)/summary.txt: $(fill_basis_out)/nofill.sample.tsv $(fill_basis_out)/fill.sample.tsv $(FILL_BASIS_SCRIPTS)
	python3 scripts/fill_basis.py $(fill_basis_out)/nofill.sample.tsv $(fill_basis_out)/nofill.slow.spef \
	  $(fill_basis_out)/fill.slow.spef --table $(fill_basis_out)/nets.tsv --label $(1) \
	  --expect-fill $(FILL_BASIS_EXPECT) > $$@.part 2>&1 || { cat $$@.part; exit 1; }
	echo "$(1): worst setup slack at the slow corner $$$$(sed -n 2p $(fill_basis_out)/nofill.sample.tsv | cut -f2) ns" \
	  "as routed, $$$$(sed -n 2p $(fill_basis_out)/fill.sample.tsv | cut -f2) ns with the fill" >> $$@.part
	$$(call fill_basis_threshold,$(1),$(fill_basis_out)/zero,0) >> $$@.part 2>&1 || { cat $$@.part; exit 1; }
	$$(call fill_basis_threshold,$(1),$(fill_basis_out)/matched,$$$$(sed -n 2p $(fill_basis_out)/fill.sample.tsv | cut -f2)) \
	  >> $$@.part 2>&1 || { cat $$@.part; exit 1; }
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/fill_basis_geometry.py $(fill_basis_results)/final_fill.gds \
	  $(fill_basis_results)/final.def $(fill_basis_out)/nets.tsv --rules $(word 1,$(FILL_BASIS_KIT)) \
	  --lef $(word 2,$(FILL_BASIS_KIT)) --label $(1) >> $$@.part 2>&1 || { cat $$@.part; exit 1; }
	mv $$@.part $$@
endef

$(foreach revision,$(FILL_BASIS_REVISIONS),$(eval $(call fill_basis_revision,$(revision))))

# FAULT
# The base measured on its GDS before the fill: the extraction must see no
# added capacitance and the check must refuse the layout.
FILL_BASIS_FAULT := $(FILL_BASIS_DIR)/unfilled

fill-basis-fault: $(FILL_BASIS_DIR)/base/nofill.sample.tsv scripts/fill_basis_def.py scripts/fill_basis.py
	@mkdir -p $(FILL_BASIS_FAULT)
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/fill_basis_def.py $(FILL_BASIS_RESULTS_base)/final.gds \
	  $(FILL_BASIS_RESULTS_base)/final.def $(FILL_BASIS_FAULT)/fill.def
	$(call fill_basis_session,base,fill,$(FILL_BASIS_FAULT)/fill.def,$(FILL_BASIS_FAULT))
	@python3 scripts/fill_basis.py $(FILL_BASIS_DIR)/base/nofill.sample.tsv $(FILL_BASIS_DIR)/base/nofill.slow.spef \
	  $(FILL_BASIS_FAULT)/fill.slow.spef --label unfilled --expect-fill $(FILL_BASIS_EXPECT) > $(FILL_BASIS_FAULT)/summary.txt 2>&1; \
	  status=$$?; cat $(FILL_BASIS_FAULT)/summary.txt; \
	  if [ $$status != 0 ] && grep -q 'net increase of wire: mean 0.0%' $(FILL_BASIS_FAULT)/summary.txt; then \
	    echo "fill-basis-fault: the unfilled layout was refused"; \
	  else echo "fill-basis-fault: FAIL, the unfilled layout was taken (exit $$status)"; exit 1; fi

# FLOATING FILL
# The drawn fill floats. make fill-float samples the nets of the
# FILL_FLOAT_PATHS worst setup paths, as routed and with the fill grounded,
# and makes every fill box within FILL_FLOAT_REACH nm of their wires (on
# the same layer or up to FILL_FLOAT_LAYERS above or below) a net of its
# own, with the other boxes grounded. After the extraction, each net's
# coupling to the floating boxes is reduced to the charge that it moves
# with the boxes at their floating potentials (scripts/fill_float.py), and
# the layout is timed with that. It bounds the floating fill from above,
# and the grounded fill of make fill-basis bounds it from above again.
FILL_FLOAT_PATHS := 100
FILL_FLOAT_REACH := 5000
FILL_FLOAT_LAYERS := 5
FILL_FLOAT_SCRIPTS := scripts/fill_float.py scripts/fill_basis_def.py scripts/fill_basis.py \
  scripts/fill_basis_threshold.py flow/path_slack.tcl tools/flow.mk

.PHONY: fill-float fill-float-fault
fill-float: $(foreach revision,$(FILL_BASIS_REVISIONS),$(FILL_BASIS_DIR)/$(revision)/float_summary.txt)
	@cat $^

# Argument: revision.
define fill_float_revision
$(eval fill_basis_out := $(FILL_BASIS_DIR)/$(1))
$(eval fill_basis_results := $(FILL_BASIS_RESULTS_$(1)))

$(fill_basis_out)/wide.sample.tsv: $(fill_basis_results)/final.def $(FILL_BASIS_INPUTS) $(FILL_BASIS_SDC_$(1))
	$$(call fill_basis_session,$(1),wide,$(fill_basis_results)/final.def,$(fill_basis_out),$(FILL_FLOAT_PATHS))

$(fill_basis_out)/widefill.sample.tsv: $(fill_basis_out)/fill.def $(FILL_BASIS_INPUTS) $(FILL_BASIS_SDC_$(1))
	$$(call fill_basis_session,$(1),widefill,$(fill_basis_out)/fill.def,$(fill_basis_out),$(FILL_FLOAT_PATHS))

# Two rounds. The first samples the worst paths as routed and with the fill
# grounded; the second adds the worst paths with the first round's floating
# fill, so that the paths that the floating fill makes worst are sampled.
$(fill_basis_out)/float1.def: $(fill_basis_results)/final_fill.gds $(fill_basis_results)/final.def \
    $(fill_basis_out)/wide.sample.tsv $(fill_basis_out)/widefill.sample.tsv scripts/fill_float.py scripts/fill_basis_def.py
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/fill_float.py def $$< $(fill_basis_results)/final.def $$@ \
	  $(fill_basis_out)/wide.sample.tsv $(fill_basis_out)/widefill.sample.tsv --reach $(FILL_FLOAT_REACH) --layers $(FILL_FLOAT_LAYERS)

$(fill_basis_out)/float1.sample.tsv: $(fill_basis_out)/float1.def $(FILL_BASIS_INPUTS) $(FILL_BASIS_SDC_$(1)) scripts/fill_float.py
	$$(call fill_basis_session,$(1),float1,$(fill_basis_out)/float1.def,$(fill_basis_out),$(FILL_FLOAT_PATHS),FILL_BASIS_FLOAT=1)

$(fill_basis_out)/float.def: $(fill_basis_results)/final_fill.gds $(fill_basis_results)/final.def \
    $(fill_basis_out)/wide.sample.tsv $(fill_basis_out)/widefill.sample.tsv $(fill_basis_out)/float1.sample.tsv \
    scripts/fill_float.py scripts/fill_basis_def.py
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/fill_float.py def $$< $(fill_basis_results)/final.def $$@ \
	  $(fill_basis_out)/wide.sample.tsv $(fill_basis_out)/widefill.sample.tsv $(fill_basis_out)/float1.sample.tsv \
	  --reach $(FILL_FLOAT_REACH) --layers $(FILL_FLOAT_LAYERS)

$(fill_basis_out)/float.sample.tsv: $(fill_basis_out)/float.def $(FILL_BASIS_INPUTS) $(FILL_BASIS_SDC_$(1)) scripts/fill_float.py
	$$(call fill_basis_session,$(1),float,$(fill_basis_out)/float.def,$(fill_basis_out),$(FILL_FLOAT_PATHS),FILL_BASIS_FLOAT=1)

# The grounded fill of make fill-basis on the same sample, then the floating
# fill, and the allowance that the floating fill is worth on the worst path.
$(fill_basis_out)/float_summary.txt: $(fill_basis_out)/wide.sample.tsv $(fill_basis_out)/float.sample.tsv \
    $(fill_basis_out)/fill.sample.tsv $(FILL_FLOAT_SCRIPTS)
	python3 scripts/fill_basis.py $(fill_basis_out)/wide.sample.tsv $(fill_basis_out)/wide.slow.spef \
	  $(fill_basis_out)/fill.slow.spef --table $(fill_basis_out)/wide_grounded_nets.tsv --label $(1)-grounded \
	  --expect-fill $(FILL_BASIS_EXPECT) > $$@.part 2>&1 || { cat $$@.part; exit 1; }
	python3 scripts/fill_basis.py $(fill_basis_out)/wide.sample.tsv $(fill_basis_out)/wide.slow.spef \
	  $(fill_basis_out)/float.slow.spef --table $(fill_basis_out)/wide_floating_nets.tsv --label $(1)-floating \
	  --expect-fill $(FILL_BASIS_EXPECT) >> $$@.part 2>&1 || { cat $$@.part; exit 1; }
	grep -h '^fill_float' $(fill_basis_out)/float.log >> $$@.part
	python3 scripts/fill_float.py cover $(fill_basis_out)/float.sample.tsv $(fill_basis_out)/wide.sample.tsv \
	  $(fill_basis_out)/widefill.sample.tsv $(fill_basis_out)/float1.sample.tsv >> $$@.part 2>&1 || { cat $$@.part; exit 1; }
	echo "$(1): worst setup slack at the slow corner $$$$(sed -n 2p $(fill_basis_out)/wide.sample.tsv | cut -f2) ns" \
	  "as routed, $$$$(sed -n 2p $(fill_basis_out)/fill.sample.tsv | cut -f2) ns with the fill grounded," \
	  "$$$$(sed -n 2p $(fill_basis_out)/float.sample.tsv | cut -f2) ns with the fill floating" >> $$@.part
	$$(call fill_basis_threshold,$(1),$(fill_basis_out)/matched_float,$$$$(sed -n 2p $(fill_basis_out)/float.sample.tsv | cut -f2)) \
	  >> $$@.part 2>&1 || { cat $$@.part; exit 1; }
	mv $$@.part $$@
endef

$(foreach revision,$(FILL_BASIS_REVISIONS),$(eval $(call fill_float_revision,$(revision))))

# FAULT
# The base's GDS before the fill: no box lies near a sampled wire, and the
# step must refuse the layout.
fill-float-fault: $(FILL_BASIS_DIR)/base/wide.sample.tsv scripts/fill_float.py
	@mkdir -p $(FILL_BASIS_FAULT)
	@$(LIMIT) $(PYTHON_KLAYOUT) scripts/fill_float.py def $(FILL_BASIS_RESULTS_base)/final.gds \
	  $(FILL_BASIS_RESULTS_base)/final.def $(FILL_BASIS_FAULT)/float.def $(FILL_BASIS_DIR)/base/wide.sample.tsv \
	  > $(FILL_BASIS_FAULT)/float.log 2>&1; status=$$?; cat $(FILL_BASIS_FAULT)/float.log; \
	  if [ $$status != 0 ] && grep -q 'no fill box lies near a sampled wire' $(FILL_BASIS_FAULT)/float.log; then \
	    echo "fill-float-fault: the unfilled layout was refused"; \
	  else echo "fill-float-fault: FAIL, the unfilled layout was taken (exit $$status)"; exit 1; fi
