source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# PLACEMENT
# The timing-driven placer can join an inverter pair on a kept column's net,
# whose name the spare stage looks for, so those nets are left alone while
# it runs.
set kept_columns [get_nets $keep_column_nets]
set_dont_touch $kept_columns
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The ECO revision masks the previous-row columns at the kept nets, so the
# 133 MHz base keeps them to the end, or the later repairs may rebuild the
# runs' logic from the tag registers past them (make column-cones). Where
# no ECO follows, the repairs may buffer them: kept to the end, the 150 MHz
# grade ended 0.06 ns later.
set eco_base_period 7.5
if {$variant ne "base" || abs([get_property [get_clocks clk] period] - $eco_base_period) > 0.001} {
  unset_dont_touch $kept_columns
}
global_connect

# CHECKS
estimate_parasitics -placement
report_stage_timing global_place
check_constraints global_place
check_macros
check_supplies
save_stage global_place
