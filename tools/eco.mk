# FUNCTIONAL ECO
# The ECO stage runs under --no-guess, with the end checks of a routed
# layout.
ECO_STAGE = laypnr --no-guess -threads $(THREADS) -exit tools/eco_stage.tcl
ECO_TOOL_FILES = tools/eco.mk tools/eco_stage.tcl

# EQUIVALENCE
# Two proofs, each passing on exit 0 alone. The spare flop that holds the
# new bit takes the name of its register in the patched synthesis in the
# checker's copy of the ECO netlist, so that the two are paired by name. The patched RTL against its
# synthesis, with the synthesis stages as hints, as for the base; then that
# synthesis against the netlist of the ECO database, without the scan
# outputs. The direct proof of a routed netlist against the RTL gave no
# answer on the base's routed netlist either ("INCONCLUSIVE (exit 2):
# no-proof no relation between the registers was found", after 530 to
# 580 s), while each of the two steps takes seconds. The checker runs in the
# real build folder with its inputs one level below. A wrong copy of the RTL
# (ECO_FAULT) has its jobs and logs in its own folder.
ECO_EQUIV_DIR = $(realpath build)/$(patsubst build/%,%,$(ECO_COPY_DIR))/equiv
RTL_REFERENCE = gatesyn ref --top clenc -G CT_ENTRIES=$(CT_ENTRIES) $(addprefix --lib ,$(KIT_LIBS))
NETLIST_REFERENCE = gatesyn ref --top clenc --remove-port scan_out $(addprefix --lib ,$(KIT_LIBS))

# Arguments: job folder, log name.
define eco_equiv_job
sed -e "s|@LIBS@|$(shell echo $(KIT_LIBS) | tr ' ' ',')|" tools/equiv.yaml > $(1)/job.yaml
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/findings.txt; then \
  sed -i 's/^golden_x: free/golden_x: dont_care/' $(1)/job.yaml; fi
test -d $(1)/inputs/stages || sed -i '/^hints:/d' $(1)/job.yaml
cd $(1) && $(LIMIT) eqcheck --config job.yaml > $(abspath $(ECO_COPY_LOGS))/$(2).log 2>&1; \
  status=$$?; printf '%s: ' $(2); tail -1 $(abspath $(ECO_COPY_LOGS))/$(2).log | cut -c1-200; exit $$status
endef

define CHECK_ECO_EQUIVALENCE
rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/synthesis/inputs $(ECO_EQUIV_DIR)/layout/inputs
$(LIMIT) $(RTL_REFERENCE) --findings $(ECO_EQUIV_DIR)/synthesis/inputs/findings.txt \
  -o $(ECO_EQUIV_DIR)/synthesis/inputs/reference.v $(ECO_RTL_FILES) \
  > $(ECO_COPY_LOGS)/equiv_reference.log 2>&1 || { tail -20 $(ECO_COPY_LOGS)/equiv_reference.log; exit 1; }
cp $(ECO_SYNTH)/clenc.v $(ECO_EQUIV_DIR)/synthesis/inputs/netlist.v
cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV_DIR)/synthesis/inputs/stages
$(call eco_equiv_job,$(ECO_EQUIV_DIR)/synthesis,equiv_synthesis)
$(LIMIT) $(NETLIST_REFERENCE) --findings $(ECO_EQUIV_DIR)/layout/inputs/findings.txt \
  -o $(ECO_EQUIV_DIR)/layout/inputs/reference.v $(ECO_SYNTH)/clenc.v \
  > $(ECO_COPY_LOGS)/equiv_synthesis_reference.log 2>&1 || { tail -20 $(ECO_COPY_LOGS)/equiv_synthesis_reference.log; exit 1; }
LAYOUT_DB=$(abspath $(ECO_RESULTS))/final.odb NETLIST_OUT=$(ECO_EQUIV_DIR)/layout/inputs/netlist.v \
  $(LIMIT) laypnr -threads $(THREADS) -exit tools/write_netlist.tcl > $(ECO_COPY_LOGS)/equiv_netlist.log 2>&1 \
  || { tail -20 $(ECO_COPY_LOGS)/equiv_netlist.log; exit 1; }
register=$$(grep -o '\\u_labeler\.no_diagonal_q[$$][^ ]*' $(ECO_SYNTH)/clenc.v | head -1); \
  test -n "$$register" -a -n "$(ECO_REGISTER)" || { echo "eco-equiv: no register to pair"; exit 1; }; \
  sed -i "s/ $(ECO_REGISTER) (/ $$(printf '%s' "$$register" | sed 's/[\\$$]/\\&/g')  (/" $(ECO_EQUIV_DIR)/layout/inputs/netlist.v; \
  grep -c "no_diagonal_q[$$]" $(ECO_EQUIV_DIR)/layout/inputs/netlist.v
$(call eco_equiv_job,$(ECO_EQUIV_DIR)/layout,equiv_layout)
endef
