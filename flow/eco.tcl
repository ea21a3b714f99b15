source [file join [file dirname [info script]] common.tcl]

# BASE
# The routed base is read from its own folder, and every view of the change
# is written to this stage's results.
set eco_results $results
set results $::env(BASE_RESULTS)
load_corners final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $results/final.$corner.spef
}
set results $eco_results

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

set eco_cells_max 150
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set module [string trimright $labeler_cells *]

set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Incremental global routing follows every edit from here on.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15
global_route -start_incremental

# LABELER REGION
# The labeler's part of the floorplan: the line-buffer column, over and
# between whose macros most of its logic sits, the strip beside it that the
# floorplan keeps sparse, and wherever else the labeler's own cells lie.
set line_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $labeler_macros [$inst getName]]} {
    lappend line_buffers $inst
  }
}
if {![llength $line_buffers]} {
  fail "no line buffer matches $labeler_macros"
}
set lb_right [tcl::mathfunc::max {*}[lmap inst $line_buffers { [$inst getBBox] xMax }]]
set core [$block getCoreArea]
set region_left [$core xMin]
set region_right [expr {$lb_right + [dbu $macro_halo] + [dbu $labeler_width]}]
set region_bottom [$core yMin]
set region_top [expr {[$core yMax] - [dbu $north_strip]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match $labeler_cells [$inst getName]]} continue
  set box [$inst getBBox]
  set region_left [expr {min($region_left, [$box xMin])}]
  set region_right [expr {max($region_right, [$box xMax])}]
  set region_bottom [expr {min($region_bottom, [$box yMin])}]
  set region_top [expr {max($region_top, [$box yMax])}]
}
puts [format "labeler region: x %.2f to %.2f um, y %.2f to %.2f um" \
  [um $region_left] [um $region_right] [um $region_bottom] [um $region_top]]

# SPARE SINK
# The leaf kept for the change drives labeler registers only and has a free
# sink. The clock tree stage marks it dont_touch, and of several such leaves
# the nearest to a line buffer serves, then the one with fewer sinks.
proc box_gap {box x y} {
  set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match $labeler_cells [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set leaves [[$iterm getNet] getName] [$iterm getNet]
  }
}
set spare_leaf {}
dict for {name net} $leaves {
  if {[$net getFirstOutput] eq "NULL"} continue
  set sinks 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || ![string match $labeler_cells [$inst getName]]} {
      set sinks 0
      break
    }
    incr sinks
    lassign [$inst getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  if {$sinks == 0 || $sinks >= $leaf_sinks} continue
  set gap [tcl::mathfunc::min {*}[lmap inst $line_buffers {
    box_gap [$inst getBBox] [expr {$x / $sinks}] [expr {$y / $sinks}]
  }]]
  lappend spare_leaf [list [expr {![$net isDoNotTouch]}] $gap $sinks $net]
}
if {![llength $spare_leaf]} {
  fail "no labeler leaf of the clock tree has a free sink"
}
lassign [lindex [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $spare_leaf]]] 0] \
  - gap spare_sinks spare_net
puts [format "spare sink: %s, %d of %d sinks used, %.1f um from a line buffer" \
  [$spare_net getName] $spare_sinks $leaf_sinks [um $gap]]

# HAND CHANGE
# The change is made in the database by hand, from nets of the base that
# carry the signals it needs. Registers are found by RTL name, without the
# suffix that synthesis gives them.
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match $labeler_cells [$inst getName]]} continue
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
  dict set registers $name $inst
}

