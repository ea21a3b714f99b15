source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $design
read_constraints
check_constraints floorplan

set block [ord::get_db_block]
proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {dbu} { ord::dbu_to_microns $dbu }

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# OUTLINE
# The core holds the cells with scan and the macros at the starting
# utilization, three times as wide as tall, in whole rows and sites. A
# variant with a set width (core_sites) takes its rows from the area alone.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set core_area [expr {($outline_cell_area + $macro_area) / $core_utilization}]
if {[info exists core_sites]} {
  set sites $core_sites
  set rows [expr {round($core_area / ($sites * $site_width) / $row_height)}]
} else {
  set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
  set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: core %.2f x %.2f um, macros %.0f um2, cells %.0f um2" \
  $core_width $core_height $macro_area $outline_cell_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# MACROS
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    fail "[$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
  }
}

# Line buffers: a column on the west edge, each pair facing its channel.
set lb_a0 [find_macro *u_lb_a0*]
set lb_b0 [find_macro *u_lb_b0*]
set lb_a1 [find_macro *u_lb_a1*]
set lb_b1 [find_macro *u_lb_b1*]
set lb_width [[$lb_a0 getMaster] getWidth]
set lb_height [[$lb_a0 getMaster] getHeight]
set y $core_bottom
place_fixed $lb_a0 $core_left $y MX
set channel_low_bottom [expr {$y + $lb_height}]
set y [expr {$channel_low_bottom + [dbu $channel_low]}]
place_fixed $lb_b0 $core_left $y R0
set y [expr {$y + $lb_height}]
place_fixed $lb_a1 $core_left $y MX
set channel_high_bottom [expr {$y + $lb_height}]
set y [expr {$channel_high_bottom + [dbu $channel_high]}]
place_fixed $lb_b1 $core_left $y R0
set lb_right [expr {$core_left + $lb_width}]

# FIFO pair in the south-east corner, facing its channel. In the
# north-east corner the pair stands back to back under the north strip
# instead: the upper macro faces the strip and the output registers, the
# lower one the packer, and channel_fifo is the gap between them.
set fifo_lo [find_macro *u_fifo_lo*]
set fifo_hi [find_macro *u_fifo_hi*]
set fifo_width [[$fifo_lo getMaster] getWidth]
set fifo_height [[$fifo_lo getMaster] getHeight]
set fifo_left [expr {$core_right - $fifo_width}]
set fifo_bottom $core_bottom
set fifo_facing 1
if {[info exists fifo_corner] && $fifo_corner eq "north-east"} {
  set fifo_bottom [expr {$core_top - [dbu $north_strip] - 2 * $fifo_height - [dbu $channel_fifo]}]
  set fifo_bottom [expr {$fifo_bottom - $fifo_bottom % [dbu 0.01]}]
  set fifo_facing 0
}
place_fixed $fifo_lo $fifo_left $fifo_bottom [expr {$fifo_facing ? "MX" : "R0"}]
set channel_fifo_bottom [expr {$fifo_bottom + $fifo_height}]
set fifo_hi_bottom [expr {$channel_fifo_bottom + [dbu $channel_fifo]}]
place_fixed $fifo_hi $fifo_left $fifo_hi_bottom [expr {$fifo_facing ? "R0" : "MX"}]
set fifo_top [expr {$fifo_hi_bottom + $fifo_height}]

# Count and code pair west of the escape channel, both ending at its edge.
# Where the FIFO pair stands in the north, the pair keeps its place by
# code_east_gap.
set count [find_macro *u_count*]
set codes [find_macro *u_codes*]
set escape_left [expr {$fifo_left - [dbu $channel_escape]}]
if {[info exists code_east_gap]} {
  set escape_left [expr {$core_right - [dbu $code_east_gap]}]
}
set count_left [expr {$escape_left - [[$count getMaster] getWidth]}]
set codes_left [expr {$escape_left - [[$codes getMaster] getWidth]}]
place_fixed $count $count_left $core_bottom MX
set channel_code_bottom [expr {$core_bottom + [[$count getMaster] getHeight]}]
set codes_bottom [expr {$channel_code_bottom + [dbu $channel_code]}]
place_fixed $codes $codes_left $codes_bottom R0

foreach inst [list $lb_a0 $lb_b0 $lb_a1 $lb_b1 $count $codes $fifo_lo $fifo_hi] {
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  if {[[$inst getBBox] yMax] > $core_top - [dbu $north_strip]} {
    fail "[$inst getName] reaches into the north strip"
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
if {$lb_right >= [expr {min($count_left, $codes_left)}]} {
  fail "the line-buffer column runs into the code pair"
}

# CHANNELS
# Partial blockages cap the cell density where the macro pins need room for
# wires and hold buffers.
proc cap_density {name box percent} {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [um $x0] [um $y0] [um $x1] [um $y1]] -max_density $percent
  puts [format "%s: %.1f x %.1f um at %d%%" $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $percent]
}
set channel_low_top [expr {$channel_low_bottom + [dbu $channel_low]}]
set channel_high_top [expr {$channel_high_bottom + [dbu $channel_high]}]
cap_density "channel L" [list $core_left $channel_low_bottom $lb_right $channel_low_top] $channel_density
cap_density "channel H" [list $core_left $channel_high_bottom $lb_right $channel_high_top] $channel_density
cap_density "code channel" [list $codes_left $channel_code_bottom $escape_left $codes_bottom] $channel_density
if {$fifo_facing} {
  cap_density "FIFO channel" [list $fifo_left $channel_fifo_bottom $core_right $fifo_hi_bottom] $channel_density
}
if {$fifo_bottom == $core_bottom} {
  set escape_top [expr {$fifo_top + [dbu $escape_overhang]}]
  cap_density "escape channel" [list $escape_left $core_bottom $fifo_left $escape_top] $escape_density
}

# The labeler beside the line buffers is kept sparse for a later functional
# change of the join.
set labeler_left [expr {$lb_right + [dbu $macro_halo]}]
set labeler_right [expr {$labeler_left + [dbu $labeler_width]}]
if {$labeler_right > $codes_left - [dbu $macro_halo]} {
  fail "the labeler region runs into the code pair"
}
cap_density "labeler" [list $labeler_left $core_bottom $labeler_right [expr {$core_top - [dbu $north_strip]}]] $labeler_density

# PINS
proc place_edge_pins {names edge start} {
  global pin_layer_vertical pin_pitch track_pitch_x
  set die [[ord::get_db_block] getDieArea]
  set y [um [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  set x $start
  foreach name $names {
    set track [expr {round($x / $track_pitch_x) * $track_pitch_x}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track $y] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

set west {}
set east {}
set file [open $north_pin_order]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line group name
  lappend $group $name
}
close $file
place_edge_pins $west north [expr {[um $core_left] + $north_west_start}]
place_edge_pins $east north [expr {[um $core_right] - $north_east_end - ([llength $east] - 1) * $pin_pitch}]

# South pins sit midway along the free stretch between the line buffers and
# the count macro.
set stretch_middle [expr {([um $lb_right] + [um $count_left]) / 2}]
set south_start [expr {$stretch_middle - ([llength $south_pins] - 1) * $pin_pitch / 2}]
place_edge_pins $south_pins south $south_start

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  fail "pins without a place: $unplaced"
}

check_macros
save_stage floorplan
