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
# The strip beside the line buffers that the floorplan keeps sparse.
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
set region_left [expr {$lb_right + [dbu $macro_halo]}]
set region_right [expr {$region_left + [dbu $labeler_width]}]
set region_bottom [$core yMin]
set region_top [expr {[$core yMax] - [dbu $north_strip]}]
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

# PATCHED NETLIST
# Bus pins of the macros are split into bits.
proc database_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range [string trim $name] 1 end]]
  }
  return $name
}

proc verilog_name {net} {
  if {[string index $net 0] eq "\\"} {
    return "$net "
  }
  return $net
}

set file [open $::env(PATCHED_NETLIST)]
set text [read $file]
close $file

set instance_pattern {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);}
set net_pattern {\\\S+\s|[^\s,{}()]+}
set patched_cells {}
foreach {- master name body} [regexp -all -inline $instance_pattern $text] {
  if {[$db findMaster $master] eq "NULL"} continue
  set pins {}
  foreach {- pin connection} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+\s|[^()\s]*)\s*\)} $body] {
    if {[string index $connection 0] eq "\{"} {
      set bits [regexp -all -inline $net_pattern [string range $connection 1 end-1]]
      set bit [llength $bits]
      foreach net $bits {
        dict set pins "$pin\[[incr bit -1]\]" [string trim $net]
      }
    } elseif {$connection ne ""} {
      dict set pins $pin [string trim $connection]
    }
  }
  dict set patched_cells [database_name $name] [list $master $pins]
}
puts "patched netlist: [dict size $patched_cells] cells"

# SCAN-MATCHED NETLIST
# The router's netlist update makes every register take the signals of the
# new netlist, so the patched netlist is first given the base's scan: each
# register that the base stitched gets its scan twin with the same scan
# sources, and each scan output the buffer of the base. A new register comes
# as a scan flop whose scan input reads its own output, as after the scan
# swap, and is stitched below.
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

# The register output or input port behind buffers and inverter pairs.
proc scan_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list PORT [$bterm getName] $inverted]
        }
      }
      break
    }
    set inst [$driver getInst]
    set kind [follower $inst]
    if {$kind eq ""} {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    set inverted [expr {$inverted ^ ($kind eq "inverter")}]
    set net [[$inst findITerm A] getNet]
  }
  fail "a scan net has no source"
}

proc patched_net {net} {
  global patched_cells
  lassign [scan_source $net] name pin inverted
  if {$inverted} {
    fail "the scan path from $name is inverted"
  }
  if {$name eq "PORT"} {
    return $pin
  }
  if {![dict exists $patched_cells $name]} {
    fail "scan source $name is missing from the patched netlist"
  }
  return [verilog_name [dict get [lindex [dict get $patched_cells $name] 1] $pin]]
}

set pieces {}
set last 0
set scan_cells 0
foreach {whole master name body} [regexp -all -inline -indices $instance_pattern $text] {
  set master_name [string range $text {*}$master]
  set name_text [string range $text {*}$name]
  set body_text [string trimright [string range $text {*}$body]]
  set inst [$block findInst [database_name $name_text]]
  set replacement ""
  if {$master_name eq $plain_flop && $inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    set scan_input [patched_net [[$inst findITerm SCD] getNet]]
    set scan_enable [patched_net [[$inst findITerm SCE] getNet]]
    set replacement "[[$inst getMaster] getName] $name_text ($body_text,\n    .SCD($scan_input),\n    .SCE($scan_enable)\n  );"
  } elseif {$master_name eq $plain_flop && $inst eq "NULL"} {
    set output [verilog_name [dict get [lindex [dict get $patched_cells [database_name $name_text]] 1] Q]]
    set replacement "$scan_flop $name_text ($body_text,\n    .SCD($output),\n    .SCE(scan_en)\n  );"
  } elseif {[string match sg13g2_tie* $master_name] && [regexp {\((scan_out\[\d+\])\)} $body_text - port]} {
    set buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
    set source [patched_net [[$buffer findITerm A] getNet]]
    set replacement "[[$buffer getMaster] getName] [$buffer getName] (\n    .A($source),\n    .X($port)\n  );"
  }
  if {$replacement ne ""} {
    lappend pieces [string range $text $last [lindex $whole 0]] "  $replacement"
    set last [expr {[lindex $whole 1] + 1}]
    incr scan_cells
  }
}
lappend pieces [string range $text $last end]
set patched_scan $results/patched_scan.v
set file [open $patched_scan w]
puts -nonewline $file [join $pieces ""]
close $file
unset text pieces
puts "scan-matched netlist: $scan_cells cells given the base's scan"

# NETLIST UPDATE
# The router's own command replaces the logic that differs, keeps every cell
# that still serves and puts new cells near their pins. The spare leaf is
# released from dont_touch, so that the new register may join it.
unset_dont_touch [$spare_net getName]
if {![info exists ::env(ECO_NETLIST_TCL)]} {
  fail "no netlist update command is named (ECO_NETLIST_TCL)"
}
source $::env(ECO_NETLIST_TCL)

