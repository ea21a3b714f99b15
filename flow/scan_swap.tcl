source [file join [file dirname [info script]] common.tcl]

load_stage power_grid

# SWAP
# Each plain flop is rebuilt as its scan twin under the same name. Until the
# chains are stitched after placement, each scan input reads its own flop's
# output, so that no endpoint is left untimed.
set block [ord::get_db_block]
set db [ord::get_db]
set plain [$db findMaster $plain_flop]
set scan [$db findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block $name.scan_q]
  }
  [$twin findITerm SCD] connect [$output getNet]
  incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] && [$master getName] ne $scan_flop && [$inst findITerm GATE] eq "NULL"} {
    incr left
    puts "not a scan flop: [$inst getName] ([$master getName])"
  }
}
puts "scan flops: $swapped swapped, $left other sequential cells"
if {$left} {
  fail "sequential cells other than scan flops and clock gates remain"
}

check_supplies
save_stage scan_swap
