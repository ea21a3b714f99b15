source [file join [file dirname [info script]] common.tcl]
# From the tree on, results depend on the thread count, so it is pinned.
set_thread_count 4

# LOADING
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corner_libraries]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
dict for {name views} $corner_libraries {
  lassign $views cell_corner macro_corner
  read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macro_masters {
    set lib $platform/lib/${macro}_$macro_corner.lib
    if {![file exists $lib]} {
      set lib $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
    read_liberty -corner $name $lib
  }
}
read_db $results/global_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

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
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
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
# Slow timing takes the extracted capacitance 12% up and fast timing 12%
# down, the spread of the kit's other extraction rules.
set rc_spread {slow 1.12 fast 0.88}
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/detail_route.spef
set file [open $results/detail_route.spef]
set parasitics [read $file]
close $file
dict for {corner scale} $rc_spread {
  set file [open $results/detail_route.$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $parasitics]
  close $file
  read_spef -corner $corner $results/detail_route.$corner.spef
}
report_stage_timing detail_route
foreach corner [dict keys $corner_libraries] {
  foreach {check delay} {setup max hold min} {
    puts "$corner $check:"
    report_checks -scenes $corner -path_delay $delay -format slack_only
  }
}
check_constraints detail_route
