source [file join [file dirname [info script]] common.tcl]

load_stage spares

set block [ord::get_db_block]
set db [ord::get_db]

# ORDER
# Flops are taken in a serpentine through horizontal bands from south to
# north, then cut into chains of equal length, so each chain covers one
# stretch of the core.
set band [ord::microns_to_dbu $scan_band]
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops { lindex $entry 2 }]

set count [llength $flops]
set shortest [expr {$count / $scan_chains}]
set longer [expr {$count % $scan_chains}]

# The chain through the labeler stays one of the short ones, so that a flop
# added there by a later functional change leaves the chains balanced. The
# spare flops go to the other chains.
set eco_chain 0
set most -1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $shortest}] [expr {($chain + 1) * $shortest - 1}]]
  set found [llength [lsearch -all -glob [lmap inst $members { $inst getName }] $scan_short_chain]]
  if {$found > $most} {
    set most $found
    set eco_chain $chain
  }
}
set extra {}
for {set chain 0} {$chain < $scan_chains && [llength $extra] < $longer} {incr chain} {
  if {$chain != $eco_chain} { lappend extra $chain }
}

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$shortest + ($chain in $extra)}]
  set members [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  # A chain must not end on the first stage of a synchronizer, so such a
  # flop trades places with one ahead of it.
  set position [expr {$length - 2}]
  while {$position >= 0 && [string match $scan_chain_tail_bar [[lindex $members end] getName]]} {
    set tail [lindex $members end]
    lset members end [lindex $members $position]
    lset members $position $tail
    incr position -1
  }
  lappend chains $members
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set buffer [$db findMaster sg13g2_buf_1]
set report [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net scan_in\[$chain\]]
  foreach inst $members {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $report "$chain [string map {\\ {}} [$inst getName]]"
  }

  # The RTL ties each scan output low. The tie cell goes, and a buffer beside
  # the last flop drives the port instead.
  set output [port_net scan_out\[$chain\]]
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      fail "scan_out\[$chain\] is driven by [$inst getName]"
    }
  }
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $output
  lassign [[lindex $members end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts "chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report
global_connect

# CHECKS
set lengths [lmap members $chains { llength $members }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are not balanced: $lengths"
}
foreach inst $flops {
  set source [[$inst findITerm SCD] getNet]
  if {$source eq [[$inst findITerm Q] getNet]} {
    fail "[$inst getName] is left out of the chains"
  }
}

estimate_parasitics -placement
check_constraints scan_stitch
check_macros
check_supplies
save_stage scan_stitch
