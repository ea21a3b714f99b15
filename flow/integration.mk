# INTEGRATION FIGURES
# The Figures of the integration note, written from the reports of one whole
# sign-off run under INTEGRATION_BUILD/signoff. The reports record no commit,
# so INTEGRATION_COMMIT must name the commit that the run was made from.
INTEGRATION_CONFIGS := clenc clenc_eco clenc_150 clenc_deep
INTEGRATION_BUILD := build/
INTEGRATION_COMMIT :=
INTEGRATION_RUN :=
INTEGRATION_OUT := doc/integration_figures.rst
INTEGRATION_FAULT := build/integration_fault

INTEGRATION_FIGURES := python3 scripts/integration_figures.py

.PHONY: integration-figures integration-figures-fault
integration-figures:
	$(INTEGRATION_FIGURES) $(INTEGRATION_CONFIGS) --build $(INTEGRATION_BUILD) --out $(INTEGRATION_OUT) \
	  $(if $(INTEGRATION_COMMIT),--commit $(INTEGRATION_COMMIT)) $(if $(INTEGRATION_RUN),--run "$(INTEGRATION_RUN)")

# FAULT
# The reports that the generator reads are copied from the run for the first
# configuration. The whole copy must give its figures, and the copy without
# its VSS drop log must fail and name that log.
integration-figures-fault: fault_config = $(firstword $(INTEGRATION_CONFIGS))
integration-figures-fault: fault_copy = $(INTEGRATION_FAULT)/signoff/$(fault_config)
integration-figures-fault:
	rm -rf $(INTEGRATION_FAULT)
	mkdir -p $(fault_copy)/ir
	cp $(INTEGRATION_BUILD)/signoff/$(fault_config)/report.json $(fault_copy)/
	cp $(INTEGRATION_BUILD)/signoff/$(fault_config)/ir/*.log $(fault_copy)/ir/
	$(INTEGRATION_FIGURES) $(fault_config) --build $(INTEGRATION_FAULT) --commit fault-copy --out $(INTEGRATION_FAULT)/whole.rst

	rm $(fault_copy)/ir/VSS.log
	@if $(INTEGRATION_FIGURES) $(fault_config) --build $(INTEGRATION_FAULT) --commit fault-copy \
	  --out $(INTEGRATION_FAULT)/broken.rst > $(INTEGRATION_FAULT)/broken.log 2>&1; then \
	  echo "integration-figures-fault: the generator wrote figures without ir/VSS.log"; exit 1; fi
	@cat $(INTEGRATION_FAULT)/broken.log
	@grep -q "ir/VSS.log: missing" $(INTEGRATION_FAULT)/broken.log && test ! -e $(INTEGRATION_FAULT)/broken.rst
	@echo "integration-figures-fault: the generator failed on the missing report, as it must"
