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

# READ REGISTERS
# The derivative's 512x32 reads too late for its data to travel, so each
# skid register and the gate in front of it go beside their read data pin,
# one row per slot out from the macro's pin edge, and the legalizer spreads
# them.
if {[info exists fifo_read_pins]} {
  set block [ord::get_db_block]
  set row [ord::microns_to_dbu 3.78]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_out_fifo\.skid\[(\d+)\]\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> slot bit]} continue
    set half [expr {$bit < 32 ? "lo" : "hi"}]
    set macro [$block findInst u_out_fifo.u_fifo_$half.u_sram]
    set box [[$macro findITerm "A_DOUT\[[expr {$bit % 32}]\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro_box [$macro getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    if {[$box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + $halo + $slot * $row}]
    } else {
      set y [expr {[$macro_box yMin] - $halo - ($slot + 1) * $row}]
    }
    set gate [[[$inst findITerm D] getNet] getFirstOutput]
    foreach cell [list $inst [$gate getInst]] {
      $cell setLocation $x $y
    }
    incr moved
  }
  puts "read registers moved to their pins: $moved"
}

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