proc register_net {name pin} {
  global registers module
  if {![dict exists $registers $module$name]} {
    fail "no register $module$name in the base"
  }
  set net [[[dict get $registers $module$name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "$module$name has no net on $pin"
  }
  return $net
}

set present {}
foreach net [$block getNets] {
  if {[regexp {^u_labeler\.next_tag_present\[(\d+)\]$} [string map {\\ {}} [$net getName]] - column]} {
    dict set present $column $net
  }
}
if {[dict size $present] != 18} {
  fail "[dict size $present] of the 18 kept nets next_tag_present were found"
}

set place_margin [dbu 5.0]
proc start_place {inst x y} {
  global region_left region_right region_bottom region_top place_margin
  set master [$inst getMaster]
  set x [expr {min(max($x, $region_left + $place_margin), $region_right - $place_margin - [$master getWidth])}]
  set y [expr {min(max($y, $region_bottom + $place_margin), $region_top - $place_margin - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc driver_place {net} {
  return [[[$net getFirstOutput] getInst] getLocation]
}

set added {}
set added_names {}
proc add_gate {master name pins} {
  global block db added added_names
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "cannot add $name ($master)"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  dict set added_names $name 1
  return $inst
}

# Gates on the way to a register start at the mean place of their drivers.
proc add_logic {master name pins} {
  set inst [add_gate $master $name $pins]
  set x 0
  set y 0
  set drivers 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [driver_place [$iterm getNet]] driver_x driver_y
    incr x $driver_x
    incr y $driver_y
    incr drivers
  }
  start_place $inst [expr {$x / $drivers}] [expr {$y / $drivers}]
  return $inst
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# REGISTER
# The new register starts among the sinks of the spare leaf, so that its
# clock arrives with theirs, and takes the least loaded reset net of those
# sinks.
set leaf_x 0
set leaf_y 0
set reset ""
foreach iterm [$spare_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  incr leaf_x $x
  incr leaf_y $y
  set net [[[$iterm getInst] findITerm RESET_B] getNet]
  if {$net ne "NULL" && ($reset eq "" || [llength [$net getITerms]] < [llength [$reset getITerms]])} {
    set reset $net
  }
}
if {$reset eq ""} {
  fail "no sink of [$spare_net getName] has a reset"
}
set no_diagonal [add_net ${module}no_diagonal_q]
set register [add_gate $scan_flop ${module}no_diagonal_q\$_DFFE_PP0P_ \
  [dict create RESET_B $reset Q $no_diagonal]]
start_place $register [expr {$leaf_x / $spare_sinks}] [expr {$leaf_y / $spare_sinks}]

# WRITE
# The bit takes effect with the configuration step that writes it. While
# that step waits in step_q, the step loaded next already sees the new value
# through the bypass, and the register takes it at every edge of the wait.
# All inputs are register outputs: kind bits 171 to 169 (configuration is
# 101), payload bits 13 to 0 (the address) and 14 (data bit 0), and
# step_valid_q.
# Step bits are on the join's critical paths, so each tap is taken through
# a small buffer beside its register, and the new wire hangs on the buffer.
proc tapped {net name} {
  global module
  set output [add_net ${module}eco_net_tap_$name]
  set buffer [add_gate sg13g2_buf_1 ${module}eco_tap_$name [dict create A $net X $output]]
  lassign [driver_place $net] x y
  start_place $buffer $x $y
  return $output
}

proc step_bit {bit} {
  return [tapped [register_net "step_q\[$bit\]" Q] step_$bit]
}

set zero_groups {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13 170}}
set address_zero {}
foreach group $zero_groups {
  set pins {}
  foreach bit $group input {A B C D} {
    if {$bit eq ""} continue
    dict set pins $input [step_bit $bit]
  }
  set net [add_net ${module}eco_net_address_zero_[lindex $group 0]]
  dict set pins Y $net
  add_logic [expr {[llength $group] == 4 ? "sg13g2_nor4_1" : "sg13g2_nor3_1"}] ${module}eco_address_zero_[lindex $group 0] $pins
  lappend address_zero $net
}
set control_address [add_net ${module}eco_net_control_address]
add_logic sg13g2_and4_1 ${module}eco_control_address [dict create \
  A [lindex $address_zero 0] B [lindex $address_zero 1] C [lindex $address_zero 2] D [lindex $address_zero 3] \
  X $control_address]
set control_step [add_net ${module}eco_net_control_step]
add_logic sg13g2_and4_1 ${module}eco_control_step [dict create \
  A $control_address B [step_bit 171] C [step_bit 169] D [tapped [register_net step_valid_q Q] step_valid] X $control_step]

set no_diagonal_now [add_net ${module}eco_net_no_diagonal_now]
set bypass [add_gate sg13g2_mux2_2 ${module}eco_no_diagonal_now [dict create \
  A0 $no_diagonal A1 [step_bit 14] S $control_step X $no_diagonal_now]]
[$register findITerm D] disconnect
[$register findITerm D] connect $no_diagonal_now
lassign [$register getLocation] x y
start_place $bypass $x $y

# COLUMN MASK
# Columns 1 to 16 keep their tag while the bit is clear or the hit below
# them is set, and the edge columns only while the bit is clear. The mask
# starts at the column's driver to keep the added wire off the late side of
# the path. The hits are the D nets of step_q[151:136].
set column_x 0
set column_y 0
dict for {column net} $present {
  lassign [driver_place $net] x y
  incr column_x $x
  incr column_y $y
}
set column_x [expr {$column_x / 18}]
set column_y [expr {$column_y / 18}]

set enabled {}
foreach half {0 1} {
  set net [add_net ${module}eco_net_diagonal_enabled_$half]
  set inverter [add_gate sg13g2_inv_1 ${module}eco_diagonal_enabled_$half [dict create A $no_diagonal_now Y $net]]
  start_place $inverter $column_x $column_y
  lappend enabled $net
}

# The layout's repairs may hang loads of the column on buffers and inverters
# ahead of the kept net, so the mask goes in at the root of that tree: the
# output of the first gate that is neither, with the tree's polarity there.
proc column_root {net} {
  set inverted 0
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list $net $inverted]
    }
    set net [[$driver findITerm A] getNet]
  }
}

for {set column 0} {$column < 18} {incr column} {
  lassign [column_root [dict get $present $column]] net inverted
  set output [$net getFirstOutput]
  set raw [add_net ${module}eco_net_present_$column]
  $output disconnect
  $output connect $raw
  lassign [driver_place $raw] x y
  set edge [expr {$column == 0 || $column == 17}]
  if {$edge && !$inverted} {
    set mask [add_gate sg13g2_nor2b_2 ${module}eco_mask_$column [dict create A $no_diagonal_now B_N $raw Y $net]]
  } elseif {$edge} {
    set mask [add_gate sg13g2_or2_2 ${module}eco_mask_$column [dict create A $raw B $no_diagonal_now X $net]]
  } else {
    set hit [register_net "step_q\[[expr {135 + $column}]\]" D]
    set keep [add_net ${module}eco_net_keep_$column]
    set gate [add_gate sg13g2_or2_1 ${module}eco_keep_$column [dict create \
      A $hit B [lindex $enabled [expr {$column > 8}]] X $keep]]
    start_place $gate $x $y
    if {$inverted} {
      set mask [add_gate sg13g2_nand2b_2 ${module}eco_mask_$column [dict create A_N $raw B $keep Y $net]]
    } else {
      set mask [add_gate sg13g2_and2_2 ${module}eco_mask_$column [dict create A $raw B $keep X $net]]
    }
  }
  start_place $mask $x $y
}

puts "hand change: [llength $added] cells"

# CHANGES
# Registers and macros that the new logic reaches must lie in the labeler.
set changed {}
set frontier $added
set seen {}
while {[llength $frontier]} {
  set frontier [lassign $frontier inst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set name [$load getName]
      if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
        if {[dict exists $base_cells $name]} { dict set changed $name 1 }
      } elseif {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend frontier $load
      }
    }
  }
}
foreach name [dict keys $changed] {
  if {![string match $labeler_cells $name]} {
    fail "the new logic reaches $name, outside $module"
  }
}
puts "registers and macros that the new logic reaches: [dict size $changed]"

