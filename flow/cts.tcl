source [file join [file dirname [info script]] common.tcl]

load_corners detail_place
read_constraints

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Mean of the early and late arrival of a rising clock edge at a pin, or an
# empty string where the pin sees the edge inverted or not at all.
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] &&
      [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# CLOCK ROOT
set clock_mux ""
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux?u_mux [$inst getName]]} {
    set clock_mux $inst
  }
}
if {$clock_mux eq ""} {
  fail "no clock mux u_clock_mux/u_mux"
}
set root_net [[$clock_mux findITerm X] getNet]

# MACRO CLOCK PINS
# The SRAM clock pins leave the root before the tree is built and are hung on
# an earlier branch afterwards, so that the tree builder does not balance
# them against the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    if {$net ne $root_net} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on the clock root"
    }
    dict lappend macro_clock_pins [$inst getName] $iterm
  }
}
if {[dict size $macro_clock_pins] != 8} {
  fail "expected the clock pins of 8 macros, found [dict size $macro_clock_pins]"
}
dict for {name iterms} $macro_clock_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# TREE
# IHP's Liberty limits every output to a fanout of 8, clock buffers too.
set leaf_sinks 8
set max_skew $tree_max_skew
set tree_args [list -sink_clustering_size $leaf_sinks]
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
clock_tree_synthesis {*}$tree_args
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree nets from the root down, each with its driver's output and whether a
# clock gate lies on the way.
set tree_nets [list $root_net [$clock_mux findITerm X] 0]
set queue [list $root_net 0]
while {[llength $queue]} {
  set queue [lassign $queue net gated]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inputs 0
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { incr inputs }
      if {[$other isOutputSignal]} { set output $other }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    if {[[$output getMTerm] getName] eq "GCLK"} {
      set behind 1
    } elseif {$inputs == 1 && ![[$inst getMaster] isSequential]} {
      set behind $gated
    } else {
      continue
    }
    lappend tree_nets [$output getNet] $output $behind
    lappend queue [$output getNet] $behind
  }
}
puts "clock tree: [expr {[llength $tree_nets] / 3}] nets"

# MACRO BRANCH
# Each pair of macros that face each other across a channel gets a clock
# buffer beside its clock pins, so that the last wire is short and the edge
# at the pins stays sharp; a slow edge there raises the SRAM's hold time.
# That buffer is fed from a tree net whose driver lies within
# macro_feed_reach of the pins, through a second buffer beside the driver, so
# that the tree itself sees only a short stub. Of the nets in reach, the one
# whose branch brings the edge closest to macro_lead ahead of the mean
# register arrival at the slow corner is taken, with the feeding wire and the
# slew at the pins counted against it.
set macro_tolerance 0.2
set macro_lead_range {0.1 0.9}          ;# ns, outside it the branch is broken
set macro_buffer sg13g2_buf_16
set macro_pair_reach 150.0              ;# um between the clock pins of a pair
set macro_stub 40.0                     ;# um, nearer feeds need no buffer at their driver
set macro_trials 8
set macro_first_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set macro_slowing 0.4                   ;# ns that a weaker buffer at the driver can add
set macro_wire_cost 0.2                 ;# ns for each mm of feeding wire
set macro_slew_cost 1.0                 ;# ns for each ns of slew at the pins
set register_arrival [mean_clock_arrival clk slow]
set macro_target [expr {$register_arrival - $macro_lead}]
puts [format "registers at %.3f ns, macros aimed at %.3f ns" $register_arrival $macro_target]

proc pins_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc pin_slew {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner $pin }
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    fail "no slew at [get_full_name $pin] at the $corner corner"
  }
  return $late
}

# The earliest register that writes a pair decides the hold time left at
# its inputs, so the report gives the lead over it at both corners.
proc writer_arrival {names {corner slow}} {
  set pins {}
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_full_name $pin] ni [list $name/A_CLK $name/B_CLK]} { lappend pins $pin }
    }
  }
  set earliest ""
  set count 0
  foreach start [get_fanin -to $pins -startpoints_only] {
    if {[get_property $start is_port] || [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} continue
    set arrival [rise_arrival $start $corner]
    if {$arrival eq ""} continue
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    incr count
  }
  if {$count == 0} {
    fail "no register writes the macros $names"
  }
  list $earliest $count
}

