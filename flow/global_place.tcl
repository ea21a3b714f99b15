source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# PLACEMENT
# The kept column nets are the only way from the previous-row columns into
# the runs registers, which a metal-only revision of the join masks at one
# place (make column-cones). They are left alone from here to the end: the
# timing-driven placer can join an inverter pair on them, whose name the
# spare stage looks for, and the later repairs can rebuild the runs' logic
# from the tag registers past them.
set kept_columns [get_nets $keep_column_nets]
set_dont_touch $kept_columns
global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# CHECKS
estimate_parasitics -placement
report_stage_timing global_place
check_constraints global_place
check_macros
check_supplies
save_stage global_place
