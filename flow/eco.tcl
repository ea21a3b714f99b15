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

set module [string trimright $labeler_cells *]
lassign [labeler_region] region_left region_bottom region_right region_top
puts [format "labeler region: x %.2f to %.2f um, y %.2f to %.2f um" \
  [um $region_left] [um $region_right] [um $region_bottom] [um $region_top]]

# SPARES
# Every spare of the base inside the labeler's region is free to take, by
# its master. A spare's inputs sit on the group's ties until the change
# takes them.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $region_left || [$box xMax] > $region_right ||
      [$box yMin] < $region_bottom || [$box yMax] > $region_top} continue
  dict lappend free [[$inst getMaster] getName] $inst
}
puts "free spares in the labeler region: [join [lmap {master list} $free { string cat $master " " [llength $list] }] {, }]"

# OPEN OUTPUTS
# The base routed other nets over the spares' open outputs. A spare whose
# output a clock net crosses on Metal1 or Metal2 is never taken, so that
# the clock wiring stays, and one that a signal net crosses only where no
# clear spare lies within 40 um more. The router's session reroutes such a
# signal net.
set bucket [dbu 20]
set margin [dbu 0.3]
set pin_boxes {}
set buckets {}
foreach master [dict keys $free] {
  foreach inst [dict get $free $master] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
      set box [$iterm getBBox]
      set pin [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      dict set pin_boxes $inst $pin
      for {set kx [expr {[lindex $pin 0] / $bucket}]} {$kx <= [lindex $pin 2] / $bucket} {incr kx} {
        for {set ky [expr {[lindex $pin 1] / $bucket}]} {$ky <= [lindex $pin 3] / $bucket} {incr ky} {
          dict lappend buckets $kx,$ky $inst
        }
      }
    }
  }
}

proc near_pins {x0 y0 x1 y1} {
  global bucket buckets
  set found {}
  for {set kx [expr {$x0 / $bucket}]} {$kx <= $x1 / $bucket} {incr kx} {
    for {set ky [expr {$y0 / $bucket}]} {$ky <= $y1 / $bucket} {incr ky} {
      if {[dict exists $buckets $kx,$ky]} {
        lappend found {*}[dict get $buckets $kx,$ky]
      }
    }
  }
  return $found
}

set blocked {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set bounds [[$net getWire] getBBox]
  if {$bounds eq "NULL" || ![llength [near_pins [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]} continue
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set walk [odb::dbWirePathItr]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"Metal1" ni $layers && "Metal2" ni $layers} continue
      foreach inst [near_pins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        lassign [dict get $pin_boxes $inst] left bottom right top
        if {[$shape xMin] < $right && $left < [$shape xMax] && [$shape yMin] < $top && $bottom < [$shape yMax]} {
          if {![dict exists $blocked $inst] || $kind eq "clock"} {
            dict set blocked $inst $kind
          }
        }
      }
    }
  }
}
set clock_blocked [llength [lsearch -all [dict values $blocked] clock]]
puts "spare outputs crossed by wiring: [dict size $blocked] of [dict size $pin_boxes], $clock_blocked by clock nets"

set touched {}
set used {}
set detour [dbu 40]
proc take_spare {master x y} {
  global free used blocked detour
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    fail "no free spare $master is left in the labeler region"
  }
  set best ""
  foreach inst [dict get $free $master] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {[dict exists $blocked $inst]} {
      if {[dict get $blocked $inst] eq "clock"} continue
      incr distance $detour
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    fail "every free spare $master has a clock wire over its output"
  }
  set inst [lindex $best 1]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  lappend used $inst
  $inst setDoNotTouch 0
  return $inst
}

# A pin leaves its tie, or its old net, and both nets are rerouted.
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched $old 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net 1
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# A gate takes the free spare nearest to a place, and its output gets a new
# net unless one is given.
proc use_gate {master name x y pins} {
  set inst [take_spare $master $x $y]
  dict for {pin net} $pins {
    attach $inst $pin $net
  }
  puts [format "%s: %s at %.2f %.2f um" $name [$inst getName] {*}[lmap value [$inst getLocation] { um $value }]]
  return $inst
}

proc output_net {inst name} {
  global module
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  set net [add_net ${module}eco_net_$name]
  attach [$output getInst] [[$output getMTerm] getName] $net
  return $net
}

proc place_of {net} {
  return [[[$net getFirstOutput] getInst] getLocation]
}

# HAND CHANGE
# Registers are found by RTL name, without the suffix that synthesis gives
# them. The specification allows 150 cells for the change, and IHP's
# Liberty a fanout of 8.
set eco_cells_max 150
set fanout_limit 8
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

