# UNIT PICTURES
# Arguments: placed DEF, picture, title. The call makes a rule, e.g.
#   $(eval $(call unit_image,$(RESULTS)/detail_place.def,build/units/base.png,clenc base placed))
# The title must hold no comma, since make would split it into a fourth
# argument and drop the rest.
define unit_image
$(2): $(1) scripts/unit_map.py
	@mkdir -p $$(@D)
	$$(LIMIT) $$(PYTHON_KLAYOUT) scripts/unit_map.py $$< $$@ \
	  $$(addprefix --lef ,$$(LAYOUT_LEFS)) --title "$(3)" --width 1600
endef
