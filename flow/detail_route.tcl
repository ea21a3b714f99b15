source [file join [file dirname [info script]] common.tcl]

load_corners global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_max_transition $repair_max_slew [current_design]

# ROUTE
set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -output_drc $reports/detail_route.drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Diodes placed now need one more pass of the router.
set diode_cell sg13g2_antennanp
set antenna_nets [check_antennas -report_file $reports/detail_route.antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas $diode_cell
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
}

# The router's own steps after the route: timing repair on extracted wires,
# and the mending of any markers left.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# CHECKS
set antenna_nets [check_antennas -report_file $reports/detail_route.antennas.rpt]
puts "antenna violations: $antenna_nets"
set file [open $reports/detail_route.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations: $markers"
check_macros
check_supplies
# The database is saved ahead of extraction, which drops the router's
# patches.
save_stage detail_route

# TIMING
report_extracted_timing detail_route
check_constraints detail_route
