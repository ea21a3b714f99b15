# SPEED GRADES
# The 150 MHz grade is built from the same RTL, settings and floorplan into a
# folder of its own, with its own clock period.
# The deep-FIFO derivative (GRADE=deep) is the 133 MHz grade built with
# its own define, macros and outline into a folder of its own.
GRADE := 133
FLOW_VARIANT := base
RTL_DEFINES :=
ifeq ($(GRADE),150)
BUILD := build/flow150
FUNC_SDC := constraints/clenc_func_150.sdc
else ifeq ($(GRADE),deep)
BUILD := build/flowdeep
FUNC_SDC := constraints/clenc_func.sdc
FLOW_VARIANT := deep
RTL_DEFINES := CLENC_DEEP_FIFO
SIGNOFF_CONFIG := signoff/clenc_deep.toml
CHECK_PINS_LIKE := build/flow/results/detail_place.def
else
BUILD := build/flow
FUNC_SDC := constraints/clenc_func.sdc
endif
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS := $(shell sed -n 's/^set threads //p' flow/settings.tcl)
CT_ENTRIES := $(shell sed -n 's/^set ct_entries //p' flow/settings.tcl)
LIMIT := timeout 3600

include tools/flow.mk

# A stage that fails leaves no database behind for the next run to take as
# done.
.DELETE_ON_ERROR:

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(FUNC_SDC) constraints/clenc_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC) $(TOOL_FILES)

export PDK_ROOT FLOW_HOME THREADS CT_ENTRIES FLOW_VARIANT RTL_DEFINES
export FLOW_FUNC_SDC := $(abspath $(FUNC_SDC))
export FLOW_RESULTS := $(abspath $(RESULTS))
export FLOW_REPORTS := $(abspath $(REPORTS))

.PHONY: all synth layout ci ci-flow check demand image spare-image equiv equiv-final feed-points signoff own-checks check-routed readme-image fill-allowance power-estimate release clean FORCE
all: gds check demand image route_image

synth: $(RESULTS)/clenc.v
layout: $(RESULTS)/detail_place.odb
ci-flow: check equiv

# CI
# Every step runs even after a failure; the last line counts them.
ci:
	scripts/ci.sh

# STAMPS
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so that a step is redone on new content and never on a new date.
define stamp
@mkdir -p $(@D); new=$@.$$$$; \
  { echo "$(TOOL_VERSIONS) $(CT_ENTRIES) $(THREADS) $(FLOW_VARIANT) $(RTL_DEFINES)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
$(STAMPS)/synth.sum: FORCE $(RTL) $(FLOW_COMMON)
	$(stamp)

$(RESULTS)/clenc.v: $(STAMPS)/synth.sum
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	rm -rf $(RESULTS)/stages
	RTL_FILES="$(RTL)" $(LIMIT) $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	grep -h "FLOW-040" $(LOGS)/synth.log

# LAYOUT
define layout_stage
$(STAMPS)/$(1).sum: FORCE $(2) flow/$(1).tcl $(FLOW_COMMON)
	$$(stamp)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	NETLIST=$(RESULTS)/clenc.v STAGE_SCRIPT=flow/$(1).tcl $(LIMIT) $(PLACE_AND_ROUTE) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -h "worst slack max" $(LOGS)/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,$(RESULTS)/clenc.v flow/pins_north.txt))
$(eval $(call layout_stage,power_grid,$(RESULTS)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(RESULTS)/power_grid.odb))
$(eval $(call layout_stage,global_place,$(RESULTS)/scan_swap.odb))
$(eval $(call layout_stage,spares,$(RESULTS)/global_place.odb))
$(eval $(call layout_stage,scan_stitch,$(RESULTS)/spares.odb))
$(eval $(call layout_stage,detail_place,$(RESULTS)/scan_stitch.odb))

include flow/backend.mk
include flow/fill.mk
include flow/fill_basis.mk
include tests/tests.mk
include tests/throughput.mk
include tests/depth.mk
include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk
include tools/units.mk
include tools/rtl_equiv.mk
include flow/integration.mk

# CHECKS AND PICTURES
# The placed DEF is written with the detailed placement database. The
# derivative's pins must stand where the base has them.
SIGNOFF_CONFIG ?= signoff/clenc.toml
LIMITS_FILE := $(if $(filter deep,$(GRADE)),signoff/clenc_deep.limits.toml,signoff/clenc.limits.toml)
# Floorplan checks that stand as misses, listed with their figures in the
# README (Open): the synthesized cells over the planned 62,000, the
# outline's starting utilization over 52% and the placed utilization over
# 60%, which the derivative meets at detailed placement and misses routed.
# Each prints as MISS while missed and fails once met.
FLOORPLAN_MISSES := --miss cells --miss starting --miss placed
PLACED_MISSES := --miss cells --miss starting $(if $(filter deep,$(GRADE)),,--miss placed)
CHECK_PINS_LIKE ?=
CHECK_ARGS := $(if $(CHECK_PINS_LIKE),--pins_like $(CHECK_PINS_LIKE))

