# STAGES AFTER PLACEMENT
BACKEND_COMMON := $(FLOW_COMMON) $(ROUTE_TOOL_FILES)

.PHONY: backend route gds route_image
backend: gds route_image
route: $(RESULTS)/detail_route.odb
gds: $(RESULTS)/final.gds

# STAMPS AND STAGES
# Arguments: database written, stage script, inputs.
define backend_stage
$(STAMPS)/$(1).sum: FORCE $(3) flow/$(2).tcl $(BACKEND_COMMON)
	$$(stamp)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	STAGE_SCRIPT=flow/$(2).tcl $(ROUTE_HOOKS) $(LIMIT) $(ROUTE_STAGE) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
	@grep -h "worst slack" $(LOGS)/$(2).log || true
endef

$(eval $(call backend_stage,cts,cts,$(RESULTS)/detail_place.odb))
$(eval $(call backend_stage,global_route,global_route,$(RESULTS)/cts.odb))
$(eval $(call backend_stage,detail_route,detail_route,$(RESULTS)/global_route.odb))
$(eval $(call backend_stage,final,finish,$(RESULTS)/detail_route.odb))

$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.lef $(RESULTS)/final.spef: $(RESULTS)/final.odb

# GDS
# The layout is read with the views that the stages used, and every cell and
# macro is drawn from the kit's own layout. The kit's layer map puts pins on
# datatype 2 and their labels on 25, where its decks read them.
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lef $$macro_lefs]' | FLOW_VARIANT=$(FLOW_VARIANT) tclsh)
MACRO_MASTERS := $(shell echo 'source flow/settings.tcl; puts $$macro_masters' | FLOW_VARIANT=$(FLOW_VARIANT) tclsh)
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(RESULTS)/final.gds: $(RESULTS)/final.odb $(RESULTS)/final.def scripts/gds_merge.py
	$(LIMIT) $(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(RESULTS)/final.def --top clenc \
	  --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACRO_MASTERS),--gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) \
	  --out $@ > $(LOGS)/gds_merge.log 2>&1 || { tail -20 $(LOGS)/gds_merge.log; exit 1; }
	@tail -1 $(LOGS)/gds_merge.log

# PICTURES
route_image: $(REPORTS)/final.png

$(REPORTS)/final.png: $(RESULTS)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(abspath $@) IMAGE_WIDTH=1600 \
	  $(LIMIT) openroad -exit -no_splash scripts/layout_image.tcl > $(LOGS)/final_image.log 2>&1 || { tail -20 $(LOGS)/final_image.log; exit 1; }
