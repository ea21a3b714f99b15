# RTL EQUIVALENCE WITH RELEASE 1.3
# The checker takes a netlist, not a second reference, as the design it
# proves. The tree's RTL is therefore synthesized once, and that netlist is
# proved against the reference of the tree's RTL and against the reference of
# release 1.3's RTL. Only exit 0 of both proofs passes.
RELEASE_13 := dd1eff1
RTL_EQUIV_DIR := build/rtl_equiv_13
RTL_REFERENCE = gatesyn ref --top clenc -G CT_ENTRIES=$(CT_ENTRIES) $(addprefix --lib ,$(KIT_LIBS))

.PHONY: rtl-equiv-13 rtl-equiv-13-fault rtl-equiv-13-fault-space

# Argument: folder that receives the release's rtl/
define release_rtl
rm -rf $(1) && mkdir -p $(1)/rtl
for file in $$(git ls-tree --name-only $(RELEASE_13) rtl/); do git show $(RELEASE_13):$$file > $(1)/$$file || exit 1; done
endef

define rtl_equiv_synth
rm -rf $(RTL_EQUIV_DIR)/synth && mkdir -p $(RTL_EQUIV_DIR)/synth
RTL_FILES="$(RTL)" FLOW_RESULTS=$(abspath $(RTL_EQUIV_DIR))/synth FLOW_REPORTS=$(abspath $(RTL_EQUIV_DIR))/synth \
  $(LIMIT) $(SYNTHESIZE) > $(RTL_EQUIV_DIR)/synth/synth.log 2>&1 || { tail -30 $(RTL_EQUIV_DIR)/synth/synth.log; exit 1; }
grep -h "FLOW-040" $(RTL_EQUIV_DIR)/synth/synth.log
endef

# Arguments: proof name, folder that holds the golden's rtl/. The checker
# refuses linked paths and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Its exit status is left in
# NAME/status for the verdict.
define rtl_equiv_proof
rm -rf $(RTL_EQUIV_DIR)/$(1) && mkdir -p $(RTL_EQUIV_DIR)/$(1)/inputs
files="$$(ls $(2)/rtl/*_pkg.sv) $$(ls $(2)/rtl/*.sv | grep -v '_pkg\.sv$$')"; \
  $(LIMIT) $(RTL_REFERENCE) --findings $(RTL_EQUIV_DIR)/$(1)/inputs/findings.txt -o $(RTL_EQUIV_DIR)/$(1)/inputs/reference.v $$files \
  > $(RTL_EQUIV_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(RTL_EQUIV_DIR)/$(1)/reference.log; exit 1; }
cp $(RTL_EQUIV_DIR)/synth/clenc.v $(RTL_EQUIV_DIR)/$(1)/inputs/netlist.v
cp -r $(RTL_EQUIV_DIR)/synth/stages $(RTL_EQUIV_DIR)/$(1)/inputs/stages
sed -e "s|@LIBS@|$(shell echo $(KIT_LIBS) | tr ' ' ',')|" tools/rtl_equiv.yaml > $(RTL_EQUIV_DIR)/$(1)/job.yaml
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(RTL_EQUIV_DIR)/$(1)/inputs/findings.txt; then \
  sed -i 's/^golden_x: free/golden_x: dont_care/' $(RTL_EQUIV_DIR)/$(1)/job.yaml; fi
cd $$(realpath $(RTL_EQUIV_DIR)/$(1)) && $(LIMIT) eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; \
  echo "$(1): $$(grep -h 'Verdict:' eqcheck.log | sed 's/.*Verdict: //' | cut -c1-100)"
endef

rtl-equiv-13:
	$(call release_rtl,$(RTL_EQUIV_DIR)/rtl13)
	$(rtl_equiv_synth)
	$(call rtl_equiv_proof,tree,.)
	$(call rtl_equiv_proof,release,$(RTL_EQUIV_DIR)/rtl13)
	@tree=$$(cat $(RTL_EQUIV_DIR)/tree/status); release=$$(cat $(RTL_EQUIV_DIR)/release/status); \
	  if [ "$$tree" = 0 ] && [ "$$release" = 0 ]; then echo "$@: pass, the RTL equals release 1.3's"; \
	  else echo "$@: FAIL (eqcheck exit $$tree against the tree, $$release against release 1.3)"; exit 1; fi

# FAULTS
# Arguments: name, patch to release 1.3's RTL. Passes only when the proof
# against the patched copy ends in NOT-EQUIVALENT.
define rtl_equiv_fault
$(call release_rtl,$(RTL_EQUIV_DIR)/$(1))
patch -s -p1 -d $(RTL_EQUIV_DIR)/$(1) < $(2)
$(rtl_equiv_synth)
$(call rtl_equiv_proof,$(1)_proof,$(RTL_EQUIV_DIR)/$(1))
@status=$$(cat $(RTL_EQUIV_DIR)/$(1)_proof/status); \
  if [ "$$status" = 1 ]; then echo "$@: the changed operator was found"; \
  else echo "$@: FAIL, the changed operator went unfound (eqcheck exit $$status)"; exit 1; fi
endef

# pk_valid rises within a few cycles of reset.
rtl-equiv-13-fault:
	$(call rtl_equiv_fault,fault_pk_valid,tests/faults/release13_pk_valid.patch)

# The space flag differs only once the FIFO holds 252 words. The checker
# names in_space as the suspect but finds no run that reaches it, and ends
# in INCONCLUSIVE (exit 2) after about 24 minutes, so this target fails.
rtl-equiv-13-fault-space:
	$(call rtl_equiv_fault,fault_space,tests/faults/release13_space_limit.patch)
