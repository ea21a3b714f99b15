source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports leaves out
# the inputs that the constraints hold by case analysis, so scan_mode and
# scan_en get theirs by hand.
buffer_ports -buffer_cell $port_buffer
foreach port $case_ports {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
# The legalizer and check_placement take a partial blockage for a full one,
# so the density caps are lifted once global placement has honoured them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
report_stage_timing detail_place
check_constraints detail_place
check_macros
check_supplies 1
save_stage detail_place
write_def $results/detail_place.def
