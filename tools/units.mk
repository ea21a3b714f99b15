# CELLS BY UNIT
# Two syntheses with the flow's script and settings: the flat one, and one
# that keeps the unit modules whole so that every cell has a unit. Both are
# redone on every call, in under a minute.
UNITS_DIR := build/units

.PHONY: unit-cells
unit-cells:
	rm -rf $(UNITS_DIR)/flat $(UNITS_DIR)/units
	@for mode in flat units; do \
	  mkdir -p $(UNITS_DIR)/$$mode; \
	  echo "synthesis for the cell count ($$mode)"; \
	  RTL_FILES="$(RTL)" FLOW_RESULTS=$(abspath $(UNITS_DIR))/$$mode FLOW_REPORTS=$(abspath $(UNITS_DIR))/$$mode \
	    $(LIMIT) gatesyn tools/unit_cells.tcl $$mode $(UNITS_DIR)/$$mode/cells.tsv > $(UNITS_DIR)/$$mode/synth.log 2>&1 \
	    || { tail -30 $(UNITS_DIR)/$$mode/synth.log; exit 1; }; \
	  grep -h "FLOW-040" $(UNITS_DIR)/$$mode/synth.log; \
	done
	{ cat $(UNITS_DIR)/units/cells.tsv; tail -n +2 $(UNITS_DIR)/flat/cells.tsv; } > $(UNITS_DIR)/units.tsv
	python3 scripts/unit_table.py $(UNITS_DIR)/units.tsv > $(UNITS_DIR)/units.rst
	cat $(UNITS_DIR)/units.rst
