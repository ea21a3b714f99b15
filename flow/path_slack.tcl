source [file join [file dirname [info script]] common.tcl]

# Setup slack of every endpoint within reach of the clock, from a stage's
# database: extracted parasitics where the stage wrote them, estimated ones
# otherwise. An endpoint's line names its worst path's startpoint.
set stage $::env(PATH_STAGE)
load_corners $stage
set ::clock_tree_built [expr {$stage ni {floorplan power_grid scan_swap global_place spares scan_stitch detail_place}}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {[file exists $results/$stage.slow.spef]} {
  read_spef -corner slow $results/$stage.slow.spef
  read_spef -corner fast $results/$stage.fast.spef
} elseif {$stage in {global_route detail_route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
set window 0.5
set out [open $::env(PATH_OUT) w]
puts $out "# $stage, setup at the slow corner, clock period [get_property [get_clocks clk] period] ns"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack] {
  puts $out [format "%.3f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_worst_slack -max
report_tns
