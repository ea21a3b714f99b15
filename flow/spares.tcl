source [file join [file dirname [info script]] common.tcl]

load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# PLACES
# Dense groups over the roots of the kept columns and over the step
# registers that the configuration decode reads, then a grid over the rest
# of the labeler's region and one over the rest of the core.

proc column_root {net} {
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match {sg13g2_inv_*} [[$driver getMaster] getName]] &&
        ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set roots {}
foreach net [$block getNets] {
  if {[regexp {^u_labeler\.next_tag_present\[(\d+)\]$} [string map {\\ {}} [$net getName]] - column]} {
    lassign [[column_root $net] getLocation] x y
    lappend roots [list $x $y]
  }
}
if {[llength $roots] != 18} {
  fail "[llength $roots] of the 18 kept columns were found"
}

# Roots more than 100 um apart in x, like the step registers below, fall
# into separate clusters, and each cluster gets a group for every two.
proc clusters {places} {
  set clusters {}
  set cluster {}
  foreach place [lsort -integer -index 0 $places] {
    if {[llength $cluster] && [lindex $place 0] - [lindex $cluster end 0] > [dbu 100]} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $place
  }
  lappend clusters $cluster
  return $clusters
}

proc cluster_groups {kind points size} {
  global places
  foreach cluster [clusters $points] {
    set cluster [lsort -integer -index 1 $cluster]
    set count [expr {($size - 1 + [llength $cluster]) / $size}]
    for {set group 0} {$group < $count} {incr group} {
      set members [lrange $cluster [expr {$group * [llength $cluster] / $count}] \
        [expr {($group + 1) * [llength $cluster] / $count - 1}]]
      set x 0
      set y 0
      foreach place $members {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
      }
      lappend places [list $kind [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
  }
}

set places {}
cluster_groups column $roots 2
set centre_x 0
set centre_y 0
foreach root $roots {
  incr centre_x [lindex $root 0]
  incr centre_y [lindex $root 1]
}
lappend places [list column [expr {$centre_x / 18}] [expr {$centre_y / 18}]]

# The step registers that the configuration decode reads, four to a group.
set steps {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {([regexp {^u_labeler\.step_q\[(\d+)\]} $name - bit] && ($bit <= 14 || $bit >= 169)) ||
      [string match {u_labeler.step_valid_q*} $name]} {
    lappend steps [$inst getLocation]
  }
}
if {[llength $steps] != 19} {
  fail "[llength $steps] of the 19 step registers of the decode were found"
}
cluster_groups step $steps $spare_step_group_size

lassign [labeler_region] region_left region_bottom region_right region_top
proc grid {kind left bottom right top columns rows} {
  global places
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend places [list $kind \
        [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $columns)}] \
        [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $rows)}]]
    }
  }
}
grid labeler $region_left $region_bottom $region_right $region_top {*}$spare_labeler_grid
grid core $region_right [$core yMin] [$core xMax] [$core yMax] {*}$spare_core_grid

# A place on a macro or its halo moves to the nearest place north or south
# of a macro where the group's block is clear of every macro and halo,
# which may be a channel between two macros.
set width [dbu $spare_block_width]
set height [expr {$spare_block_rows * 3780}]
set halo [dbu $macro_halo]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
# A channel that the read registers fill is kept free of groups too, as if
# its pair were one macro.
if {[info exists spare_free_pair]} {
  set pair [lmap pattern $spare_free_pair {
    set found ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { set found [$inst getBBox] }
    }
    if {$found eq ""} { fail "no macro $pattern for the spare groups to keep clear of" }
    set found
  }]
  lassign $pair first second
  lappend macros [list \
    [expr {min([$first xMin], [$second xMin])}] [expr {min([$first yMin], [$second yMin])}] \
    [expr {max([$first xMax], [$second xMax])}] [expr {max([$first yMax], [$second yMax])}]]
}
proc clear {x y} {
  global macros core width height halo
  if {$y - $height / 2 < [$core yMin] || $y + $height / 2 > [$core yMax]} {
    return 0
  }
  foreach box $macros {
    lassign $box x_min y_min x_max y_max
    if {$x + $width / 2 > $x_min - $halo && $x - $width / 2 < $x_max + $halo &&
        $y + $height / 2 > $y_min - $halo && $y - $height / 2 < $y_max + $halo} {
      return 0
    }
  }
  return 1
}