set removed {}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex [dict get $base_cells $name] 0]]
  }
}

# CLOCK
# The new register takes a free sink of the spare leaf, which is released
# from dont_touch for the edit alone.
set touched {}
unset_dont_touch [$spare_net getName]
set new_registers [lmap inst $added { if {[$inst findITerm CLK] eq "NULL"} continue; set inst }]
foreach inst $new_registers {
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    dict set touched [$clock getNet] 1
    $clock disconnect
  }
  if {[incr spare_sinks] > $leaf_sinks} {
    fail "the spare leaf has no sink left for [$inst getName]"
  }
  $clock connect $spare_net
  dict set touched $spare_net 1
}
set_dont_touch [$spare_net getName]

# SCAN
# Chains are traced from the scan inputs through buffers and inverter pairs.
# Each new register joins the chain that holds most labeler registers, ahead
# of the member on its own leaf that lies nearest, or else the nearest one.
proc follower {inst} {
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return ""
  }
  set outputs [lmap pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    get_property $pin function
  }]
  if {$outputs eq "A"} { return buffer }
  if {$outputs eq "!A"} { return inverter }
  return ""
}

proc scan_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set next ""
    set frontier [list $net]
    while {[llength $frontier]} {
      set frontier [lassign $frontier current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
        } elseif {[follower $inst] ne ""} {
          set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
          if {$output ne "NULL"} { lappend frontier $output }
        }
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Q] getNet]
  }
  return $chain
}

proc trace_chains {} {
  global scan_chains
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [scan_chain [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]]
  }
  return $chains
}

set chains [trace_chains]
set base_lengths [lmap members $chains { llength $members }]
set most -1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set found [llength [lsearch -all -glob [lmap inst [lindex $chains $chain] { $inst getName }] $scan_short_chain]]
  if {$found > $most} {
    set most $found
    set eco_chain $chain
  }
}
puts "chains before: $base_lengths, the labeler's is chain $eco_chain"

