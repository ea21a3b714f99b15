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
read_db $results/detail_route.odb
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
# Slow timing takes the extracted capacitance 12% up and fast timing 12%
# down, the spread of the kit's other extraction rules.
set rc_spread {slow 1.12 fast 0.88}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
set file [open $results/final.spef]
set parasitics [read $file]
close $file
dict for {corner scale} $rc_spread {
  set file [open $results/final.$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $parasitics]
  close $file
  read_spef -corner $corner $results/final.$corner.spef
}
report_stage_timing final
foreach corner [dict keys $corner_libraries] {
  foreach {check delay} {setup max hold min} {
    puts "$corner $check:"
    report_checks -scenes $corner -path_delay $delay -format slack_only
  }
}
check_constraints final
