# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# Each stage runs under --no-guess, so that a constraint that matches nothing
# or a value taken by default stops it.
PLACE_AND_ROUTE = laypnr --no-guess -threads $(THREADS) -exit tools/stage.tcl

# The stages from the clock tree on run in a wrapper whose end checks cover
# the tree and the routing, with the hooks that carry the router's own
# options and commands.
ROUTE_STAGE = laypnr --no-guess -threads $(THREADS) -exit tools/post_stage.tcl
ROUTE_HOOKS = PRE_CTS_TCL=tools/post_cts.tcl POST_DETAIL_ROUTE_TCL=tools/post_detail_route.tcl
ROUTE_TOOL_FILES = tools/post_stage.tcl tools/post_cts.tcl tools/post_detail_route.tcl

# PATH CLASSES
TIME_PATHS = laypnr -threads $(THREADS) -exit flow/path_slack.tcl

# MACRO CLOCKS
MACRO_CLOCKS = laypnr -threads $(THREADS) -exit flow/macro_clock.tcl

# POWER ESTIMATE
ESTIMATE_POWER = laypnr -threads $(THREADS) -exit flow/power.tcl

# EQUIVALENCE
KIT_LIBS := $(shell echo 'source flow/settings.tcl; puts "$$cell_lib $$macro_libs"' | FLOW_VARIANT=$(FLOW_VARIANT) tclsh)
REFERENCE = gatesyn ref --top clenc -G CT_ENTRIES=$(CT_ENTRIES) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out $(addprefix --lib ,$(KIT_LIBS))

# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real build folder with its inputs one level below. Where the RTL leaves
# a value open, the netlist may take any value there. EQUIV_STAGE names the
# stage database whose netlist is proved, and EQUIV_NAME the folder and logs.
EQUIV_STAGE = scan_stitch
EQUIV_NAME = equiv
EQUIV_DIR = $(realpath $(BUILD))/$(EQUIV_NAME)
define CHECK_EQUIVALENCE
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
LAYOUT_DB=$(abspath $(RESULTS))/$(EQUIV_STAGE).odb NETLIST_OUT=$(EQUIV_DIR)/inputs/netlist.v \
  $(LIMIT) laypnr -threads $(THREADS) -exit tools/write_netlist.tcl > $(LOGS)/$(EQUIV_NAME)_netlist.log 2>&1 \
  || { tail -20 $(LOGS)/$(EQUIV_NAME)_netlist.log; exit 1; }
$(LIMIT) $(REFERENCE) --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL) \
  > $(LOGS)/$(EQUIV_NAME)_reference.log 2>&1 || { tail -20 $(LOGS)/$(EQUIV_NAME)_reference.log; exit 1; }
cp -r $(RESULTS)/stages $(EQUIV_DIR)/inputs/stages
sed -e "s|@LIBS@|$(shell echo $(KIT_LIBS) | tr ' ' ',')|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/inputs/findings.txt; then \
  sed -i 's/^golden_x: free/golden_x: dont_care/' $(EQUIV_DIR)/job.yaml; fi
cd $(EQUIV_DIR) && $(LIMIT) eqcheck --config job.yaml > $(abspath $(LOGS))/$(EQUIV_NAME).log 2>&1; \
  status=$$?; tail -5 $(abspath $(LOGS))/$(EQUIV_NAME).log; exit $$status
endef

TOOL_FILES = tools/flow.mk tools/synth.tcl tools/stage.tcl
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; eqcheck --version)
