# The tree builder spends skew on timing unless it is bounded, and copies
# gates in the clock network, the clock mux too, unless told not to.
lappend tree_args -max_skew $max_skew -no_gate_clones
