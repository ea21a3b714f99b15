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

# An allowance for metal fill, which the database does not hold, scales
# the wire capacitance of the slow corner.
set allowance [expr {[info exists ::env(PATH_FILL_ALLOWANCE)] ? $::env(PATH_FILL_ALLOWANCE) : 0.0}]
if {[file exists $results/$stage.slow.spef]} {
  set slow_spef $results/$stage.slow.spef
  if {$allowance > 0} {
    set file [open $slow_spef]
    set parasitics [read $file]
    close $file
    if {![regexp {\*C_UNIT ([0-9.]+) PF} $parasitics -> unit]} {
      fail "$slow_spef has no capacitance unit"
    }
    set slow_spef $reports/$stage.slow_fill.spef
    set file [open $slow_spef w]
    puts -nonewline $file [string map [list "*C_UNIT $unit PF" "*C_UNIT [expr {$unit * (1.0 + $allowance)}] PF"] $parasitics]
    close $file
    puts "wire capacitance at the slow corner scaled by [expr {1.0 + $allowance}] for fill"
  }
  read_spef -corner slow $slow_spef
  read_spef -corner fast $results/$stage.fast.spef
} elseif {$stage in {global_route detail_route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
set window 0.5
set out [open $::env(PATH_OUT) w]
puts $out "# $stage, fill allowance $allowance, setup at the slow corner, clock period [get_property [get_clocks clk] period] ns"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack] {
  puts $out [format "%.3f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_worst_slack -max
report_tns
