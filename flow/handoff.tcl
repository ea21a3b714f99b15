set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

# LOADING
# Each session loads one corner. With both loaded, the fast timing model took
# the slow corner's minimum period (7.28 ns in place of 2.95 ns).
lassign [dict get $timing_corners $corner] cell_corner macro_corner
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
if {"readback" in $views} {
  read_verilog $out/clenc.v
  link_design clenc
} else {
  read_db $results/final.odb
}
read_spef $out/clenc_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# SLACK
set report $::env(HANDOFF_REPORT)
report_worst_slack -max -digits 4 > $report
report_worst_slack -min -digits 4 >> $report
report_tns -digits 4 >> $report
check_setup -verbose >> $report
report_parasitic_annotation >> $report

# PARASITICS
# Drivers of open nets, such as unused SRAM outputs, have no parasitics, and
# the outputs of unused spares have no net at all. A driver with loads and
# without them means a SPEF of another layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[string first / $name] >= 0 && [[sta::sta_to_db_pin $driver] getNet] eq "NULL"} continue
  set net [get_nets -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
set file [open $report a]
puts $file "loaded drivers without parasitics [llength $bare] [lrange $bare 0 9]"
close $file

# VIEWS
if {"sdc" in $views} {
  write_sdc $out/clenc_$mode.sdc
}
if {"model" in $views} {
  write_timing_model -corner $corner -library_name clenc_$cell_corner $out/clenc_$corner.lib
}
if {"lef" in $views} {
  write_abstract_lef $out/clenc.lef
}
if {"netlist" in $views} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  write_verilog -remove_cells $fill_cells $out/clenc.v
}
