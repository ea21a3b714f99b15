source [file join [file dirname [info script]] common.tcl]

# LAYOUT
# The edited DEF with the routed nets spliced in, read at both corners.
define_corners {*}[dict keys $timing_corners]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
dict for {name views} $timing_corners {
  lassign $views cell_corner macro_corner
  read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macro_masters {
    read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
}
read_def $results/eco_spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# CHECKS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/eco.antennas.rpt]
puts "antenna violations: $antenna_nets"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets left without wires: $unrouted"
if {$unrouted} {
  fail "$unrouted nets have no wires"
}
check_macros
check_supplies 1

# FINAL VIEWS
save_stage final
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# TIMING
report_extracted_timing final
check_constraints final