# The repairs after placement may rename a kept net, so each column is
# found from its register instead: bits 17 to 0 of step_runs_q are the
# columns' tag_present, loaded from the kept nets.
set present {}
for {set column 0} {$column < 18} {incr column} {
  dict set present $column [register_net "step_runs_q\[$column\]" D]
}

# The layout's repairs may hang loads of a column on buffers and inverters
# ahead of the kept net, so the mask goes in at the root of that tree: the
# output of the first gate that is neither, with the tree's polarity there.
# Each root's setup slack in the base is read before any edit.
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

set roots {}
set root_slack {}
dict for {column net} $present {
  dict set roots $column [column_root $net]
  set output [[lindex [dict get $roots $column] 0] getFirstOutput]
  dict set root_slack $column [get_property [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]] slack_max]
}

# A copy of a root gate, with the same inputs, that drives part of its
# loads would let them miss the mask. The base keeps its column nets from
# placement on, so none is expected.
proc root_copies {driver} {
  regsub {_\d+$} [[$driver getMaster] getName] {} family
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set copies {}
  foreach iterm [[lindex $inputs 1] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver} continue
    regsub {_\d+$} [[$inst getMaster] getName] {} other
    if {$other ne $family} continue
    set same 1
    foreach {pin net} $inputs {
      set pin_iterm [$inst findITerm $pin]
      if {$pin_iterm eq "NULL" || [$pin_iterm getNet] ne $net} {
        set same 0
        break
      }
    }
    if {$same} {
      lappend copies $inst
    }
  }
  return $copies
}

set copies 0
dict for {column root} $roots {
  set driver [[[lindex $root 0] getFirstOutput] getInst]
  foreach copy [root_copies $driver] {
    puts "column $column: [$copy getName] copies the root [$driver getName]"
    incr copies
  }
}
if {$copies > 0} {
  fail "$copies copies of column roots would miss the mask"
}

# WRITE
# The bit takes effect with the configuration step that writes it. While
# that step waits in step_q, the step loaded next already sees the new value
# through the bypass, and the register takes it at every edge of the wait.
# All inputs are register outputs: kind bits 171 to 169 (configuration is
# 101), payload bits 13 to 0 (the address) and 14 (data bit 0), and
# step_valid_q. Step bits are on the join's critical paths, so each tap is
# taken through a spare buffer near its register.
proc step_tap {register name} {
  set net [register_net $register Q]
  lassign [[dict get $::registers $::module$register] getLocation] x y
  set buffer [use_gate sg13g2_buf_1 tap_$name $x $y [dict create A $net]]
  return [output_net $buffer tap_$name]
}

proc step_bit {bit} {
  return [step_tap "step_q\[$bit\]" step_$bit]
}

proc mean_place {nets} {
  set x 0
  set y 0
  foreach net $nets {
    lassign [place_of $net] net_x net_y
    incr x $net_x
    incr y $net_y
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# A net that must cross more than eco_far_reach to its next gate leaves its
# driver through a spare buf_2 beside it: a nor4_1 or and4_1 on a wire of
# 400 um took 1 to 1.8 ns at the slow corner.
set eco_far_reach [dbu 150]

proc near_input {net name x y} {
  global eco_far_reach
  lassign [place_of $net] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $eco_far_reach} {
    return $net
  }
  set buffer [use_gate sg13g2_buf_2 far_$name $driver_x $driver_y [dict create A $net]]
  return [output_net $buffer far_$name]
}

# A gate at the mean place of its inputs' drivers, with each far input
# driven through a buffer.
proc decode_gate {master name inputs} {
  lassign [mean_place [dict values $inputs]] x y
  set pins {}
  dict for {pin net} $inputs {
    dict set pins $pin [near_input $net ${name}_$pin $x $y]
  }
  return [output_net [use_gate $master $name $x $y $pins] $name]
}

# The address bits lie together, so each nor4 takes neighbours; a nor4 with
# inputs left on the tie serves as a narrower NOR. Bit 170 of the kind goes
# with bit 171, into a nor2b (171 and not 170).
set zero_groups {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13}}
set address_zero {}
foreach group $zero_groups {
  set pins {}
  foreach bit $group input {A B C D} {
    if {$bit eq ""} continue
    dict set pins $input [step_bit $bit]
  }
  lappend address_zero [decode_gate sg13g2_nor4_1 address_zero_[lindex $group 0] $pins]
}
set control_address [decode_gate sg13g2_and4_1 control_address \
  [dict create A [lindex $address_zero 0] B [lindex $address_zero 1] C [lindex $address_zero 2] D [lindex $address_zero 3]]]