set groups {}
dict for {name iterms} $macro_clock_pins {
  lassign [pins_center $iterms] x y
  set joined 0
  dict for {group members} $groups {
    lassign [pins_center [dict get $macro_clock_pins $group]] gx gy
    if {[dict size $members] == 1 && [um [expr {abs($gx - $x) + abs($gy - $y)}]] <= $macro_pair_reach} {
      dict set groups $group $name $iterms
      set joined 1
      break
    }
  }
  if {!$joined} {
    dict set groups $name $name $iterms
  }
}

# A buffer beside the feeding driver, unless that stands within
# macro_stub of the pins, and one at the pins. The first may be a weaker
# one, which sets the branch's delay.
proc build_branch {group net from to iterms first} {
  global block macro_buffer macro_stub
  lassign $from x0 y0
  lassign $to x1 y1
  set places [list $to]
  set masters [list $macro_buffer]
  if {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > $macro_stub} {
    set places [list $from $to]
    set masters [list $first $macro_buffer]
  }
  set cells {}
  foreach place $places master $masters {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${group}_clock_buffer_[llength $cells]]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${group}_clock_[llength $cells]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend cells $buffer
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $cells
}
proc remove_branch {cells} {
  foreach buffer $cells {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set macro_feeds {}
dict for {group members} $groups {
  set iterms [concat {*}[dict values $members]]
  set center [pins_center $iterms]
  lassign $center x y

  # Ungated nets below the root with room for one more load, ranked by how
  # close a branch from them would come to the aim. The root is left out,
  # as stubs on the mux output slow the whole tree.
  set ranked {}
  foreach {net output gated} $tree_nets {
    if {$net eq $root_net || $gated || [llength [$net getITerms]] > $leaf_sinks} continue
    set driver [$output getInst]
    lassign [$driver getLocation] dx dy
    set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$distance > $macro_feed_reach} continue
    set arrival [rise_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]] slow]
    if {$arrival eq ""} continue
    set guess [expr {$arrival + ($distance > $macro_stub ? 0.3 : 0.15) + 0.0002 * $distance}]
    set miss [expr {$guess > $macro_target ? $guess - $macro_target : max(0.0, $macro_target - $guess - $macro_slowing)}]
    lappend ranked [list $miss $net [list $dx $dy] $arrival $distance]
  }
  if {![llength $ranked]} {
    fail "no tree net within $macro_feed_reach um of the clock pins of $group"
  }

  set pin [get_pins $group/[[[lindex $iterms 0] getMTerm] getName]]
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_trials - 1}]] {
    lassign $candidate guess net from feed distance
    foreach first $macro_first_buffers {
      set cells [build_branch $group $net $from $center $iterms $first]
      estimate_parasitics -placement
      set arrival [rise_arrival $pin slow]
      if {$arrival eq ""} {
        puts "$group from [$net getName] by $first: no rising edge at the pins"
        remove_branch $cells
        continue
      }
      set slew [pin_slew $pin slow]
      set cost [expr {abs($arrival - $macro_target) + $macro_wire_cost * $distance / 1000.0 + $macro_slew_cost * $slew}]
      puts [format "%s from %s (%.3f ns, %.0f um) by %s: %.3f ns, slew %.3f ns, cost %.3f" \
        $group [$net getName] $feed $distance $first $arrival $slew $cost]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $from $distance $first]
      }
      remove_branch $cells
      if {[llength $cells] == 1} break
    }
  }
  if {$best eq ""} {
    fail "no branch to $group from the tree nets in reach"
  }
  lassign $best cost net from distance first
  build_branch $group $net $from $center $iterms $first
  foreach name [dict keys $members] {
    dict set macro_feeds $name [list [$net getName] $distance [dict keys $members]]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# The new loads slow the tree a little, so the leads are measured again.
# The last wire runs from the pair's own buffer to the farther clock pin.
set register_arrival [mean_clock_arrival clk slow]
set macro_report [open $reports/cts.macro_clock.rpt w]
puts $macro_report [format "registers at %.3f ns (slow corner)" $register_arrival]
puts $macro_report "lead: over the mean register; writer: over the earliest register writing the pair, slow and fast corners; slew at the clock pin"
puts $macro_report [format "%-28s %6s %6s %6s  %-26s %6s %6s %6s %6s" macro lead writer fast feed "reach" "last" "slow" "fast"]
dict for {name feed} $macro_feeds {
  lassign $feed feed_net distance pair
  set iterm [lindex [dict get $macro_clock_pins $name] 0]
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  set arrival [rise_arrival $pin slow]
  set lead [expr {$register_arrival - $arrival}]
  set writer_lead [expr {[lindex [writer_arrival $pair] 0] - $arrival}]
  set fast_lead [expr {[lindex [writer_arrival $pair fast] 0] - [rise_arrival $pin fast]}]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$buffer getLocation] bx by
  set last 0.0
  foreach other [dict get $macro_clock_pins $name] {
    lassign [pins_center [list $other]] px py
    set last [expr {max($last, [um [expr {abs($px - $bx) + abs($py - $by)}]])}]
  }
  set note ""
  if {abs($lead - $macro_lead) > $macro_tolerance} {
    set note " outside the aim"
    puts [format "warning: the clock of %s leads the registers by %.3f ns, not %.2f" $name $lead $macro_lead]
  }
  puts $macro_report [format "%-28s %6.3f %6.3f %6.3f  %-26s %6.0f %6.0f %6.3f %6.3f%s" $name $lead $writer_lead $fast_lead $feed_net \
    $distance $last [pin_slew $pin slow] [pin_slew $pin fast] $note]
  if {$last > $macro_last_wire} {
    close $macro_report
    fail [format "the last clock wire of %s is %.0f um, over %.0f" $name $last $macro_last_wire]
  }
  lassign $macro_lead_range lowest highest
  if {$lead < $lowest || $lead > $highest} {
    close $macro_report
    fail [format "the clock of %s leads the registers by %.3f ns, outside %s ns" $name $lead $macro_lead_range]
  }
}
close $macro_report