proc clear_of_macros {x y} {
  global macros core width height halo
  set x [expr {min(max($x, [$core xMin] + $width / 2), [$core xMax] - $width / 2)}]
  if {[clear $x $y]} {
    return [list $x $y]
  }
  set best ""
  foreach box $macros {
    lassign $box x_min y_min x_max y_max
    foreach candidate [list [expr {$y_max + $halo + $height / 2 + 3780}] \
                            [expr {$y_min - $halo - $height / 2 - 3780}]] {
      if {[clear $x $candidate] && ($best eq "" || abs($candidate - $y) < abs($best - $y))} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    fail "no place clear of the macros near [expr {$x / 1000}] [expr {$y / 1000}] um"
  }
  return [list $x $best]
}

# GROUPS
# Cells start spread over a block around the group's place, every other
# slot left for the legalizer.
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set clock [[[$block findInst u_reset.hold_q\$_DFF_P_] findITerm CLK] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
  fail "no clock or scan enable net for the spare flops"
}

set report [open $reports/spares.rpt w]
set spares {}
set group 0
foreach place $places {
  lassign $place kind x y
  lassign [clear_of_macros $x $y] x y
  set prefix [format spare_%02d $group]
  puts $report [format "group %s %s %.2f %.2f" $prefix $kind [um $x] [um $y]]

  set cells {}
  foreach {master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name [string map {sg13g2_ {}} $master]_$copy
      lappend cells [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    }
  }
  set loads {}
  set ties {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        SCE { $iterm connect $scan_enable }
        SCD {}
        RESET_B { lappend ties high $iterm }
        default { lappend loads $iterm }
      }
    }
    set output [$inst findITerm Q]
    if {$output ne "NULL"} {
      set net [odb::dbNet_create $block [$inst getName].q]
      $output connect $net
      [$inst findITerm SCD] connect $net
    }
  }

  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first $spare_tie_loads} {
    set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo_$index]
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
    incr index
  }
  set tie [odb::dbInst_create $block $tie_high ${prefix}_tiehi_0]
  set net [odb::dbNet_create $block ${prefix}_high_0]
  [$tie findITerm L_HI] connect $net
  foreach {- iterm} $ties {
    $iterm connect $net
  }
  $net setDoNotTouch 1
  lappend cells $tie

  set slot 0
  set left [expr {$x - $width / 2}]
  set bottom [expr {$y - $height / 2}]
  set along 0
  set row 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$along + $cell_width > $width} {
      set along 0
      incr row
    }
    $inst setLocation [expr {$left + $along}] [expr {$bottom + ($row % $spare_block_rows) * 3780}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr along [expr {2 * $cell_width}]
    lappend spares $inst
  }
  incr group
}
global_connect

# FIGURES
set area 0
set by_master {}
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  dict incr by_master [$master getName]
}
set cell_area 0
set centres {}
set centres [lmap place $places { lrange [clear_of_macros [lindex $place 1] [lindex $place 2]] 0 1 }]
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  lassign [$inst getLocation] x y
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
set area_um2 [expr {$area / 1e6}]
puts $report [format "spare groups: %d, cells: %d, area: %.1f um2, %.2f%% of %.0f um2 of other cells" \
  [llength $places] [llength $spares] $area_um2 [expr {100.0 * $area / $cell_area}] [expr {$cell_area / 1e6}]]
dict for {master count} $by_master {
  puts $report "  $master $count"
}
puts $report [format "farthest cell from a group: %s, %.1f um (Manhattan, to the group's place)" \
  $farthest_cell [um $farthest]]
close $report
puts [format "spares: %d groups, %d cells, %.1f um2; farthest cell %.1f um from a group" \
  [llength $places] [llength $spares] $area_um2 [um $farthest]]

# CHECKS
estimate_parasitics -placement
check_constraints spares
check_macros
check_supplies
save_stage spares