set control_kind [decode_gate sg13g2_nor2b_2 control_kind [dict create A [step_bit 170] B_N [step_bit 171]]]
set control_step [decode_gate sg13g2_and4_1 control_step \
  [dict create A $control_address B $control_kind C [step_bit 169] D [step_tap step_valid_q step_valid]]]

# REGISTER
# A spare flop near the decode holds the bit. It is already on an ungated
# leaf and in a scan chain, and its output net, which carries the chain to
# the next flop, takes the new loads. The synchronous reset ANDs the
# bypass with the clear of the labeler's registers, whose leaf nearest the
# flop has a free load.
lassign [place_of $control_step] x y
set register [take_spare $scan_flop $x $y]
set no_diagonal [[$register findITerm Q] getNet]
dict set touched $no_diagonal 1
puts [format "register: %s at %.2f %.2f um" [$register getName] {*}[lmap value [$register getLocation] { um $value }]]

set bypass [use_gate sg13g2_mux2_2 no_diagonal_now {*}[$register getLocation] \
  [dict create A0 $no_diagonal A1 [step_bit 14] S $control_step]]
set no_diagonal_now [output_net $bypass no_diagonal_now]

lassign [$register getLocation] register_x register_y
set reset ""
foreach inst [dict values $registers] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$reset eq "" || $distance < [lindex $reset 0]} {
    set reset [list $distance $net]
  }
}
if {$reset eq ""} {
  fail "no clear net of the labeler has a free load"
}
set reset [lindex $reset 1]
set clear [use_gate sg13g2_and2_2 no_diagonal_reset $register_x $register_y \
  [dict create A $no_diagonal_now B $reset]]
attach $register D [output_net $clear no_diagonal_next]

# COLUMN MASK
# Columns 1 to 16 keep their tag while the bit is clear or the hit below
# them is set, and the edge columns only while the bit is clear. The hits
# are the D nets of step_q[151:136].
set centre [mean_place [lmap {column root} $roots { lindex $root 0 }]]

set enabled {}
foreach half {0 1} {
  set inverter [use_gate sg13g2_inv_1 diagonal_enabled_$half {*}$centre [dict create A $no_diagonal_now]]
  lappend enabled [output_net $inverter diagonal_enabled_$half]
}

# A root that is a two-input AND or OR with little slack gives way to the
# spare NAND or NOR of its inputs, and the mask folds into a NAND or a NOR
# with the complement on its fast input. An OR at the root of column 17
# cost 0.26 ns on the join's critical path, and a NOR in place of the
# root's one inverter 0.25 ns. The old root keeps its place with its inputs
# on a tie and its output open.
set fold_slack 0.3
proc nearest_tie {x y} {
  global block fanout_limit
  set best ""
  foreach net [$block getNets] {
    if {![string match spare_*_low_* [$net getName]] || [llength [$net getITerms]] > $fanout_limit} continue
    lassign [place_of $net] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    fail "no spare tie has a free load"
  }
  return [lindex $best 1]
}