check: $(RESULTS)/detail_place.odb
	python3 scripts/check_floorplan.py $(RESULTS)/detail_place.def flow/settings.tcl flow/pins_north.txt --synthesis $(RESULTS)/clenc.v --limits $(LIMITS_FILE) $(PLACED_MISSES) $(CHECK_ARGS)

demand: $(REPORTS)/routing_demand.png

$(REPORTS)/routing_demand.png: $(RESULTS)/detail_place.odb flow/settings.tcl scripts/routing_demand.py
	python3 scripts/routing_demand.py $(RESULTS)/detail_place.def flow/settings.tcl $(REPORTS)/routing_demand.tsv $@

image: $(REPORTS)/layout.png

$(REPORTS)/layout.png: $(RESULTS)/detail_place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/detail_place.def LAYOUT_IMAGE=$(abspath $@) IMAGE_WIDTH=1600 \
	  $(LIMIT) openroad -exit -no_splash scripts/layout_image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }

# The README's picture of the routed layout, committed with the figures of
# the run that it shows.
readme-image: $(RESULTS)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/final.def LAYOUT_IMAGE=$(abspath doc/layout.png) IMAGE_WIDTH=800 \
	  $(LIMIT) openroad -exit -no_splash scripts/layout_image.tcl > $(LOGS)/readme_image.log 2>&1 || { tail -20 $(LOGS)/readme_image.log; exit 1; }

# The routed layout of a grade, committed with its run record.
.PHONY: routed-image
routed-image: $(RESULTS)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/final.def LAYOUT_IMAGE=$(abspath doc/routed_$(GRADE).png) IMAGE_WIDTH=1200 \
	  $(LIMIT) openroad -exit -no_splash scripts/layout_image.tcl > $(LOGS)/routed_image.log 2>&1 || { tail -20 $(LOGS)/routed_image.log; exit 1; }

# The floorplan of the routed base with its spare cells and the labeler's
# region, as the ECO stage found it, committed with the run record of the
# spares.
spare-image: $(RESULTS)/final.def build/eco/logs/eco.log scripts/spare_map.py
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/spare_map.py $(RESULTS)/final.def doc/spares.png \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --region $$(sed -n 's/^labeler region: x \(\S*\) to \(\S*\) um, y \(\S*\) to \(\S*\) um$$/\1 \3 \2 \4/p' build/eco/logs/eco.log)

# The placed design of the grade with its cells coloured by unit, its
# macros and pin groups, committed for each grade.
include flow/unit_image.mk
UNIT_TITLE := $(if $(filter deep,$(GRADE)),clenc_deep (deep-FIFO derivative),clenc $(GRADE) MHz grade) placed: cells by unit
$(eval $(call unit_image,$(RESULTS)/detail_place.def,doc/placed_$(GRADE).png,$(UNIT_TITLE)))

.PHONY: unit-image
unit-image: doc/placed_$(GRADE).png

# PATH CLASSES
# The setup slack of every endpoint near or over the clock at one stage,
# sorted into the plan's path classes: make path-classes PATH_STAGE=cts.
PATH_STAGE := final

.PHONY: path-classes
path-classes: $(RESULTS)/$(PATH_STAGE).odb flow/path_slack.tcl scripts/path_classes.py
	PATH_STAGE=$(PATH_STAGE) PATH_OUT=$(abspath $(REPORTS))/path_slack_$(PATH_STAGE).txt \
	  $(LIMIT) $(TIME_PATHS) > $(LOGS)/path_slack_$(PATH_STAGE).log 2>&1 || { tail -20 $(LOGS)/path_slack_$(PATH_STAGE).log; exit 1; }
	python3 scripts/path_classes.py $(REPORTS)/path_slack_$(PATH_STAGE).txt --worst 1

# The routed database holds no fill. Its setup slack at the slow corner is
# timed again with the wire capacitance raised by FILL_ALLOWANCE (a
# fraction) to cover the coupling to the fill drawn into the GDS, which is
# worth up to 11.7% on the worst paths (run record fill_basis).
FILL_ALLOWANCE := 0.12