# CHANGES
# Cells pair with the base by name. New registers keep their RTL name, and
# every other new cell is named into the labeler.
# Synthesis numbers its gates afresh, so a new gate can carry the name of an
# unrelated base gate that the update took out. Such a gate of another kind
# counts as added and the base gate as removed.
set added {}
set present {}
set reused_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    lassign [dict get $base_cells $name] master location
    if {[[$inst getMaster] getName] ne $master && ![[$inst getMaster] isSequential]} {
      lappend added $inst
      dict set reused_names $name 1
      continue
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      fail "$name was changed by the netlist update"
    }
    dict set present $name 1
  } elseif {[[$inst getMaster] getName] ni $fill_cells} {
    dict set present $name 1
    lappend added $inst
  }
}
if {[dict size $reused_names]} {
  puts "new gates under the names of removed base gates: [dict size $reused_names]"
}
# Registers and macros that the new logic reaches must lie in the labeler.
set changed {}
set frontier {}
foreach inst $added {
  lappend frontier $inst
}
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
dict for {name cell} $base_cells {
  if {![dict exists $present $name]} {
    lappend removed [list $name [lindex $cell 0]]
  }
}

set serial 0
foreach inst $added {
  if {[[$inst getMaster] isSequential]} continue
  while {[$block findInst ${module}eco_$serial] ne "NULL"} {
    incr serial
  }
  $inst rename ${module}eco_$serial
}
foreach inst $added {
  if {![string match $labeler_cells [$inst getName]]} {
    fail "new cell [$inst getName] lies outside $module"
  }
}
puts "netlist update: [llength $added] cells added, [llength $removed] removed"
if {[llength $added] > $eco_cells_max} {
  fail "[llength $added] cells added, more than $eco_cells_max"
}
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}

# START PLACES
# A new register starts among the sinks of the spare leaf, so that its clock
# arrives with theirs. Start places keep 5 um inside the region, whose edges
# need not lie on the site grid.
set leaf_x 0
set leaf_y 0
foreach iterm [$spare_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  incr leaf_x $x
  incr leaf_y $y
}
set leaf_x [expr {$leaf_x / $spare_sinks}]
set leaf_y [expr {$leaf_y / $spare_sinks}]

set place_margin [dbu 5.0]
proc start_place {inst x y} {
  global region_left region_right region_bottom region_top place_margin
  set master [$inst getMaster]
  set x [expr {min(max($x, $region_left + $place_margin), $region_right - $place_margin - [$master getWidth])}]
  set y [expr {min(max($y, $region_bottom + $place_margin), $region_top - $place_margin - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_cell {master name} {
  global block db added added_names
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  dict set added_names $name 1
  return $inst
}

foreach inst $added {
  if {[$inst findITerm CLK] ne "NULL"} {
    start_place $inst $leaf_x $leaf_y
  } else {
    start_place $inst {*}[$inst getLocation]
  }
}

# LOAD ISOLATION
# New gates that tap a base net with little setup slack take it through a
# buffer of their own, so that the net sees one small load in place of
# their pins and wire. Where the new gates lie on the late path themselves,
# the buffer would only add to it, so taps need more slack than the net.
# Slack is that of the base wires, with the new nets unwired.
set isolation_slack 0.3
set isolation_spare 0.2
set isolation_buffer sg13g2_buf_1
proc pin_slack {iterm} {
  set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

set taps {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $added_names [[$driver getInst] getName]]} continue
    dict lappend taps $net $iterm
  }
}
set isolated 0
dict for {net iterms} $taps {
  set driver [$net getFirstOutput]
  set slack [pin_slack $driver]
  set tap_slack [tcl::mathfunc::min {*}[lmap iterm $iterms { pin_slack $iterm }]]
  if {$slack >= $isolation_slack || $tap_slack < $slack + $isolation_spare} continue
  set buffer [add_cell $isolation_buffer ${module}eco_buffer_$isolated]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${module}eco_buffered_$isolated]
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  start_place $buffer {*}[[$driver getInst] getLocation]
  incr isolated
  puts [format "isolated %s: slack %.3f ns, %d new loads at %.3f ns" [$net getName] $slack [llength $iterms] $tap_slack]
}

# CLOCK
# New registers take the free sinks of the spare leaf, whichever leaf the
# update chose.
set touched {}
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
    set buffer [add_cell $fanout_buffer ${module}eco_fanout_$split]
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

puts "cells added: [llength $added], of which $isolated isolate taps and $split split fanout"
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
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] $region_left [$core yMax]] \
  [odb::dbBlockage_create $block $region_right [$core yMin] [$core xMax] [$core yMax]] \
  [odb::dbBlockage_create $block $region_left $region_top $region_right [$core yMax]]]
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
