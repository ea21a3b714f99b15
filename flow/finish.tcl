source [file join [file dirname [info script]] common.tcl]

load_corners detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Plain fill cells only, as the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
check_macros
check_supplies
save_stage final
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_abstract_lef $results/final.lef

# TIMING
report_extracted_timing final
check_constraints final
