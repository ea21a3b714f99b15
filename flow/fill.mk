# METAL FILL
# Each call draws fill into the top cell of a merged GDS and prints the
# density of each layer before and after.
FILL_SCRIPT := scripts/metal_fill.py
FILL_JOBS ?= 4
FILL_TOP ?= clenc
# A density out of the kit's limits stops the build.
FILL_STRICT ?= 1
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# Arguments: merged GDS, filled GDS, log, and the routed DEF (optional).
define metal_fill
@mkdir -p $(dir $(2)) $(dir $(3))
$(LIMIT) $(PYTHON_KLAYOUT) $(FILL_SCRIPT) $(1) $(2) --top $(FILL_TOP) --jobs $(FILL_JOBS) \
  $(if $(strip $(4)),--def $(strip $(4))) $(if $(FILL_STRICT),--strict) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
@sed -n '/^density/,$$p' $(3)
endef

# Arguments: filled GDS, merged GDS, log, and the routed DEF (optional).
define metal_fill_rule
$(1): $(2) $(4) $(FILL_SCRIPT)
	$$(call metal_fill,$(2),$(1),$(3),$(4))
endef
