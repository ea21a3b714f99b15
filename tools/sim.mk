# SIMULATION
# Four-state runs from a file list. Arguments: file list, top, plusargs.
# Specify blocks are off because no delays are annotated, and the memory
# models' timing checks would otherwise fire on zero-delay edges.
SIMULATE = poppy sim --seed 1 -nospecify --threads 2 -f $(1) --top $(2) $(3)

# NETLIST FROM A STAGE DATABASE
# Arguments: database, netlist. Unlike the equivalence netlist, this one keeps
# the scan outputs.
WRITE_NETLIST = mkdir -p $(dir $(2)) \
  && printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(1)) $(abspath $(2)) > $(2).tcl \
  && timeout 600 laypnr -threads 2 -exit $(2).tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# RANDOM START
# The design starts from random register values. Arguments: file list, top,
# seed of the start state, plusargs.
SIMULATE_RANDOM_START = poppy sim --seed 1 -nospecify --threads 2 -f $(1) --top $(2) \
  --two-state=random:$(3) --two-state-module clenc $(4)

# ACTIVITY DUMP
# A run that dumps every signal of the design. Arguments: file list, top,
# dump file, plusargs.
SIMULATE_DUMP = poppy sim --seed 1 -nospecify --threads 4 -f $(1) --top $(2) -vcd $(3) $(4)
