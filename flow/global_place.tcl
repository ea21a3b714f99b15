source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

# CHECKS
estimate_parasitics -placement
report_stage_timing global_place
check_constraints global_place
check_macros
check_supplies
save_stage global_place