# Arguments: results, reports and logs folders.
define fill_allowance
PATH_STAGE=final PATH_OUT=$(abspath $(2))/path_slack_final.txt FLOW_RESULTS=$(abspath $(1)) FLOW_REPORTS=$(abspath $(2)) \
  $(LIMIT) $(TIME_PATHS) > $(3)/path_slack_final.log 2>&1 || { tail -20 $(3)/path_slack_final.log; exit 1; }
PATH_STAGE=final PATH_FILL_ALLOWANCE=$(FILL_ALLOWANCE) PATH_OUT=$(abspath $(2))/path_slack_final_fill.txt \
  FLOW_RESULTS=$(abspath $(1)) FLOW_REPORTS=$(abspath $(2)) \
  $(LIMIT) $(TIME_PATHS) > $(3)/path_slack_final_fill.log 2>&1 || { tail -20 $(3)/path_slack_final_fill.log; exit 1; }
@grep -h "scaled by\|worst slack max\|tns max" $(3)/path_slack_final_fill.log
python3 scripts/path_classes.py $(2)/path_slack_final.txt $(2)/path_slack_final_fill.txt
endef

# The ECO revision's database is read from its own folders, which no rule
# of the flow builds.
.PHONY: fill-allowance fill-allowance-eco
fill-allowance: $(RESULTS)/final.odb flow/path_slack.tcl scripts/path_classes.py
	$(call fill_allowance,$(RESULTS),$(REPORTS),$(LOGS))

fill-allowance-eco: $(ECO_RESULTS)/final.odb flow/path_slack.tcl scripts/path_classes.py
	$(call fill_allowance,$(ECO_RESULTS),$(ECO_REPORTS),$(ECO_LOGS))

# FILL TIMING
# Setup at the slow corner with the fill, on every delivered layout: with
# the wires raised by FILL_ALLOWANCE and with the drawn fill floating. A
# negative slack or a missing figure fails; fill-timing-fault shows a
# negative one refused.
FILL_TIMING_LOG = $(1)/logs/path_slack_final_fill.log
FILL_TIMING_ARGS = --allowance base=$(call FILL_TIMING_LOG,build/flow) --allowance eco=$(call FILL_TIMING_LOG,build/eco) \
  --allowance 150=$(call FILL_TIMING_LOG,build/flow150) --allowance deep=$(call FILL_TIMING_LOG,build/flowdeep) \
  $(foreach revision,$(FILL_BASIS_REVISIONS),--floating $(revision)=$(FILL_BASIS_DIR)/$(revision)/float_summary.txt)

.PHONY: fill-timing fill-timing-fault
fill-timing: fill-timing-fault
	@failed=""; \
	for target in fill-allowance fill-allowance-eco "GRADE=150 fill-allowance" "GRADE=deep fill-allowance"; do \
	  $(MAKE) $$target || failed="$$failed $$target"; done; \
	$(MAKE) -j 4 fill-float || failed="$$failed fill-float"; \
	python3 scripts/check_fill_timing.py $(FILL_TIMING_ARGS) || failed="$$failed check"; \
	if [ -n "$$failed" ]; then echo "fill-timing: failed:$$failed"; exit 1; fi

fill-timing-fault: scripts/check_fill_timing.py
	@mkdir -p $(BUILD)/fault
	@printf 'wire capacitance at the slow corner scaled by 1.12 for fill\nworst slack max -0.01\n' > $(BUILD)/fault/fill.log
	@if python3 scripts/check_fill_timing.py --allowance fault=$(BUILD)/fault/fill.log; then \
	  echo "fill-timing-fault: FAIL, a negative slack passed"; exit 1; \
	else echo "fill-timing-fault: the negative slack was refused"; fi

# MACRO CLOCKS
# Each macro's clock feed, the length of its last clock wire, the clock
# slew at its pin and the slacks on its pins, on the extracted layout.
.PHONY: macro-clocks
macro-clocks: $(REPORTS)/final.macro_clock.rpt

$(REPORTS)/final.macro_clock.rpt: $(RESULTS)/final.odb flow/macro_clock.tcl
	$(LIMIT) $(MACRO_CLOCKS) > $(LOGS)/macro_clock.log 2>&1 || { tail -20 $(LOGS)/macro_clock.log; exit 1; }
	@cat $@

# EQUIVALENCE
equiv: $(RESULTS)/scan_stitch.odb $(RTL)
	$(CHECK_EQUIVALENCE)

# The routed netlist against the RTL, with the clock tree, the repairs and
# the fill. The sign-off's own comparison leaves a few points to simulation.
equiv-final: EQUIV_STAGE = final
equiv-final: EQUIV_NAME = equiv_final
equiv-final: $(RESULTS)/final.odb $(RTL)
	$(CHECK_EQUIVALENCE)