# The columns take their spares in the order of their roots' slack, least
# first, so that the nearest spares go where the mask's detour costs most.
# Taken in column order, column 13 of the base found its nearest AND 185 um
# from its root and missed setup by 0.023 ns.
set column_order [lsort -real -index 1 [lmap column [dict keys $root_slack] { list $column [dict get $root_slack $column] }]]
foreach entry $column_order {
  set column [lindex $entry 0]
  lassign [dict get $roots $column] net inverted
  set edge [expr {$column == 0 || $column == 17}]
  set half_enabled [lindex $enabled [expr {$column > 8}]]
  set output [$net getFirstOutput]
  set driver [$output getInst]
  set root_master [[$driver getMaster] getName]
  lassign [$driver getLocation] x y
  puts [format "column %d: root %s (%s%s), %.3f ns" $column [$driver getName] $root_master \
    [expr {$inverted ? ", inverted" : ""}] [dict get $root_slack $column]]
  if {$edge} {
    set keep $half_enabled
  } else {
    set hit [register_net "step_q\[[expr {135 + $column}]\]" D]
    set keep [use_gate sg13g2_or2_1 keep_$column $x $y [dict create A $hit B $half_enabled]]
    set keep [output_net $keep keep_$column]
  }
  if {[dict get $root_slack $column] < $fold_slack && [regexp {^sg13g2_(and|or)2_\d+$} $root_master - kind]} {
    set inputs [dict create A [[$driver findITerm A] getNet] B [[$driver findITerm B] getNet]]
    set complement [use_gate [expr {$kind eq "and" ? "sg13g2_nand2_1" : "sg13g2_nor2_1"}] root_$column $x $y $inputs]
    set complement [output_net $complement present_n_$column]
    attach $driver A [nearest_tie $x $y]
    attach $driver B [nearest_tie $x $y]
    $net setDoNotTouch 0
    $output disconnect
    if {$inverted && $edge} {
      set mask [use_gate sg13g2_nand2b_2 mask_$column $x $y [dict create A_N $no_diagonal_now B $complement]]
    } elseif {$inverted} {
      set mask [use_gate sg13g2_nand2_1 mask_$column $x $y [dict create A $complement B $keep]]
    } else {
      set mask [use_gate sg13g2_nor2b_2 mask_$column $x $y [dict create A $complement B_N $keep]]
    }
    attach $mask Y $net
    puts [format "mask_%d folds into the root %s (%s, %.3f ns)" $column [$driver getName] $root_master [dict get $root_slack $column]]
    continue
  }
  set raw [add_net ${module}eco_net_present_$column]
  attach $driver [[$output getMTerm] getName] $raw
  if {$edge && !$inverted} {
    set mask [use_gate sg13g2_nor2b_2 mask_$column $x $y [dict create A $no_diagonal_now B_N $raw]]
  } elseif {$edge} {
    set mask [use_gate sg13g2_or2_2 mask_$column $x $y [dict create A $raw B $no_diagonal_now]]
  } else {
    if {$inverted} {
      set mask [use_gate sg13g2_nand2b_2 mask_$column $x $y [dict create A_N $raw B $keep]]
    } else {
      set mask [use_gate sg13g2_and2_2 mask_$column $x $y [dict create A $raw B $keep]]
    }
  }
  set mask_output [$mask findITerm [expr {[$mask findITerm X] ne "NULL" ? "X" : "Y"}]]
  attach $mask [[$mask_output getMTerm] getName] $net
}

# FANOUT
# Where a changed net has more loads than the Liberty allows,
# the fewest that bring it down go behind a spare buffer among them, new
# loads first.
set used_names [lmap inst $used { $inst getName }]
set split 0
foreach net [dict keys $touched] {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [string match spare_*_low_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getName] in $used_names} {
      set loads [linsert $loads 0 $iterm]
    } else {
      lappend loads $iterm
    }
  }
  while {[set excess [expr {[llength $loads] + [llength [$net getBTerms]] - $fanout_limit}]] > 0} {
    set size [expr {min($fanout_limit, $excess + 1)}]
    set group [lrange $loads 0 [expr {$size - 1}]]
    set loads [lrange $loads $size end]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [use_gate sg13g2_buf_2 fanout_$split [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] \
      [dict create A $net]]
    set output [output_net $buffer fanout_$split]
    foreach iterm $group {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
    lappend loads [$buffer findITerm A]
    incr split
    puts "split [$net getName]: [llength $group] loads behind [$buffer getName]"
  }
}

# CHANGES
# Registers and macros that the new logic reaches must lie in the labeler.
set changed {}
set frontier $used
set seen {}
while {[llength $frontier]} {
  set frontier [lassign $frontier inst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      set load [$iterm getInst]
      set name [$load getName]
      if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
        dict set changed $name 1
      } elseif {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend frontier $load
      }
    }
  }
}
foreach name [dict keys $changed] {
  if {![string match $labeler_cells $name] && $name ne [$register getName]} {
    fail "the new logic reaches $name, outside $module"
  }
}
puts "registers and macros that the new logic reaches: [dict size $changed]"
puts "spares used: [llength $used], of which $split split fanout"
if {[llength $used] > $eco_cells_max} {
  fail "[llength $used] spares used, more than $eco_cells_max"
}

# A tie that lost every load keeps its cell, with its output open.
set nets [dict keys $touched]
foreach net $nets {
  $net setDoNotTouch 0
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && ![string match spare_*_low_* [$net getName]]} {
    fail "[$net getName] is left with one pin"
  }
}

# RECORD
set by_master {}
foreach inst $used {
  dict incr by_master [[$inst getMaster] getName]
}
set file [open $reports/eco.rpt w]
puts $file "spares used: [llength $used]"
dict for {master count} $by_master {
  puts $file "  $master $count"
}
foreach inst $used {
  lassign [$inst getLocation] x y
  puts $file [format "  %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $file "register: [$register getName]"
puts $file "registers and macros that the new logic reaches: [dict size $changed]"
puts $file "nets with changed pins: [llength $nets]"
close $file
set file [open $results/eco_nets.txt w]
foreach net $nets {
  puts $file [$net getName]
}
close $file

# Only the nets with a changed pin lose their wires. The router takes them
# from the DEF, with every other net held.
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $results/eco_edit.def
