# The router's netlist update proves the nets that still serve equal by SAT,
# and builds the rest from the new netlist.
set changed_nets [update_netlist $patched_scan]
puts "nets with other pins: $changed_nets"