# SPARE SINK
# A later functional change adds one flop to the labeler's join, next to the
# line buffers. Of the leaves that drive labeler registers only, the one
# nearest a line buffer with a free sink is named for it. The flop reloads in
# every cycle, so its leaf must have no clock gate above it.
set line_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend line_buffers [$inst getBBox]
  }
}
set spare_leaf ""
foreach {net output gated} $tree_nets {
  set sinks 0
  set labeler 1
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      set labeler 0
      break
    }
    if {![string match u_labeler.* [$inst getName]]} { set labeler 0 }
    incr sinks
    lassign [$inst getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  if {$gated || !$labeler || $sinks == 0 || $sinks >= $leaf_sinks} continue
  set x [expr {$x / $sinks}]
  set y [expr {$y / $sinks}]
  set gap ""
  foreach box $line_buffers {
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set distance [um [expr {$dx + $dy}]]
    if {$gap eq "" || $distance < $gap} { set gap $distance }
  }
  lassign $spare_leaf best_gap best_sinks
  if {$spare_leaf eq "" || $gap < $best_gap || ($gap == $best_gap && $sinks < $best_sinks)} {
    set spare_leaf [list $gap $sinks $net [$output getInst]]
  }
}
if {$spare_leaf eq ""} {
  fail "no labeler leaf of the clock tree has a free sink"
}
lassign $spare_leaf gap sinks net driver
set file [open $reports/cts.spare_sink.rpt w]
puts $file [format "leaf net %s, driven by %s (%s) at %s um, %d of %d sinks used, %.1f um from a line buffer" \
  [$net getName] [$driver getName] [[$driver getMaster] getName] \
  [lmap value [$driver getLocation] { um $value }] $sinks $leaf_sinks $gap]
close $file
puts "spare sink: [$net getName], $sinks of $leaf_sinks sinks used"
# The leaf is kept as it is, so that repairs in later stages leave its sink free.
set_dont_touch [$net getName]

# REPAIR
# Port budgets follow the tree once it is built, so the constraints are read
# again before timing repair.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
report_cts -out_file $reports/cts.tree.rpt
report_clock_skew > $reports/cts.skew.rpt
report_clock_skew -hold >> $reports/cts.skew.rpt
report_stage_timing cts
report_corner_slack
check_constraints cts
check_macros
check_supplies
save_stage cts