# SIGN-OFF
# The drop analysis is fed where the chip's straps cross the block's, so its
# feed points follow the routed straps. After a change of the outline,
# make feed-points writes them into the configuration.
FEED_POINTS = python3 scripts/feed_points.py $(RESULTS)/final.def flow/settings.tcl $(SIGNOFF_CONFIG)

feed-points: $(RESULTS)/final.def scripts/feed_points.py
	$(FEED_POINTS) --write

.PHONY: feed-points-check
feed-points-check: $(RESULTS)/final.def scripts/feed_points.py
	$(FEED_POINTS)

# The 133 MHz grade's two revisions, the 150 MHz grade and the deep-FIFO
# derivative, one whole run at a time on eight threads, into
# build/signoff/clenc, clenc_eco, clenc_150 and clenc_deep: the base, the
# ECO laid on the base's routed database, the fast grade built into
# build/flow150 and the derivative into build/flowdeep. Every step runs even
# after a failure, and the last line names those that failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_THREADS := 8
SIGNOFF_LIMIT := timeout 7200
SIGNOFF_ARGS :=
SIGNOFF_CONFIGS := clenc clenc_eco clenc_150 clenc_deep

signoff: $(RESULTS)/final_fill.gds
	$(FEED_POINTS)
	$(MAKE) eco-synth eco-layout
	$(MAKE) GRADE=150 gds-fill
	$(MAKE) GRADE=deep gds-fill feed-points-check
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF_LIMIT) signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	done; \
	for step in own-checks eco-equiv eco-check handoff fill-timing; do $(MAKE) $$step || failed="$$failed $$step"; done; \
	$(MAKE) integration-figures INTEGRATION_COMMIT=$$(git rev-parse --short HEAD) INTEGRATION_RUN="make signoff" \
	  || failed="$$failed integration-figures"; \
	$(MAKE) GRADE=150 own-checks-150 || failed="$$failed own-checks-150"; \
	$(MAKE) GRADE=deep own-checks-deep || failed="$$failed own-checks-deep"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# The release bars on every configuration, after make signoff, one run at a
# time into build/signoff/release_NAME.
release:
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF_LIMIT) signoff run signoff/$$config.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/release_$$config \
	    || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi; echo "release: every configuration passed"

# METAL FILL
# Each delivered layout is filled after the merge, and its sign-off and
# hand-off read the filled GDS.
$(eval $(call metal_fill_rule,$(RESULTS)/final_fill.gds,$(RESULTS)/final.gds,$(LOGS)/metal_fill.log,$(RESULTS)/final.def))

.PHONY: gds-fill
gds-fill: $(RESULTS)/final_fill.gds

# The kit's extra DRC rules, which a release of this size leaves out and
# which run on one core for hours: one run to the end for each delivered
# layout, on a copy of the filled GDS so that the flow may go on meanwhile,
# into build/signoff/drc_extra_NAME. The configuration is the sign-off's
# with the extra rules on and a longer time-out. The three may run side by
# side: make -j 3 drc-extra.
DRC_EXTRA := build/drc_extra
DRC_EXTRA_FILES_clenc := build/flow/results
DRC_EXTRA_FILES_clenc_eco := build/eco/results build/eco/synth
DRC_EXTRA_FILES_clenc_150 := build/flow150/results
DRC_EXTRA_FILES_clenc_deep := build/flowdeep/results

.PHONY: drc-extra
drc-extra: $(addprefix drc-extra-,$(SIGNOFF_CONFIGS))

drc-extra-%: signoff/%.toml
	rm -rf $(DRC_EXTRA)/$* && mkdir -p $(DRC_EXTRA)/$*
	for folder in $(DRC_EXTRA_FILES_$*); do \
	  cp $$folder/clenc.v $$folder/final.def $$folder/final_fill.gds $(DRC_EXTRA)/$*/ 2>/dev/null; \
	done; test -f $(DRC_EXTRA)/$*/final_fill.gds && test -f $(DRC_EXTRA)/$*/clenc.v
	sed -e 's|^extra_rules = false|extra_rules = true|' \
	    -e 's#"build/[a-z0-9]*/\(results\|synth\)/#"$(DRC_EXTRA)/$*/#' \
	    -e 's|^design = |patience = 8\ndesign = |' $< > $(DRC_EXTRA)/$*/extra.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA)/$*/extra.toml
	signoff run $(DRC_EXTRA)/$*/extra.toml --only drc --out build/signoff/drc_extra_$* -j 2 \
	  > $(DRC_EXTRA)/$*/signoff.log 2>&1; status=$$?; tail -40 $(DRC_EXTRA)/$*/signoff.log; exit $$status

