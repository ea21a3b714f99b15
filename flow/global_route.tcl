source [file join [file dirname [info script]] common.tcl]

load_corners cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# LAYERS
# TopMetal1 carries the supply straps and TopMetal2 is left to the chip.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
# Crowding Metal2 and Metal3 slows the detailed router most, so global
# routing leaves them more room than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15

# ROUTE
global_route -congestion_report_file $reports/global_route.congestion.rpt
estimate_parasitics -global_routing
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup repair keeps the logic as it is here: cones rebuilt on global routes
# came out up to 3 ns slower once timed in full.
# The global routes underestimate long nets to the code macro's pins, which
# came out 1% over the capacitance limit once extracted, so the design rules
# are repaired with a margin. With the gated tree a repair buffer at 10%
# still ended at its limit after detailed routing, so the margin is 15%.
# The metal fill drawn into the GDS adds capacitance that the database does
# not hold. A gate of little drive on a long wire, with a slew of 1 ns or
# more, loses tenths of a ns to it, so repair keeps slews within
# repair_max_slew, below Liberty's limit.
set capacitance_margin 15
set_max_transition $repair_max_slew [current_design]
global_route -start_incremental
repair_design -cap_margin $capacitance_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route.congestion.rpt

# ANTENNAS
set diode_cell sg13g2_antennanp
set antenna_margin 10
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $reports/global_route.antennas.rpt]
puts "antenna violations left for the detailed router: $antenna_nets"

# CHECKS
estimate_parasitics -global_routing
report_stage_timing global_route
report_corner_slack
check_constraints global_route
check_macros
check_supplies
save_stage global_route
