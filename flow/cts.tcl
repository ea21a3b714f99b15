source [file join [file dirname [info script]] common.tcl]

load_corners detail_place
read_constraints

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Mean of the early and late arrival of a rising clock edge at a pin, or an
# empty string where the pin sees the edge inverted or not at all.
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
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
# buffer of its own, fed from the tree net that brings its edge closest to
# macro_lead ahead of the mean register arrival at the slow corner. This eases
# the macros' input hold and gives the read path the same time. The buffer
# stands beside the net's driver, so that the tree itself sees only a short
# stub, and drives the wire to the macros.
set macro_tolerance 0.2
set macro_lead_range {0.1 0.9}          ;# ns, outside it the branch is broken
set macro_buffer sg13g2_buf_16
set macro_pair_reach 150.0              ;# um between the clock pins of a pair
set macro_reach 2000.0                  ;# um from the clock pins to a feeding driver
set macro_trials 12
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

# A chain of buffers from a tree net to the macro pins, one stage for each
# macro_stage um of the way, the first beside the net's driver.
set macro_stage 700.0
set buffer_master [[ord::get_db] findMaster $macro_buffer]
proc build_branch {group net from to iterms} {
  global block buffer_master macro_stage
  lassign $from x0 y0
  lassign $to x1 y1
  set stages [expr {max(1, int(ceil([um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $macro_stage)))}]
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master ${group}_clock_buffer_$stage]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $stage / $stages}] [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${group}_clock_$stage]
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

  # Ungated nets below the root with room for one more load and an upright
  # edge, ranked by how close the branch would bring them to the aim. The root
  # is left out, as stubs on the mux output slow the whole tree.
  set ranked {}
  foreach {net output gated} $tree_nets {
    if {$net eq $root_net || $gated || [llength [$net getITerms]] > $leaf_sinks} continue
    set driver [$output getInst]
    lassign [$driver getLocation] dx dy
    set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$distance > $macro_reach} continue
    set arrival [rise_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]] slow]
    if {$arrival eq ""} continue
    set guess [expr {$arrival + 0.15 * ceil(max(1.0, $distance / $macro_stage)) + 0.0002 * $distance}]
    lappend ranked [list [expr {abs($guess - $macro_target)}] $net [list $dx $dy] $arrival $distance]
  }
  if {![llength $ranked]} {
    fail "no tree net within $macro_reach um of the clock pins of $group"
  }

  set pin [get_pins $group/[[[lindex $iterms 0] getMTerm] getName]]
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_trials - 1}]] {
    lassign $candidate guess net from feed distance
    set cells [build_branch $group $net $from $center $iterms]
    estimate_parasitics -placement
    set arrival [rise_arrival $pin slow]
    set miss [expr {abs($arrival - $macro_target)}]
    puts [format "%s from %s (%.3f ns, %.0f um, %d stages): %.3f ns" $group [$net getName] $feed $distance [llength $cells] $arrival]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $from]
    }
    remove_branch $cells
  }
  lassign $best miss net from
  build_branch $group $net $from $center $iterms
  foreach name [dict keys $members] {
    dict set macro_feeds $name [$net getName]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# The new loads slow the tree a little, so the leads are measured again.
set register_arrival [mean_clock_arrival clk slow]
set macro_report [open $reports/cts.macro_clock.rpt w]
puts $macro_report [format "registers at %.3f ns (slow corner)" $register_arrival]
dict for {name feed} $macro_feeds {
  set iterm [lindex [dict get $macro_clock_pins $name] 0]
  set lead [expr {$register_arrival - [rise_arrival [get_pins $name/[[$iterm getMTerm] getName]] slow]}]
  set note ""
  if {abs($lead - $macro_lead) > $macro_tolerance} {
    set note ", outside the aim"
    puts [format "warning: the clock of %s leads the registers by %.3f ns, not %.2f" $name $lead $macro_lead]
  }
  puts $macro_report [format "%-32s lead %.3f ns, fed from %s%s" $name $lead $feed $note]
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