# Our own checks, beside the sign-off: floorplan and scan targets, the
# column nets of the base that the ECO revision masks, the scan
# shift through the final netlist, the four-state reset and the bench from
# random start states, each with its fault and also on the ECO's patched
# copy, the proof that stands in for the sign-off's analysis of one mutant,
# the bench with release 1.1's clock gates held open, and the equivalence of
# the routed netlist with the RTL.
own-checks: check check-routed equiv-final macro-clocks column-cones
	$(MAKE) scan-sim scan-sim-fault reset-sim reset-sim-fault random-start-sim random-start-sim-fault \
	  reset-sim-eco random-start-sim-eco edge-tag-proof edge-tag-proof-eco open-gates-sim \
	  throughput-sim throughput-sim-fault throughput-sim-eco shift-checks-sim shift-checks-sim-fault shift-checks-sim-eco

# The 150 MHz grade's own checks, on its build: floorplan and scan
# targets before and after routing, the scan shift through its final
# netlist, and the equivalence of its routed netlist with the RTL.
.PHONY: own-checks-150
own-checks-150: check check-routed equiv-final macro-clocks
	$(MAKE) GRADE=150 scan-sim scan-sim-fault

# The derivative's own checks, on its build: floorplan, pins and scan
# targets before and after routing, the macro clocks, the scan shift
# through its final netlist, the equivalence of its routed netlist with the
# RTL under its define, the four-state reset and the random starts on its
# RTL, the throughput and scan-shift benches on its RTL, and the depth
# bench on both FIFO depths.
.PHONY: own-checks-deep
own-checks-deep: check check-routed equiv-final macro-clocks
	$(MAKE) GRADE=deep scan-sim scan-sim-fault SIM_DESIGN=design_deep.json
	$(MAKE) reset-sim reset-sim-fault random-start-sim throughput-sim shift-checks-sim SIM_DESIGN=design_deep.json SIM_DIR=build/sim_deep
	$(MAKE) depth-sim depth-sim-fault

# The runs registers read the previous-row columns only through the column
# nets, which a later revision of the join masks at one place.
.PHONY: column-cones
column-cones: $(RESULTS)/final.v scripts/check_column_cones.py
	python3 scripts/check_column_cones.py $(RESULTS)/final.v

# The routed layout again, with its clock leaves and the spare sink.
check-routed: $(RESULTS)/final.def
	python3 scripts/check_floorplan.py $(RESULTS)/final.def flow/settings.tcl flow/pins_north.txt --clock_tree --synthesis $(RESULTS)/clenc.v --limits $(LIMITS_FILE) $(FLOORPLAN_MISSES) $(CHECK_ARGS)

clean:
	rm -rf $(BUILD)

# POWER ESTIMATE
# Before routing: the workload run on the netlist of a stage database, and
# that stage's power at the typical corner with the run's activity. The
# estimate counts wires by placement, so it serves to compare layouts, not
# as a sign-off figure.
POWER_STAGE := cts
POWER_DIR := build/power
POWER_RUN := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][0])')

power-estimate: $(RESULTS)/$(POWER_STAGE).odb
	@mkdir -p $(POWER_DIR) $(LOGS)
	$(call WRITE_NETLIST,$<,$(POWER_DIR)/$(POWER_STAGE).v)
	@printf '%s\n' $(SIM_MODELS) $(abspath $(POWER_DIR)/$(POWER_STAGE).v tb/clenc_tb.sv) > $(POWER_DIR)/files.f
	$(SIM_LIMIT) $(call SIMULATE_DUMP,$(POWER_DIR)/files.f,clenc_tb,$(POWER_DIR)/workload.vcd,$(POWER_RUN) +cases=tests/cases) \
	  > $(POWER_DIR)/workload.log 2>&1; grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || { tail -5 $(POWER_DIR)/workload.log; exit 1; }
	POWER_STAGE=$(POWER_STAGE) POWER_VCD=$(abspath $(POWER_DIR))/workload.vcd $(LIMIT) $(ESTIMATE_POWER) \
	  > $(LOGS)/power_$(POWER_STAGE).log 2>&1 || { tail -20 $(LOGS)/power_$(POWER_STAGE).log; exit 1; }
	rm -f $(POWER_DIR)/workload.vcd
	@grep -A 10 '^Group' $(REPORTS)/power_$(POWER_STAGE).rpt