set far [dbu 10000]
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  foreach member [lindex [trace_chains] $eco_chain] {
    lassign [$member getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {[[$member findITerm CLK] getNet] ne $spare_net} {
      incr distance $far
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $member]
    }
  }
  set member [lindex $best 1]
  set scan_input [$member findITerm SCD]
  set source [$scan_input getNet]
  set output [[$inst findITerm Q] getNet]
  $scan_input disconnect
  $scan_input connect $output
  set scan_input [$inst findITerm SCD]
  $scan_input disconnect
  $scan_input connect $source
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL"} {
    dict set touched [$enable getNet] 1
    $enable disconnect
  }
  $enable connect [[$member findITerm SCE] getNet]
  foreach net [list $source $output [$enable getNet]] {
    dict set touched $net 1
  }
  puts "[$inst getName] joins chain $eco_chain ahead of [$member getName]"
}

set chains [trace_chains]
set lengths [lmap members $chains { llength $members }]
puts "chains after: $lengths"
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced: $lengths"
}
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $flops} {
  fail "[expr {$flops - $stitched}] scan flops are left out of the chains"
}
set report [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach inst [lindex $chains $chain] {
    puts $report "$chain [string map {\\ {}} [$inst getName]]"
  }
}
close $report
global_connect

# FANOUT
# IHP's Liberty allows a fanout of 8. Where a net with a new pin has more
# loads, the fewest that bring it down go behind a buffer among them, new
# loads first.
set fanout_max 8
set fanout_buffer sg13g2_buf_2
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
set split 0
foreach net [dict keys $touched] {
  if {[$net getSigType] eq "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $added_names [[$iterm getInst] getName]]} {
      set loads [linsert $loads 0 $iterm]
    } else {
      lappend loads $iterm
    }
  }
  while {[set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $fanout_max}]] > 0} {
    set size [expr {min($fanout_max, $excess + 1)}]
    set group [lrange $loads 0 [expr {$size - 1}]]
    set loads [lrange $loads $size end]
    set buffer [add_gate $fanout_buffer ${module}eco_fanout_$split {}]
    set output [odb::dbNet_create $block ${module}eco_fanout_net_$split]
    [$buffer findITerm X] connect $output
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    lappend loads [$buffer findITerm A]
    start_place $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    dict set touched $output 1
    incr split
    puts "split [$net getName]: [llength $group] loads behind [$buffer getName]"
  }
}

puts "cells added: [llength $added], of which $split split fanout"
if {[llength $added] > $eco_cells_max} {
  fail "[llength $added] cells added, more than $eco_cells_max"
}

# PLACEMENT
# Fill in the labeler's region makes room, and every other cell is locked
# while the new ones are legalized, so that only they move.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $region_left && [$box xMax] <= $region_right &&
      [$box yMin] >= $region_bottom && [$box yMax] <= $region_top} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "fill removed from the labeler region: $fill_removed cells"

# Blockages around the region keep the legalizer out of the gaps that
# removed cells leave elsewhere.
set fences [list \
  [odb::dbBlockage_create $block $region_right [$core yMin] [$core xMax] [$core yMax]] \
  [odb::dbBlockage_create $block $region_left $region_top $region_right [$core yMax]]]
if {$region_left > [$core xMin]} {
  lappend fences [odb::dbBlockage_create $block [$core xMin] [$core yMin] $region_left [$core yMax]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach fence $fences {
  odb::dbBlockage_destroy $fence
}
foreach inst $added {
  set box [$inst getBBox]
  if {[$box xMin] < $region_left || [$box xMax] > $region_right ||
      [$box yMin] < $region_bottom || [$box yMax] > $region_top} {
    fail [format "%s was legalized outside the labeler region, at %.2f %.2f um" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
  }
}

# ROUTING
# Only the nets with a changed pin lose their wires.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt

set route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -output_drc $reports/eco.drc.rpt -verbose 1]
detailed_route {*}$route_args

set antenna_nets [check_antennas -report_file $reports/eco.antennas.rpt]
puts "antenna violations: $antenna_nets"
set file [open $reports/eco.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations: $markers"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# RECORD
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set file [open $reports/eco.rpt w]
puts $file "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "  %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $file "cells removed: [llength $removed]"
foreach entry $removed {
  puts $file "  [join $entry]"
}
puts $file "registers and macros that the new logic reaches: [dict size $changed]"
puts $file "nets with changed pins: [dict size $touched]"
puts $file "nets left without wires: $unrouted"
puts $file "chains: $base_lengths -> $lengths"
puts $file "spare leaf: [$spare_net getName], $spare_sinks of $leaf_sinks sinks"
close $file

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
check_macros
check_supplies
save_stage final
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# TIMING
report_extracted_timing final
check_constraints final
