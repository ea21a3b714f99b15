set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set_thread_count $threads

# LOADING
proc read_kit {} {
  global tech_lef cell_lef cell_lib macro_lefs macro_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global flow_dir platform
  set sdc [file dirname $flow_dir]/constraints/clenc_func.sdc
  if {[info exists ::env(FLOW_FUNC_SDC)]} {
    set sdc $::env(FLOW_FUNC_SDC)
  }
  read_sdc $sdc
  source $platform/setRC.tcl
}

proc load_stage {stage} {
  global results
  read_kit
  read_db $results/$stage.odb
  read_constraints
}

# From the clock tree on, a stage reads both timing corners.
proc load_corners {stage} {
  global tech_lef cell_lef macro_lefs macro_masters platform kit timing_corners results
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
  read_db $results/$stage.odb
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
}

# LABELER REGION
# The line-buffer column, the sparse strip east of it, and the box of the
# labeler's own cells, in database units: xMin yMin xMax yMax.
proc labeler_region {} {
  global labeler_macros labeler_cells macro_halo labeler_width north_strip
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $labeler_macros [$inst getName]]} {
      set right [expr {max($right, [[$inst getBBox] xMax])}]
    }
  }
  if {$right == 0} {
    fail "no line buffer matches $labeler_macros"
  }
  set region [list [$core xMin] [$core yMin] \
    [expr {$right + [ord::microns_to_dbu $macro_halo] + [ord::microns_to_dbu $labeler_width]}] \
    [expr {[$core yMax] - [ord::microns_to_dbu $north_strip]}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $labeler_cells [$inst getName]]} continue
    set box [$inst getBBox]
    lassign $region left bottom right top
    set region [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
  return $region
}

# CHECKS
proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

# Every endpoint must be timed and every port must have its budget.
proc check_constraints {stage} {
  global reports
  set report $reports/$stage.check_setup.rpt
  check_setup -verbose > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    fail "check_setup found gaps in the constraints, see $report"
  }
}

# Macros stay in R0 or MX, on the manufacturing grid, inside the core and
# clear of one another.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      fail "$name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} { fail "$name is off the manufacturing grid" }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $boxes] != 40} {
    fail "expected 8 macros, found [expr {[llength $boxes] / 5}]"
  }
}

# Every supply pin must sit on its net, and each net must form one grid.
# Before legal placement the cells do not touch the rails yet, so only the
# grid itself is checked then.
proc check_supplies {{legal 0}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  set stage [expr {$legal ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$stage
  check_power_grid -net VSS {*}$stage
}

# REPORTS
proc report_stage_timing {stage} {
  global reports
  set report $reports/$stage.timing.rpt
  report_worst_slack -max > $report
  report_tns >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay max -format end -group_path_count 20 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  report_worst_slack -max
  report_tns
}

proc report_corner_slack {} {
  global timing_corners
  foreach corner [dict keys $timing_corners] {
    foreach {check delay} {setup max hold min} {
      puts "$corner $check:"
      report_checks -scenes $corner -path_delay $delay -format slack_only
    }
  }
}

# Slow timing takes the extracted capacitance 12% up and fast timing 12%
# down, the spread of the kit's other extraction rules.
proc report_extracted_timing {stage} {
  global results rcx_rules
  set rc_spread {slow 1.12 fast 0.88}
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/$stage.spef
  set file [open $results/$stage.spef]
  set parasitics [read $file]
  close $file
  dict for {corner scale} $rc_spread {
    set file [open $results/$stage.$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $parasitics]
    close $file
    read_spef -corner $corner $results/$stage.$corner.spef
  }
  report_stage_timing $stage
  report_corner_slack
}
